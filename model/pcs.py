"""1000BASE-X characters and 8B/10B coding (IEEE 802.3, clause 36)."""

# A character is an int: 0..255 is a data octet, 0x100 | octet a special
# character, ERROR a code-group that did not decode.
K_FLAG = 0x100
ERROR = 0x200


def D(x, y):
    return (y << 5) | x


def K(x, y):
    return K_FLAG | (y << 5) | x


K28_5 = K(28, 5)
K23_7 = K(23, 7)
K27_7 = K(27, 7)
K29_7 = K(29, 7)
K30_7 = K(30, 7)
START = K27_7
TERMINATE = K29_7
CARRIER_EXTEND = K23_7
D5_6 = D(5, 6)
D16_2 = D(16, 2)
D21_5 = D(21, 5)
D2_2 = D(2, 2)
PREAMBLE = 0x55
SFD = 0xD5

SPECIALS = [K(28, y) for y in range(8)] + [K23_7, K27_7, K29_7, K30_7]


def is_special(char):
    return char >= K_FLAG


# 5b/6b and 3b/4b sub-blocks as sent when the running disparity is negative,
# written abcdei and fghj
SIX_NEGATIVE = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_K28_NEGATIVE = "001111"
FOUR_DATA_NEGATIVE = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_ALTERNATE_NEGATIVE = "0111"
FOUR_SPECIAL_NEGATIVE = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]


def _complement(code):
    return "".join("1" if bit == "0" else "0" for bit in code)


def _choose(code_negative, disparity):
    """Sub-block for the current disparity.

    Unbalanced sub-blocks and the balanced pairs 111000/000111 and 1100/0011
    are complemented when the running disparity is positive.
    """
    if disparity < 0:
        return code_negative
    ones = code_negative.count("1")
    if 2 * ones != len(code_negative) or code_negative in ("111000", "1100"):
        return _complement(code_negative)
    return code_negative


def _next_disparity(code, disparity):
    ones = code.count("1")
    if 2 * ones > len(code) or code in ("000111", "0011"):
        return 1
    if 2 * ones < len(code) or code in ("111000", "1100"):
        return -1
    return disparity


def symbol_from_bits(code):
    """'abcdeifghj' to a 10-bit symbol with a in bit 0."""
    return sum(int(bit) << index for index, bit in enumerate(code))


def bits_from_symbol(symbol):
    return "".join(str((symbol >> index) & 1) for index in range(10))


def encode(char, disparity):
    """Return (symbol, running disparity after it)."""
    x = char & 0x1F
    y = (char >> 5) & 0x7
    special = is_special(char)
    if special and char not in SPECIALS:
        raise ValueError("no such special character: %#x" % char)

    six_negative = SIX_K28_NEGATIVE if special and x == 28 else SIX_NEGATIVE[x]
    six = _choose(six_negative, disparity)
    disparity = _next_disparity(six, disparity)

    if special:
        # Every special 3b/4b sub-block is complemented at positive disparity,
        # the balanced ones too, so it does not go through _choose
        four = FOUR_SPECIAL_NEGATIVE[y] if disparity < 0 else _complement(FOUR_SPECIAL_NEGATIVE[y])
        disparity = _next_disparity(four, disparity)
        return symbol_from_bits(six + four), disparity
    if y == 7 and ((disparity < 0 and x in (17, 18, 20)) or (disparity > 0 and x in (11, 13, 14))):
        four_negative = FOUR_ALTERNATE_NEGATIVE
    else:
        four_negative = FOUR_DATA_NEGATIVE[y]
    four = _choose(four_negative, disparity)
    disparity = _next_disparity(four, disparity)
    return symbol_from_bits(six + four), disparity


def _decode_table():
    table = {}
    for char in list(range(256)) + SPECIALS:
        for disparity in (-1, 1):
            symbol, _ = encode(char, disparity)
            table.setdefault(symbol, (char, set()))[1].add(disparity)
    return table


DECODE_TABLE = _decode_table()


