"""What the demapper must send: corrected event messages and their residence time."""

from collections import deque

from .crc import crc32
from .ethernet import classify
from .pcs import K28_5, encode_output

COUNT_BITS = 16
COUNT_MASK = (1 << COUNT_BITS) - 1
EGRESS_COUNTS = 8
PTP_SLOTS = 2
SUPERBLOCK_COUNT_MASK = 0x3F
HALF_COUNT_MASK = (1 << (COUNT_BITS + 1)) - 1
NS_SHIFT = 16
NS_PER_HALF_COUNT = 8


def mean_write_lag(core_period=8.695, tx_period=16.0, stages=2, gray_delay=0):
    """Mean age, in counts, of the synchronized count when the write side uses it.

    The Gray count changes on a tx_clk edge, gray_delay cycles after the count
    itself, so it is on average half a tx_clk period old when the first flop
    samples it, and each synchronizer stage adds a core_clk period.
    """
    return (tx_period / 2 + stages * core_period) / tx_period + gray_delay


WRITE_LAG = round(mean_write_lag())

# The residence counts the lag to the nearest half count and gives back what
# the whole-count WRITE_LAG adds beyond that
LAG_HALF_COUNTS = round(2 * mean_write_lag())
LAG_TRIM = 2 * WRITE_LAG - LAG_HALF_COUNTS


def write_time(synchronized_count, lag=WRITE_LAG):
    # The synchronized count is old, so the lag is added
    return (synchronized_count + lag) & COUNT_MASK


def residence(read_time, write_time, start_place=63):
    """Half counts from the /S/ entering the buffer to the pins.

    The write time belongs to the end of the superblock, and the /S/ at
    character start_place (8 x block + position) entered 63 - start_place
    characters, or half counts, before it.
    """
    counts = (read_time - write_time + EGRESS_COUNTS) & COUNT_MASK
    return (2 * counts + 63 - start_place + LAG_TRIM) & HALF_COUNT_MASK


def correction_increment(residence_half_counts):
    # correctionField is in ns * 2^16, and a half count is taken as 8 ns
    return residence_half_counts * NS_PER_HALF_COUNT << NS_SHIFT


def add_to_correction(field, residence_half_counts):
    """64-bit correction field bytes plus the residence, with carry through all eight octets."""
    value = int.from_bytes(field, "big") + correction_increment(residence_half_counts)
    return (value & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big")


def regenerated_fcs(received, sent_body):
    """Received FCS XOR the received syndrome, so a bad FCS stays exactly as bad."""
    received_fcs = int.from_bytes(received[-4:], "little")
    value = received_fcs ^ crc32(received[:-4]) ^ crc32(sent_body)
    return value.to_bytes(4, "little")


def corrected_frame(frame, residence_half_counts):
    """The frame as the client port sends it.

    residence_half_counts is None for an event message that found no slot,
    which then passes unchanged, UDP checksum included.
    """
    ptp = classify(frame)
    if not ptp.event or residence_half_counts is None:
        return bytes(frame)
    body = bytearray(frame[:-4])
    field = ptp.correction_offset
    body[field:field + 8] = add_to_correction(body[field:field + 8], residence_half_counts)
    if ptp.udp:
        body[ptp.checksum_offset:ptp.checksum_offset + 2] = b"\0\0"
    return bytes(body) + regenerated_fcs(frame, body)


def slot_address(superblock_count, block, position):
    """Start address of an event message: the /S/ in the write order."""
    return ((superblock_count & SUPERBLOCK_COUNT_MASK) << 6) | (block << 3) | position


def address_passed(slot, frame):
    """A slot is behind the read side when its superblock count is older, mod 64.

    Two /S/ never share a superblock (the shortest frame with its preamble and
    gap is longer than 64 characters), so the superblock count alone orders them.
    """
    behind = ((frame >> 6) - (slot >> 6)) & SUPERBLOCK_COUNT_MASK
    return 0 < behind < 32


class EventSlots:
    """Event slot FIFO between the tagger and the correction unit."""

    def __init__(self, slots=PTP_SLOTS):
        self.slots = slots
        self.entries = deque()
        self.not_tagged = 0
        self.corrected = 0
        self.uncorrected = 0
        self.retired = 0

    def push(self, address, time):
        if len(self.entries) == self.slots:
            self.not_tagged += 1
            return False
        self.entries.append((address, time))
        return True

    def match(self, address):
        """Read side meets an event message at address; return its write time or None."""
        while self.entries and address_passed(self.entries[0][0], address):
            self.entries.popleft()
            self.retired += 1
        if self.entries and self.entries[0][0] == address:
            self.corrected += 1
            return self.entries.popleft()[1]
        self.uncorrected += 1
        return None


def read_pairs(chars):
    """Characters in pair slots as the read side starts: lane 0 holds the first comma."""
    first = next((index for index, char in enumerate(chars) if char == K28_5), 0)
    chars = chars[first % 2:]
    return [(chars[index], chars[index + 1]) for index in range(0, len(chars) - 1, 2)]


def client_symbols(chars, disparity=-1):
    return encode_output(read_pairs(chars), disparity)
