from dataclasses import dataclass, field

import numpy as np

# TABLES
EXP_TABLE = (
    32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
    23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109,
)

SEED_FIRST = 16
SEED_TABLE = (
    32268, 31332, 30474, 29682, 28949, 28268, 27632, 27038,
    26481, 25956, 25462, 24994, 24552, 24132, 23733, 23354,
    22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855,
    20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018,
    18821, 18630, 18444, 18264, 18090, 17920, 17755, 17594,
    17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448,
)

# SIZES
CELL_BEATS = 8
INPUTS = 128
CHANNELS = 129
LOGITS = 65
DUSTBIN = 64
DESCRIPTOR = 64
RECORD_BEATS = 5
BAND_POINTS = 8
SCALE_BEATS = 33
WEIGHT_BEATS = 1032
BORDER = 4
NMS_RADIUS = 2

DEFAULT_WIDTH = 80
DEFAULT_HEIGHT = 60
DEFAULT_THRESHOLD = 4
WIDTH_RANGE = (2, 80)
HEIGHT_RANGE = (2, 60)

# BEAT KINDS AND PACKET TYPES
TUSER_FEATURE = 0b00
TUSER_DATA = 0b01
TUSER_FRAME = 0b10
TUSER_HEADER = 0b11

PACKET_SIZE = 0x01
PACKET_THRESHOLD = 0x02
PACKET_SCALES = 0x03
PACKET_WEIGHTS = 0x04
DATA_BEATS = {PACKET_SIZE: 0, PACKET_THRESHOLD: 0, PACKET_SCALES: SCALE_BEATS, PACKET_WEIGHTS: WEIGHT_BEATS}

RECORD_POINT = 0x01
RECORD_TRAILER = 0x02

# TRAILER FLAGS
FLAG_FRAME_START = 1 << 0
FLAG_CELL_LENGTH = 1 << 1
FLAG_WEIGHT_PACKET = 1 << 2
FLAG_CONFIG_ERROR = 1 << 3
FLAG_WEIGHTS_VALID = 1 << 4
FLAG_RESET = 1 << 5


