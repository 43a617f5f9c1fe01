import random
import struct

import pytest

import hge_dual_model as dual
import hge_model as model
from hge_model import COMMAND_CLEAR, COMMAND_FLUSH, FORMAT_FP32, FORMAT_INT32, OP_ADD, OP_COUNT, OP_NONE

ONE = 0x3F800000
TWO = 0x40000000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def epoch_result(beats, fmt, lanes=8):
    histogram = model.Histogram(lanes)
    histogram.clear(fmt)
    for beat in beats:
        histogram.apply_beat(*beat)
    return histogram.flush(fmt)


def count_beat(bin_index, lanes=8):
    return [bin_index] * lanes, [0] * lanes, [OP_COUNT] * lanes


def single_lane_beat(lane, bin_index, lanes=8):
    bins = [bin_index if k == lane else 100 + k for k in range(lanes)]
    ops = [OP_COUNT if k == lane else OP_NONE for k in range(lanes)]
    return bins, [0] * lanes, ops


def random_beat(rng, lanes, fmt):
    bins = [rng.randrange(6) for _ in range(lanes)]
    if fmt == FORMAT_FP32:
        weights = [bits(float(rng.randint(-40, 40))) >> 16 for _ in range(lanes)]
    else:
        weights = [rng.getrandbits(16) for _ in range(lanes)]
    ops = [rng.randrange(4) for _ in range(lanes)]
    return bins, weights, ops


def feed(engine, beats):
    for beat in beats:
        engine.accept(*beat)


# FORMAT CHANGE AT THE EPOCH EDGE

@pytest.mark.parametrize("old_fmt, new_fmt", [(FORMAT_INT32, FORMAT_FP32), (FORMAT_FP32, FORMAT_INT32)])
def test_format_change_across_the_edge(old_fmt, new_fmt):
    rng = random.Random(40 + old_fmt)
    engine = dual.DualModel()
    if old_fmt != FORMAT_INT32:
        engine.command(COMMAND_CLEAR, old_fmt, 0)
    before = [count_beat(5)] * 3 + [random_beat(rng, 8, old_fmt) for _ in range(40)]
    after = [count_beat(5)] * 2 + [random_beat(rng, 8, new_fmt) for _ in range(40)]

    # beats after E are accepted before the flush is reported
    feed(engine, before + after)
    first = engine.command(COMMAND_FLUSH, new_fmt, len(before))
    assert engine.fmt == new_fmt and engine.open_beats == len(after)
    second = engine.command(COMMAND_FLUSH, old_fmt, len(after))

    assert first == epoch_result(before, old_fmt)
    assert second == epoch_result(after, new_fmt)
    assert first != epoch_result(before, new_fmt)
    assert second != epoch_result(after, old_fmt)


def test_counts_on_one_bin_in_both_formats():
    engine = dual.DualModel()
    feed(engine, [count_beat(5)] * 5)
    assert engine.command(COMMAND_FLUSH, FORMAT_FP32, 3)[5] == 24
    feed(engine, [count_beat(5)] * 4)
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 6)[5] == bits(48.0)
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 0)[5] == 0


def test_int32_copies_merge_as_int32_before_fp32():
    histogram = model.Histogram(8)
    histogram.apply_beat(*single_lane_beat(0, 5))
    histogram.apply_beat(*single_lane_beat(1, 5))
    assert [copy[5] for copy in histogram.copies] == [1, 1] + [0] * 6

    engine = dual.DualModel()
    feed(engine, [single_lane_beat(0, 5), single_lane_beat(1, 5)])
    feed(engine, [single_lane_beat(0, 5), single_lane_beat(1, 5)])
    result = engine.command(COMMAND_FLUSH, FORMAT_FP32, 2)
    assert result[5] == 2

    # two INT32 ones are subnormal as FP32 words and merge to +0
    assert model.merge([1, 1] + [0] * 6, FORMAT_FP32) == 0

    # the same bin after E counts in FP32
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 2)[5] == TWO


def test_fp32_copies_merge_as_fp32_before_int32():
    engine = dual.DualModel()
    engine.command(COMMAND_CLEAR, FORMAT_FP32, 0)
    feed(engine, [single_lane_beat(0, 5), single_lane_beat(1, 5)])
    feed(engine, [single_lane_beat(0, 5), single_lane_beat(1, 5)])
    result = engine.command(COMMAND_FLUSH, FORMAT_INT32, 2)
    assert result[5] == TWO

    # two FP32 ones added as INT32 words
    assert model.merge([ONE, ONE] + [0] * 6, FORMAT_INT32) == 0x7F000000

    assert engine.command(COMMAND_FLUSH, FORMAT_FP32, 2)[5] == 2


# SPLIT AT EPOCH_BEATS

@pytest.mark.parametrize("new_fmt", [FORMAT_INT32, FORMAT_FP32])
@pytest.mark.parametrize("epoch_beats", [0, 1, 7, 11, 12])
def test_every_beat_lands_in_exactly_one_epoch(epoch_beats, new_fmt):
    # beat k adds 2^k on every lane, so a sum names the beats it holds
    beats = [([9] * 8, [1 << k] * 8, [OP_ADD] * 8) for k in range(12)]
    engine = dual.DualModel()
    feed(engine, beats)
    ending = engine.command(COMMAND_FLUSH, new_fmt, epoch_beats)
    assert ending[9] == 8 * ((1 << epoch_beats) - 1)
    assert sum(ending) == ending[9]

    following = engine.command(COMMAND_FLUSH, FORMAT_INT32, 12 - epoch_beats)
    assert following == epoch_result(beats[epoch_beats:], new_fmt)
    if new_fmt == FORMAT_INT32:
        assert following[9] == 8 * ((1 << 12) - (1 << epoch_beats))
    assert engine.open_beats == 0


