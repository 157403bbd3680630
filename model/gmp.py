"""GMP mapping of a client stream into OPU0 rows (ITU-T G.709, clause 17.7 and annex D)."""

from collections import namedtuple
from fractions import Fraction

from .crc import crc5_cnd, crc8_jc

LANES = 16
ROWS = 4
ROW_BEATS = 238
ROW_BYTES = ROW_BEATS * LANES
PAYLOAD_BYTES = ROWS * ROW_BYTES
FRAME_BEATS = ROWS * (ROW_BEATS + 1)
CM_BITS = 14
CND_BITS = 10

CORE_HZ = 115_000_000
STREAM_BPS = 1_171_875_000

# Loop filter settings at reset
HALF = 15
LF_SCALE = 421_479_457
LF_GAIN = 4096
FREQ_DEFAULT = 4_294_537_799

JC = namedtuple("JC", "cm cnd ii di cm_ok cnd_ok")
Beat = namedtuple("Beat", "trib sor sof data")


def jc_bytes(cm, cnd, ii=0, di=0):
    """(lane 0, lane 1) of the overhead beat in rows 1 to 4."""
    assert 0 <= cm < 1 << CM_BITS and 0 <= cnd < 1 << CND_BITS
    jc1 = cm >> 6
    jc2 = ((cm & 0x3F) << 2) | (ii << 1) | di
    jc3 = crc8_jc(jc1, jc2)
    jc4 = (cnd >> 5) << 3
    jc5 = (cnd & 0x1F) << 3
    jc6 = crc5_cnd(cnd) << 3
    return [(jc4, jc1), (jc5, jc2), (jc6, jc3), (0, 0)]


def decode_jc(rows):
    (jc4, jc1), (jc5, jc2), (jc6, jc3) = rows[:3]
    cm = (jc1 << 6) | (jc2 >> 2)
    cnd = ((jc4 >> 3) << 5) | (jc5 >> 3)
    return JC(cm, cnd, (jc2 >> 1) & 1, jc2 & 1,
              crc8_jc(jc1, jc2) == jc3, crc5_cnd(cnd) == jc6 >> 3)


def is_data(position, cm):
    """Payload byte position 1..15232 carries data under Cm."""
    return (position * cm) % PAYLOAD_BYTES < cm


def data_mask(cm):
    return [is_data(position, cm) for position in range(1, PAYLOAD_BYTES + 1)]


def schedule(bits_per_frame, frames):
    """Cm and CnD of the far-end mapper for a client at a steady rate.

    Cm is the whole octets that have arrived by the end of the frame and not
    yet been sent, and CnD is the bits left over. The first frame after reset
    carries nothing, because the receiver starts with Cm 0.
    """
    bits_per_frame = Fraction(bits_per_frame)
    plan = [(0, 0)]
    sent = 0
    for frame in range(1, frames):
        arrived = int(bits_per_frame * frame)
        cm = arrived // 8 - sent
        sent += cm
        plan.append((cm, arrived - 8 * sent))
    return plan


def ppm_of(bits_per_frame, period):
    """Client offset in ppm for a frame of bits_per_frame every period core cycles."""
    return (Fraction(bits_per_frame) * CORE_HZ / period / STREAM_BPS - 1) * 1_000_000


def map_frames(trib, stream, plan, filler):
    """OPU0 beats of one tributary.

    plan[f] is (Cm, CnD) in use in frame f, announced by the JC bytes of frame
    f - 1. The stream must hold exactly the data octets of the plan. filler
    gives the octets in stuff positions and ignored overhead lanes.
    """
    stream = iter(stream)
    beats = []
    masks = {}
    for frame, (cm, _) in enumerate(plan):
        if frame + 1 < len(plan):
            next_cm, next_cnd = plan[frame + 1]
        else:
            next_cm, next_cnd = cm, plan[frame][1]
        jc = jc_bytes(next_cm, next_cnd, int(next_cm > cm), int(next_cm < cm))
        mask = masks.setdefault(cm, data_mask(cm))
        for row in range(ROWS):
            overhead = [jc[row][0], jc[row][1]] + [next(filler) for _ in range(LANES - 2)]
            beats.append(Beat(trib, 1, int(row == 0), bytes(overhead)))
            for beat in range(ROW_BEATS):
                base = row * ROW_BYTES + beat * LANES
                data = bytes(next(stream) if mask[base + lane] else next(filler) for lane in range(LANES))
                beats.append(Beat(trib, 0, 0, data))
    if next(stream, None) is not None:
        raise ValueError("stream is longer than the plan carries")
    return beats


class Demapper:
    """Top-level receive path of one tributary: JC decode and data extraction."""

    def __init__(self):
        self.last_start = None
        self.period = None
        self.rate_words = []
        self.cm = 0
        self.cnd = 0
        self.next_cm = 0
        self.next_cnd = 0
        self.row = -1
        self.beat = 0
        self.jc_rows = []
        self.crc8_errors = 0
        self.crc5_errors = 0
        self.decoded = []
        self.stream = bytearray()

    def push(self, beat, cycle=None):
        if beat.sor:
            if beat.sof:
                if cycle is not None and self.last_start is not None:
                    self.period = cycle - self.last_start
                self.last_start = cycle
                self.cm, self.cnd = self.next_cm, self.next_cnd
                self.row = 0
                self.jc_rows = []
            else:
                self.row += 1
            self.beat = 0
            if self.row < 3:
                self.jc_rows.append((beat.data[0], beat.data[1]))
            if self.row == 2 and len(self.jc_rows) == 3:
                self._decode()
            return
        if self.row < 0:
            return
        base = self.row * ROW_BYTES + self.beat * LANES
        for lane in range(LANES):
            if is_data(base + lane + 1, self.cm):
                self.stream.append(beat.data[lane])
        self.beat += 1

    # A failed CRC keeps the value in use for the next frame too
    def _decode(self):
        jc = decode_jc(self.jc_rows)
        self.decoded.append(jc)
        if jc.cm_ok:
            self.next_cm = jc.cm
        else:
            self.crc8_errors += 1
            self.next_cm = self.cm
        if jc.cnd_ok:
            self.next_cnd = jc.cnd
        else:
            self.crc5_errors += 1
            self.next_cnd = self.cnd

        # The filter takes the Cm and CnD just announced against the last
        # frame period, and waits until a period has been measured
        if self.period:
            self.rate_words.append(frequency_word(self.next_cm, self.next_cnd, self.period, HALF))


def frequency_word(cm, cnd, period, fill, scale=LF_SCALE, gain=LF_GAIN):
    """Loop filter output for one frame, a fraction of 2^32 pair slots per tx_clk cycle."""
    value = (8 * cm + cnd) * scale // period + gain * (fill - HALF)
    return min(max(value, 0), (1 << 32) - 1)