# ARITHMETIC
def rne(a, s):
    if s == 0:
        return a
    q = a >> s
    r = a - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def clamp(a, low, high):
    return max(low, min(high, a))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def exp2_neg(d):
    return EXP_TABLE[d % 16] >> (d // 16)


def head(features, weights):
    return np.asarray(weights, dtype=np.int64) @ np.asarray(features, dtype=np.int64)


def requantize(acc, scale, shift):
    return [clamp(rne(int(a) * int(m), int(s)), -128, 127) for a, m, s in zip(acc, scale, shift)]


def softmax_scores(logits):
    top = max(logits[:LOGITS])
    e = [exp2_neg(top - q) for q in logits[:LOGITS]]
    reciprocal = (1 << 32) // sum(e)
    return [min(255, (e[k] * reciprocal) >> 24) for k in range(LOGITS - 1)]


def compute_cell(features, weights, scale, shift):
    q = requantize(head(features, weights), scale, shift)
    scores = np.array(softmax_scores(q[:LOGITS]), dtype=np.int64).reshape(8, 8)
    coarse = np.array(q[LOGITS:], dtype=np.int64)
    return scores, coarse


def band_candidates(scores, width, height, threshold, band):
    score_map = np.asarray(scores, dtype=np.int64)
    padded = np.full((8 * height + 2 * NMS_RADIUS, 8 * width + 2 * NMS_RADIUS), -1, dtype=np.int64)
    padded[NMS_RADIUS:-NMS_RADIUS, NMS_RADIUS:-NMS_RADIUS] = score_map[: 8 * height, : 8 * width]

    y_first = max(BORDER, 8 * band)
    y_last = min(8 * height - BORDER - 1, 8 * band + 7)
    if y_last < y_first:
        return []
    ys, xs = np.mgrid[y_first : y_last + 1, BORDER : 8 * width - BORDER]
    own = score_map[ys, xs]
    keep = own > threshold

    for dy in range(-NMS_RADIUS, NMS_RADIUS + 1):
        for dx in range(-NMS_RADIUS, NMS_RADIUS + 1):
            if dy == 0 and dx == 0:
                continue
            other = padded[ys + NMS_RADIUS + dy, xs + NMS_RADIUS + dx]
            if dy < 0 or (dy == 0 and dx < 0):
                keep &= other < own
            else:
                keep &= other <= own

    points = [(int(s), int(x), int(y)) for s, x, y in zip(own[keep], xs[keep], ys[keep])]
    points.sort(key=lambda p: (-p[0], p[2], p[1]))
    return points


def sample_descriptor(coarse, x, y):
    u = 2 * x - 7
    v = 2 * y - 7
    c0, fu = u >> 4, u & 15
    r0, fv = v >> 4, v & 15
    grid = np.asarray(coarse, dtype=np.int64)
    return (
        (16 - fu) * (16 - fv) * grid[r0, c0]
        + fu * (16 - fv) * grid[r0, c0 + 1]
        + (16 - fu) * fv * grid[r0 + 1, c0]
        + fu * fv * grid[r0 + 1, c0 + 1]
    ).tolist()


def normalize(vector):
    norm = sum(k * k for k in vector)
    if norm == 0:
        return [0] * len(vector)
    p = (norm.bit_length() - 1) // 2
    mantissa = norm << (34 - 2 * p) if 2 * p <= 34 else norm >> (2 * p - 34)
    a = mantissa >> 20
    y0 = SEED_TABLE[(a >> 10) - SEED_FIRST]
    t = (a * y0 * y0) >> 29
    y1 = (y0 * (98304 - t)) >> 16
    return [clamp(rne(127 * k * y1, 15 + p), -127, 127) for k in vector]


def descriptor(coarse, x, y):
    return normalize(sample_descriptor(coarse, x, y))


# RECORDS
def point_record(score, x, y, sequence, values):
    beats = [RECORD_POINT | score << 8 | x << 16 | y << 32 | sequence << 48]
    for q in range(4):
        word = 0
        for j in range(16):
            word |= (values[16 * q + j] & 0xFF) << (8 * j)
        beats.append(word)
    return beats


def trailer_record(flags, count, sequence):
    return [RECORD_TRAILER | flags << 8 | count << 16 | sequence << 48, 0, 0, 0, 0]


# BEAT PACKING
def unpack_bytes(word, count=16):
    return [to_signed(word >> (8 * j), 8) for j in range(count)]


def pack_bytes(values):
    word = 0
    for j, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * j)
    return word


def scale_channel(beat, field_index):
    m, j = divmod(beat, 11)
    if j == 10 and field_index == 3:
        return None
    return 43 * m + 4 * j + field_index


# PORT STREAMS
@dataclass
class WestBeat:
    tdata: int
    tuser: int
    tlast: bool = False
    gap: int = 0
    reset: bool = False


@dataclass
class EastBeat:
    tdata: int
    tlast: bool
    first: bool
    reset_point: bool = False
    latency_ref: int | None = None


@dataclass
class BandLog:
    sequence: int
    band: int
    candidates: int
    sent: int


@dataclass
class Frame:
    sequence: int
    width: int
    height: int
    threshold: int
    scale: np.ndarray
    shift: np.ndarray
    flags: int
    scores: np.ndarray = None
    coarse: np.ndarray = None
    cells: int = 0
    cell: list = field(default_factory=list)
    count: int = 0

    def __post_init__(self):
        self.scores = np.full((8 * self.height, 8 * self.width), -1, dtype=np.int64)
        self.coarse = np.zeros((self.height, self.width, DESCRIPTOR), dtype=np.int64)


@dataclass
class Packet:
    kind: int
    known: bool
    count: int = 0
    value: tuple = None
    scale: np.ndarray = None
    shift: np.ndarray = None
    half: int = None