def decode(symbol, disparity):
    """Return (character, running disparity after it); ERROR for a bad code-group or disparity."""
    code = bits_from_symbol(symbol)
    after = _next_disparity(code[6:], _next_disparity(code[:6], disparity))
    entry = DECODE_TABLE.get(symbol)
    if entry is None or disparity not in entry[1]:
        return ERROR, after
    return entry[0], after


def encode_stream(chars, disparity=-1):
    symbols = []
    for char in chars:
        symbol, disparity = encode(char, disparity)
        symbols.append(symbol)
    return symbols, disparity


def is_idle_pair(first, second):
    return first == K28_5 and second in (D5_6, D16_2)


def encode_output(pairs, disparity=-1):
    """Encoder at the client pins: idles are chosen again from our own disparity.

    Returns the list of (lane 0 symbol, lane 1 symbol) and the final disparity.
    """
    symbols = []
    for first, second in pairs:
        if is_idle_pair(first, second):
            second = D5_6 if disparity > 0 else D16_2
        symbol_0, disparity = encode(first, disparity)
        symbol_1, disparity = encode(second, disparity)
        symbols.append((symbol_0, symbol_1))
    return symbols, disparity


class Transmitter:
    """Far-end PCS transmit process: frames and idles as characters.

    skew is the number of characters sent before the transcoder's block grid
    starts, so a skew of 1 puts every even code-group at an odd block position.
    """

    def __init__(self, skew=0):
        self.chars = []
        self.disparity = -1
        self.skew = skew

    def _send(self, char):
        _, self.disparity = encode(char, self.disparity)
        self.chars.append(char)

    @property
    def position(self):
        return len(self.chars) - self.skew

    def idle(self, count=1):
        for _ in range(count):
            second = D5_6 if self.disparity > 0 else D16_2
            self._send(K28_5)
            self._send(second)

    def configuration(self, word, count=1):
        """Alternating /C1/ and /C2/ ordered sets carrying a 16-bit configuration word."""
        for number in range(count):
            self._send(K28_5)
            self._send(D2_2 if number % 2 else D21_5)
            self._send(word & 0xFF)
            self._send(word >> 8)

    def idle_until(self, position, minimum=0, grid=8):
        """Idle for at least minimum pairs, then until the next /S/ lands at position mod grid.

        A grid of 8 places the /S/ in a block, a grid of 64 in a superblock.
        """
        if (position - self.position) % 2:
            raise ValueError("an /S/ is never on an odd code-group")
        self.idle(minimum)
        while self.position % grid != position:
            self.idle()

    def frame(self, frame_bytes, short_preamble=False):
        """Send DA..FCS; return the grid position of the /S/."""
        assert len(self.chars) % 2 == 0
        start = self.position
        self._send(START)
        for _ in range(5 if short_preamble else 6):
            self._send(PREAMBLE)
        self._send(SFD)
        for byte in frame_bytes:
            self._send(byte)
        self._send(TERMINATE)
        self._send(CARRIER_EXTEND)
        if len(self.chars) % 2:
            self._send(CARRIER_EXTEND)
        return start

    def grid_chars(self, count):
        """The first count characters as the transcoder groups them."""
        chars = self.chars[self.skew:self.skew + count]
        if len(chars) != count:
            raise ValueError("stream is %d characters short" % (count - len(chars)))
        return chars


def frames_from_chars(chars):
    """Receive process reduced to what the bench compares: DA..FCS of each frame.

    Frames are found from /S/ and located from the SFD, so both preamble
    lengths work. A frame cut by a special character other than /T/ is dropped.
    """
    frames = []
    index = 0
    total = len(chars)
    while index < total:
        if chars[index] != START:
            index += 1
            continue
        index += 1
        while index < total and chars[index] == PREAMBLE:
            index += 1
        if index >= total or chars[index] != SFD:
            continue
        index += 1
        body = []
        while index < total and not is_special(chars[index]):
            body.append(chars[index])
            index += 1
        if index < total and chars[index] == TERMINATE:
            frames.append(bytes(body))
    return frames