@pytest.mark.parametrize("epoch_beats", [0, 1, 300, 599, 600])
def test_full_beats_on_one_bin_split_at_the_count(epoch_beats):
    engine = dual.DualModel()
    feed(engine, [count_beat(9)] * 600)
    assert engine.command(COMMAND_FLUSH, FORMAT_FP32, epoch_beats)[9] == 8 * epoch_beats
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 600 - epoch_beats)[9] == bits(8.0 * (600 - epoch_beats))


def test_idle_beats_count():
    idle = ([0] * 8, [0] * 8, [OP_NONE] * 8)
    engine = dual.DualModel()
    feed(engine, [idle, idle, count_beat(3), count_beat(3)])
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 3)[3] == 8
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 1)[3] == 8


def test_count_beyond_the_stream_is_refused():
    engine = dual.DualModel()
    feed(engine, [count_beat(3)] * 2)
    with pytest.raises(ValueError):
        engine.command(COMMAND_FLUSH, FORMAT_INT32, 3)
    with pytest.raises(ValueError):
        engine.command(0, FORMAT_INT32, 1)
    assert engine.open_beats == 2 and engine.active_set == 0


# CLEAR, SETS AND BANKS

def test_clear_discards_its_epoch():
    engine = dual.DualModel()
    feed(engine, [count_beat(4)] * 3 + [count_beat(4)] * 2)
    assert engine.command(COMMAND_CLEAR, FORMAT_FP32, 3) is None
    assert engine.results == []
    feed(engine, [count_beat(4)])
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 3)[4] == bits(24.0)
    assert engine.take().bank == 0
    assert engine.take() is None


def test_sets_and_formats_alternate_by_epoch():
    rng = random.Random(50)
    steps = [
        (COMMAND_FLUSH, FORMAT_FP32, 1, (FORMAT_INT32, FORMAT_FP32)),
        (COMMAND_CLEAR, FORMAT_INT32, 0, (FORMAT_INT32, FORMAT_FP32)),
        (COMMAND_FLUSH, FORMAT_FP32, 1, (FORMAT_INT32, FORMAT_FP32)),
        (COMMAND_FLUSH, FORMAT_FP32, 0, (FORMAT_FP32, FORMAT_FP32)),
        (COMMAND_CLEAR, FORMAT_INT32, 1, (FORMAT_FP32, FORMAT_INT32)),
        (COMMAND_FLUSH, FORMAT_FP32, 0, (FORMAT_FP32, FORMAT_INT32)),
    ]
    engine = dual.DualModel()
    assert (engine.active_set, engine.fmt) == (0, FORMAT_INT32)
    fmt = FORMAT_INT32
    expected = []
    for op, next_fmt, active_set, formats in steps:
        beats = [random_beat(rng, 8, fmt) for _ in range(20)]
        feed(engine, beats)
        words = engine.command(op, next_fmt, len(beats))
        if op == COMMAND_FLUSH:
            assert words == epoch_result(beats, fmt)
            expected.append((fmt, len(beats), words))
        assert (engine.active_set, engine.fmt, engine.formats) == (active_set, next_fmt, formats)
        fmt = next_fmt

    results = engine.results[:]
    assert [result.bank for result in results] == [0, 1, 0, 1]
    assert [(result.fmt, result.beats, result.words) for result in results] == expected
    assert [engine.take() for _ in results] == results
    assert engine.take() is None


def test_core_reset_restores_set_zero_and_int32():
    engine = dual.DualModel()
    feed(engine, [count_beat(2)] * 2)
    engine.command(COMMAND_FLUSH, FORMAT_FP32, 2)
    feed(engine, [count_beat(2)] * 3)
    assert (engine.active_set, engine.fmt, engine.results[0].bank) == (1, FORMAT_FP32, 0)

    engine.core_reset()
    assert (engine.active_set, engine.fmt, engine.formats) == (0, FORMAT_INT32, (FORMAT_INT32, FORMAT_INT32))
    assert engine.open_beats == 0 and engine.take() is None
    feed(engine, [count_beat(2)])
    assert engine.command(COMMAND_FLUSH, FORMAT_INT32, 1)[2] == 8
    assert engine.take().bank == 0


# RANDOM STREAMS

@pytest.mark.parametrize("lanes", [6, 8, 10])
def test_random_commands_match_epochs_alone(lanes):
    rng = random.Random(60 + lanes)
    engine = dual.DualModel(lanes)
    fmt = FORMAT_INT32
    open_epoch = []
    bank = 0
    for _ in range(12):
        beats = [random_beat(rng, lanes, fmt) for _ in range(rng.randrange(30))]
        feed(engine, beats)
        open_epoch += beats
        epoch_beats = rng.randrange(len(open_epoch) + 1)
        op = rng.choice([COMMAND_FLUSH, COMMAND_FLUSH, COMMAND_CLEAR])
        next_fmt = rng.choice([FORMAT_INT32, FORMAT_FP32])
        words = engine.command(op, next_fmt, epoch_beats)
        if op == COMMAND_FLUSH:
            assert words == epoch_result(open_epoch[:epoch_beats], fmt, lanes)
            assert engine.take() == (bank, fmt, epoch_beats, words)
            bank ^= 1
        else:
            assert words is None
        open_epoch = open_epoch[epoch_beats:]
        fmt = next_fmt