class KpdModel:
    def __init__(self):
        self.weights = np.zeros((CHANNELS, INPUTS), dtype=np.int64)
        self.config_error = False
        self.packet = None
        self.east = []
        self.bands = []
        self.frames = []
        self.reset()

    # RESET
    def reset(self):
        # A reset clears a pending error too. The rest of a packet that it cut arrives as data beats
        # outside a packet, and those set the error again.
        self.config_error = False
        self.packet = None
        self.frame = None
        self.width = DEFAULT_WIDTH
        self.height = DEFAULT_HEIGHT
        self.threshold = DEFAULT_THRESHOLD
        self.scales = None
        self.weights_valid = False
        self.sequence = 0
        self._emit(trailer_record(FLAG_RESET, 0, 0), reset_point=True)

    # WEST BEATS
    def run(self, beats):
        for index, beat in enumerate(beats):
            if beat.reset:
                self.reset()
            self.accept(beat, index)
        return self.east

    # Feature beats leave an open packet open and count only toward cells.
    def accept(self, beat, index):
        if beat.tuser == TUSER_HEADER:
            self._header(beat)
        elif beat.tuser == TUSER_DATA:
            self._data(beat)
        else:
            self._feature(beat, index)

    # CONFIGURATION PACKETS
    def _header(self, beat):
        if self.packet is not None and self.packet.known:
            self._end_packet(cut=True)
        kind = beat.tdata & 0xFF
        if kind not in DATA_BEATS:
            self.config_error = True
            self.packet = None if beat.tlast else Packet(kind, known=False)
            return

        packet = Packet(kind, known=True)
        if kind == PACKET_SIZE:
            width = (beat.tdata >> 8) & 0xFF
            height = (beat.tdata >> 16) & 0xFF
            if WIDTH_RANGE[0] <= width <= WIDTH_RANGE[1] and HEIGHT_RANGE[0] <= height <= HEIGHT_RANGE[1]:
                self.width, self.height = width, height
            else:
                self.config_error = True
        elif kind == PACKET_THRESHOLD:
            self.threshold = (beat.tdata >> 8) & 0xFF
        elif kind == PACKET_SCALES:
            # The packet fills a set of its own, which no frame sees before the packet ends exactly.
            packet.scale = np.zeros(CHANNELS, dtype=np.int64)
            packet.shift = np.zeros(CHANNELS, dtype=np.int64)
        elif kind == PACKET_WEIGHTS:
            self.weights_valid = False
            if self.frame is not None:
                self.frame.flags |= FLAG_WEIGHT_PACKET

        self.packet = packet
        if beat.tlast:
            self._end_packet(cut=False)

    def _data(self, beat):
        packet = self.packet
        if packet is None:
            self.config_error = True
            return
        if not packet.known:
            if beat.tlast:
                self.packet = None
            return

        if packet.count < DATA_BEATS[packet.kind]:
            self._write(packet, beat.tdata)
        else:
            self.config_error = True
        packet.count += 1
        if beat.tlast:
            self._end_packet(cut=False)

    def _write(self, packet, word):
        b = packet.count
        if packet.kind == PACKET_SCALES:
            for t in range(4):
                channel = scale_channel(b, t)
                if channel is None:
                    continue
                packet.scale[channel] = (word >> (32 * t)) & 0xFFFF
                packet.shift[channel] = (word >> (32 * t + 16)) & 0x1F
        elif packet.kind == PACKET_WEIGHTS:
            # Two beats make one SRAM word, written when the second arrives.
            if b % 2 == 0:
                packet.half = word
                return
            channel, part = divmod(b - 1, 8)
            self.weights[channel, 16 * part : 16 * part + 32] = unpack_bytes(packet.half) + unpack_bytes(word)

    # Size and threshold took effect at their header.
    def _end_packet(self, cut):
        packet = self.packet
        self.packet = None
        exact = not cut and packet.count == DATA_BEATS[packet.kind]
        if not exact:
            self.config_error = True
        if packet.kind == PACKET_SCALES and exact:
            self.scales = (packet.scale, packet.shift)
        elif packet.kind == PACKET_WEIGHTS and exact:
            self.weights_valid = True

    # FEATURE BEATS
    def _feature(self, beat, index):
        if beat.tuser == TUSER_FRAME:
            if self.frame is not None:
                self._close(FLAG_FRAME_START)
            self._start_frame()
        elif self.frame is None:
            return

        frame = self.frame
        if len(frame.cell) == CELL_BEATS:
            # A missing tlast is seen at the ninth beat, which goes with the dropped cell.
            self._close(FLAG_CELL_LENGTH)
            return
        frame.cell.append(beat.tdata)
        if not beat.tlast:
            return
        if len(frame.cell) < CELL_BEATS:
            self._close(FLAG_CELL_LENGTH)
            return
        self._cell(index)

    def _start_frame(self):
        if self.scales is not None:
            scale, shift = (values.copy() for values in self.scales)
        else:
            scale = np.ones(CHANNELS, dtype=np.int64)
            shift = np.zeros(CHANNELS, dtype=np.int64)
        flags = FLAG_CONFIG_ERROR if self.config_error else 0
        self.config_error = False
        if self.packet is not None and self.packet.kind == PACKET_WEIGHTS:
            flags |= FLAG_WEIGHT_PACKET
        self.frame = Frame(self.sequence, self.width, self.height, self.threshold, scale, shift, flags)
        self.frames.append(self.frame)
        self.sequence = (self.sequence + 1) & 0xFFFF

    def _cell(self, index):
        frame = self.frame
        features = []
        for word in frame.cell:
            features.extend(unpack_bytes(word))
        frame.cell = []
        row, column = divmod(frame.cells, frame.width)
        scores, coarse = compute_cell(features, self.weights, frame.scale, frame.shift)
        frame.scores[8 * row : 8 * row + 8, 8 * column : 8 * column + 8] = scores
        frame.coarse[row, column] = coarse
        frame.cells += 1

        if column < frame.width - 1:
            return
        if row >= 1:
            self._band(row - 1, index)
        if row == frame.height - 1:
            self._band(row, index)
            self._close(0)

    # RECORDS
    def _band(self, band, index):
        frame = self.frame
        candidates = band_candidates(frame.scores, frame.width, frame.height, frame.threshold, band)
        kept = candidates[:BAND_POINTS]
        for rank, (score, x, y) in enumerate(kept):
            values = descriptor(frame.coarse, x, y)
            record = point_record(score, x, y, frame.sequence, values)
            self._emit(record, latency_ref=index if rank == 0 else None)
        frame.count += len(kept)
        self.bands.append(BandLog(frame.sequence, band, len(candidates), len(kept)))

    def _close(self, flags):
        frame = self.frame
        frame.flags |= flags
        if self.weights_valid:
            frame.flags |= FLAG_WEIGHTS_VALID
        self._emit(trailer_record(frame.flags, frame.count, frame.sequence))
        self.frame = None

    def _emit(self, record, reset_point=False, latency_ref=None):
        for k, word in enumerate(record):
            first = k == 0
            self.east.append(
                EastBeat(
                    tdata=word,
                    tlast=k == RECORD_BEATS - 1,
                    first=first,
                    reset_point=reset_point and first,
                    latency_ref=latency_ref if first else None,
                )
            )


# FILES
def stimulus_line(beat):
    control = int(beat.tlast) | (beat.tuser & 3) << 1 | int(beat.reset) << 3
    return f"{beat.gap:04x}{control:02x}00{beat.tdata:032x}"


def stimulus_end_line():
    return f"{0:04x}{0x80:02x}00{0:032x}"


def expect_line(beat):
    control = int(beat.tlast) | int(beat.reset_point) << 1 | int(beat.first) << 2
    reference = 0xFFFFFFFF if beat.latency_ref is None else beat.latency_ref
    return f"{reference:08x}0000{control:02x}00{beat.tdata:032x}"


def expect_end_line():
    return f"{0xFFFFFFFF:08x}0000{0x80:02x}00{0:032x}"


def read_stimulus(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            control = (value >> 136) & 0xFF
            if control & 0x80:
                break
            beats.append(
                WestBeat(
                    tdata=value & ((1 << 128) - 1),
                    tuser=(control >> 1) & 3,
                    tlast=bool(control & 1),
                    gap=value >> 144,
                    reset=bool(control & 8),
                )
            )
    return beats
