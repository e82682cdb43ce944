import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from kpd_model import (
    CHANNELS,
    EXP_TABLE,
    FLAG_CONFIG_ERROR,
    FLAG_WEIGHT_PACKET,
    PACKET_WEIGHTS,
    SEED_FIRST,
    SEED_TABLE,
    TUSER_FRAME,
    TUSER_HEADER,
    TUSER_DATA,
    KpdModel,
    WestBeat,
    band_candidates,
    exp2_neg,
    normalize,
    pack_bytes,
    requantize,
    rne,
    sample_descriptor,
    softmax_scores,
    unpack_bytes,
)


# FORMULAS
def round_half_away(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def exp_formula():
    return [round_half_away(32768 * 2.0 ** (-i / 16)) for i in range(16)]


def seed_formula():
    return [round_half_away(32768 / math.sqrt((i + 0.5) / 16)) for i in range(SEED_FIRST, 64)]


# CHECKS
def check_exp_table(table):
    assert list(table) == exp_formula()


def check_seed_table(table):
    assert list(table) == seed_formula()


RNE_VALUES = [
    (13, 0, 13),
    (5, 1, 2),
    (7, 1, 4),
    (-5, 1, -2),
    (-7, 1, -4),
    (10, 2, 2),
    (11, 2, 3),
    (-10, 2, -2),
    (-11, 2, -3),
    (6, 2, 2),
    (-6, 2, -2),
    (24, 4, 2),
    (1 << 36, 31, 32),
]


def check_rne(function):
    for a, s, expected in RNE_VALUES:
        assert function(a, s) == expected, (a, s)


EXP_VALUES = [(0, 32768), (1, 31379), (15, 17109), (16, 16384), (17, 15689), (100, 430), (240, 1), (255, 0)]


def check_exp(function):
    for d, expected in EXP_VALUES:
        assert function(d) == expected, d


def check_requantize(function):
    acc = [3, -3, 5, 1000, -1000, 0, 1 << 21]
    scale = [1, 1, 1, 1, 1, 7, 0xFFFF]
    shift = [1, 1, 1, 0, 0, 3, 31]
    assert function(acc, scale, shift) == [2, -2, 2, 127, -128, 0, 64]


def check_softmax(function):
    assert function([0] * 65) == [3] * 64
    assert function([16] + [0] * 64) == [7] + [3] * 63
    assert function([127] + [-128] * 64) == [255] + [0] * 63
    assert function([-128] * 64 + [127]) == [0] * 64


def check_sample(function):
    coarse = np.zeros((3, 3, 64), dtype=np.int64)
    coarse[0, 0, 0], coarse[0, 1, 0], coarse[1, 0, 0], coarse[1, 1, 0] = 10, 20, 30, 40
    coarse[2, 0, 0], coarse[2, 1, 0], coarse[1, 0, 1] = 50, 60, -8
    assert function(coarse, 4, 4)[0] == 225 * 10 + 15 * 20 + 15 * 30 + 40
    assert function(coarse, 11, 12)[:2] == [15 * 30 + 225 * 40 + 50 + 15 * 60, -120]


def check_normalize(function):
    assert function([0] * 64) == [0] * 64
    assert function([16384] + [0] * 63) == [127] + [0] * 63
    assert function([0] * 5 + [-32768] + [0] * 58)[5] == -127
    assert function([3, 4] + [0] * 62)[:3] == [76, 102, 0]
    assert function([-32768] * 64) == [-16] * 64


def check_selection(function):
    scores = np.zeros((16, 16), dtype=np.int64)
    scores[5, 5] = scores[5, 6] = 50
    scores[9, 9] = scores[11, 11] = 60
    scores[8, 3] = 70
    scores[9, 4] = 40
    scores[4, 10] = 10
    assert function(scores, 2, 2, 10, 0) == [(50, 5, 5)]
    assert function(scores, 2, 2, 10, 1) == [(60, 9, 9)]
    assert function(scores, 2, 2, 9, 0) == [(50, 5, 5), (10, 10, 4)]


def selection_by_definition(scores, width, height, threshold, band):
    points = []
    for y in range(8 * band, 8 * band + 8):
        for x in range(8 * width):
            own = scores[y][x]
            if own <= threshold or not (4 <= x <= 8 * width - 5 and 4 <= y <= 8 * height - 5):
                continue
            kept = True
            for qy in range(y - 2, y + 3):
                for qx in range(x - 2, x + 3):
                    if (qx, qy) == (x, y) or not (0 <= qx < 8 * width and 0 <= qy < 8 * height):
                        continue
                    later = qy > y or (qy == y and qx > x)
                    if not (scores[qy][qx] < own or (scores[qy][qx] == own and later)):
                        kept = False
            if kept:
                points.append((own, x, y))
    return sorted(points, key=lambda p: (-p[0], p[2], p[1]))


def check_selection_random(function):
    rng = np.random.default_rng(11)
    for _ in range(20):
        width, height = int(rng.integers(2, 6)), int(rng.integers(2, 5))
        scores = rng.integers(0, int(rng.choice([3, 8, 256])), (8 * height, 8 * width))
        threshold = int(rng.integers(0, 3))
        for band in range(height):
            expected = selection_by_definition(scores.tolist(), width, height, threshold, band)
            assert function(scores, width, height, threshold, band) == expected


def header(kind, payload=0, tlast=True):
    return WestBeat(kind | payload << 8, TUSER_HEADER, tlast)


def small_frame():
    beats = [WestBeat(0, TUSER_DATA)] + [header(0x01, 2 | 2 << 8)]
    for n in range(4):
        for b in range(8):
            beats.append(WestBeat(0, TUSER_FRAME if n == 0 and b == 0 else 0, b == 7))
    return beats


def check_port(model_class):
    beats = [header(0x04, tlast=False)] + [WestBeat(0, TUSER_DATA, k == 1031) for k in range(1032)]
    east = model_class().run(beats + small_frame())
    words = [beat.tdata for beat in east]
    assert len(east) == 10 and east[0].reset_point and not east[5].reset_point
    assert words[:5] == [0x2002, 0, 0, 0, 0]
    assert words[5:] == [0x02 | 0x18 << 8, 0, 0, 0, 0]
    assert [beat.tlast for beat in east] == [False] * 4 + [True] + [False] * 4 + [True]


def frame_beats(after=None):
    beats = []
    for k in range(32):
        beats.append(WestBeat(0, TUSER_FRAME if k == 0 else 0, k % 8 == 7))
        if after is not None:
            beats += after(k)
    return beats


def scale_data(scale, shift, count, tlast=True):
    field = scale | shift << 16
    word = sum(field << (32 * t) for t in range(4))
    return [WestBeat(word, TUSER_DATA, tlast and k == count - 1) for k in range(count)]


def check_scale_packets(model_class):
    beats = [header(0x01, 2 | 2 << 8), header(0x03, tlast=False)] + scale_data(3, 1, 33)
    beats += [header(0x03, tlast=False)] + scale_data(5, 2, 20)
    beats += frame_beats()
    pending = scale_data(7, 3, 33)
    spread = [pending[:2]] + [[beat] for beat in pending[2:]]
    beats += [header(0x03, tlast=False)] + frame_beats(lambda k: spread[k])
    beats += [header(0x03, tlast=False)] + scale_data(9, 4, 34)
    beats += frame_beats()
    beats += [header(0x03, tlast=False)] + scale_data(11, 5, 12, tlast=False) + [header(0x02)]
    beats += frame_beats()
    model = model_class()
    model.run(beats)
    used = [(set(frame.scale.tolist()), set(frame.shift.tolist())) for frame in model.frames]
    assert used == [({3}, {1}), ({3}, {1}), ({7}, {3}), ({7}, {3})]
    errors = [FLAG_CONFIG_ERROR, 0, FLAG_CONFIG_ERROR, FLAG_CONFIG_ERROR]
    assert [frame.flags & FLAG_CONFIG_ERROR for frame in model.frames] == errors


# P1, frame A, P2, frame B with P3 and all but the last beat of P4 after its first cell, frame C with
# the last beat of P4 after its first beat, frame D
def check_scale_sets_held(model_class):
    fourth = scale_data(9, 4, 33)
    inside = [header(0x03, tlast=False)] + scale_data(7, 3, 33) + [header(0x03, tlast=False)] + fourth[:-1]
    beats = [header(0x01, 2 | 2 << 8), header(0x03, tlast=False)] + scale_data(3, 1, 33) + frame_beats()
    beats += [header(0x03, tlast=False)] + scale_data(5, 2, 33)
    beats += frame_beats(lambda k: inside if k == 7 else [])
    beats += frame_beats(lambda k: fourth[-1:] if k == 0 else []) + frame_beats()
    model = model_class()
    model.run(beats)
    used = [(set(frame.scale.tolist()), set(frame.shift.tolist())) for frame in model.frames]
    assert used == [({3}, {1}), ({5}, {2}), ({7}, {3}), ({9}, {4})]
    assert [frame.flags for frame in model.frames] == [0] * 4


def weight_data(count, value=None, tlast=True):
    values = [k + 1 if value is None else value for k in range(count)]
    return [WestBeat(pack_bytes([v] * 16), TUSER_DATA, tlast and k == count - 1) for k, v in enumerate(values)]


def check_weight_packets(model_class):
    data = weight_data(1032)
    beats = [header(0x01, 2 | 2 << 8), header(PACKET_WEIGHTS, tlast=False)] + data[:40]
    beats += frame_beats(lambda k: data[40:] if k == 7 else [])
    beats += [header(PACKET_WEIGHTS, tlast=False)] + weight_data(3, 0, tlast=False) + frame_beats() + [header(0x02)]
    beats += frame_beats()
    model = model_class()
    model.run(beats)
    assert [frame.flags & FLAG_WEIGHT_PACKET for frame in model.frames] == [FLAG_WEIGHT_PACKET] * 2 + [0]


def check_weight_words(model_class):
    beats = [header(PACKET_WEIGHTS, tlast=False)] + weight_data(1032)
    beats += [header(PACKET_WEIGHTS, tlast=False)] + weight_data(3, 0, tlast=False) + [header(0x02)]
    model = model_class()
    model.run(beats)
    assert model.weights[0, :32].tolist() == [0] * 32 and model.weights[0, 32:48].tolist() == [3] * 16
    assert model.weights[1, :16].tolist() == [9] * 16


def check_unknown_packets(model_class):
    close = [WestBeat(0, TUSER_DATA, True)]
    beats = [header(0x01, 2 | 2 << 8)]
    beats += [header(0x05, tlast=False), WestBeat(0, TUSER_DATA)] + frame_beats(lambda k: close if k == 0 else [])
    beats += frame_beats()
    beats += [header(0xFF, tlast=False), WestBeat(0, TUSER_DATA)] + frame_beats()
    beats += frame_beats(lambda k: close if k == 12 else []) + frame_beats()
    cut = [header(0x02)]
    beats += [header(0x80, tlast=False), WestBeat(0, TUSER_DATA)] + frame_beats(lambda k: cut if k == 10 else [])
    beats += frame_beats()
    model = model_class()
    model.run(beats)
    errors = [FLAG_CONFIG_ERROR, 0, FLAG_CONFIG_ERROR, 0, 0, FLAG_CONFIG_ERROR, 0]
    assert [frame.flags & FLAG_CONFIG_ERROR for frame in model.frames] == errors


# BROKEN VARIANTS
def corrupted(table, index):
    values = list(table)
    values[index] += 1
    return values


def rne_half_up(a, s):
    return a if s == 0 else (a + (1 << (s - 1))) >> s


def exp_exact(d):
    return round_half_away(32768 * 2.0 ** (-d / 16))


def requantize_truncating(acc, scale, shift):
    return [max(-128, min(127, (a * m) >> s)) for a, m, s in zip(acc, scale, shift)]


def softmax_without_dustbin(logits):
    return softmax_scores(logits[:64] + [-128])


def sample_swapped(coarse, x, y):
    return sample_descriptor(coarse, y, x)


def normalize_without_newton(vector):
    norm = sum(k * k for k in vector)
    if norm == 0:
        return [0] * len(vector)
    p = (norm.bit_length() - 1) // 2
    a = (norm << (34 - 2 * p) if 2 * p <= 34 else norm >> (2 * p - 34)) >> 20
    y0 = SEED_TABLE[(a >> 10) - SEED_FIRST]
    return [max(-127, min(127, rne(127 * k * y0, 15 + p))) for k in vector]


def selection_strict(scores, width, height, threshold, band):
    score_map = np.asarray(scores)
    points = []
    for y in range(max(4, 8 * band), min(8 * height - 5, 8 * band + 7) + 1):
        for x in range(4, 8 * width - 4):
            value = score_map[y, x]
            window = score_map[y - 2 : y + 3, x - 2 : x + 3]
            if value > threshold and (window >= value).sum() == 1:
                points.append((int(value), x, y))
    points.sort(key=lambda p: (-p[0], p[2], p[1]))
    return points


class ModelWithoutWeightsFlag(KpdModel):
    def _close(self, flags):
        self.weights_valid = False
        super()._close(flags)


# The scale packet fills the set that the next frame takes, as with two sets and no frame between.
class ModelScalesInPlace(KpdModel):
    def _header(self, beat):
        super()._header(beat)
        if self.packet is not None and self.packet.scale is not None and self.scales is not None:
            self.packet.scale, self.packet.shift = self.scales


# Two sets, and a packet writes in place the one that the most recently started frame does not use
class ModelTwoScaleSets(KpdModel):
    def __init__(self):
        self.sets = [(np.ones(CHANNELS, dtype=np.int64), np.zeros(CHANNELS, dtype=np.int64)) for _ in range(2)]
        self.started = 0
        super().__init__()

    def _header(self, beat):
        super()._header(beat)
        if self.packet is not None and self.packet.scale is not None:
            self.packet.scale, self.packet.shift = self.sets[1 - self.started]

    def _start_frame(self):
        super()._start_frame()
        if self.scales is not None:
            self.started = next(k for k, (scale, _) in enumerate(self.sets) if scale is self.scales[0])


class ModelWeightFlagAtHeader(KpdModel):
    def _start_frame(self):
        super()._start_frame()
        self.frame.flags &= ~FLAG_WEIGHT_PACKET


class ModelWeightBeats(KpdModel):
    def _write(self, packet, word):
        if packet.kind == PACKET_WEIGHTS:
            channel, part = divmod(packet.count, 8)
            self.weights[channel, 16 * part : 16 * part + 16] = unpack_bytes(word)
        else:
            super()._write(packet, word)


# Unknown packets counted as frame-size packets
class ModelUnknownCounted(KpdModel):
    def _header(self, beat):
        if self.packet is not None and not self.packet.known:
            self.config_error = True
        super()._header(beat)

    def _data(self, beat):
        if self.packet is not None and not self.packet.known:
            self.config_error = True
        super()._data(beat)


CHECKS = [
    (check_exp_table, EXP_TABLE, corrupted(EXP_TABLE, 5)),
    (check_seed_table, SEED_TABLE, corrupted(SEED_TABLE, 30)),
    (check_rne, rne, rne_half_up),
    (check_exp, exp2_neg, exp_exact),
    (check_requantize, requantize, requantize_truncating),
    (check_softmax, softmax_scores, softmax_without_dustbin),
    (check_sample, sample_descriptor, sample_swapped),
    (check_normalize, normalize, normalize_without_newton),
    (check_selection, band_candidates, selection_strict),
    (check_selection_random, band_candidates, selection_strict),
    (check_port, KpdModel, ModelWithoutWeightsFlag),
    (check_scale_packets, KpdModel, ModelScalesInPlace),
    (check_scale_sets_held, KpdModel, ModelTwoScaleSets),
    (check_weight_packets, KpdModel, ModelWeightFlagAtHeader),
    (check_weight_words, KpdModel, ModelWeightBeats),
    (check_unknown_packets, KpdModel, ModelUnknownCounted),
]

NAMES = [check.__name__ for check, _, _ in CHECKS]


# TESTS
@pytest.mark.parametrize("check, good, bad", CHECKS, ids=NAMES)
def test_model_passes(check, good, bad):
    check(good)


@pytest.mark.parametrize("check, good, bad", CHECKS, ids=NAMES)
def test_check_catches_fault(check, good, bad):
    with pytest.raises(AssertionError):
        check(bad)


@pytest.mark.parametrize("index", range(16))
def test_exp_table_entry_checked(index):
    with pytest.raises(AssertionError):
        check_exp_table(corrupted(EXP_TABLE, index))


@pytest.mark.parametrize("index", range(len(SEED_TABLE)))
def test_seed_table_entry_checked(index):
    with pytest.raises(AssertionError):
        check_seed_table(corrupted(SEED_TABLE, index))


def test_table_rounding_has_no_ties():
    for i in range(16):
        assert abs((32768 * 2.0 ** (-i / 16)) % 1 - 0.5) > 1e-6
    for i in range(SEED_FIRST, 64):
        assert abs((32768 / math.sqrt((i + 0.5) / 16)) % 1 - 0.5) > 1e-6

