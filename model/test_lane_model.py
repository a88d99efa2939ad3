import copy
import math
import re
import sys
from fractions import Fraction
from multiprocessing import Pool
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
from channel import DELAY, GAIN, LONG_REACH, SHORT_REACH, Channel  # noqa: E402
from lane_model import (ACC_FRACTION, EQ_MAX, EQ_MIN, INIT_ALPHA, INIT_MU_ALPHA, INIT_MU_TAP, INIT_TAPS,  # noqa: E402
                        LEVEL_SIGN, NUM_TAPS, PACKAGE, STAGE, WORD_SAMPLES, Lane, metric_less, min_of_four,
                        pack_symbols, round_saturate, targets, unpack_samples, unpack_symbols, unsigned_less,
                        word_live)


# ARITHMETIC

def test_round_half_up_and_clamp():
    cases = {0: 0, 15: 0, 16: 1, 47: 1, 48: 2, -16: 0, -17: -1, -48: -1, -49: -2,
             127 * 32 - 17: 126, 127 * 32 - 16: 127, 40960: EQ_MAX, -128 * 32 - 16: EQ_MIN,
             -128 * 32 - 17: EQ_MIN, -40960: EQ_MIN}
    for total, expected in cases.items():
        assert round_saturate(total) == expected, total


def test_modulo_compare():
    assert metric_less(511, 0)
    assert not metric_less(0, 511)
    assert metric_less(250, 260)
    assert not metric_less(7, 7)
    generator = np.random.default_rng(1)
    base = generator.integers(0, 100_000, 5000)
    spread = generator.integers(-255, 256, 5000)
    assert np.array_equal(metric_less(base % 512, (base + spread) % 512), spread > 0)


def test_minimum_of_four_tie_order():
    assert min_of_four([5, 5, 5, 5], unsigned_less) == 0
    assert min_of_four([5, 3, 3, 5], unsigned_less) == 1
    assert min_of_four([5, 4, 3, 3], unsigned_less) == 2
    assert min_of_four([9, 9, 9, 1], unsigned_less) == 3
    assert min_of_four([2, 1, 1, 2], unsigned_less) == 1
    assert min_of_four([510, 2, 511, 509], metric_less) == 3
    generator = np.random.default_rng(2)
    values = generator.integers(0, 4, (2000, 4))
    assert np.array_equal(min_of_four(values, unsigned_less), np.argmin(values, axis=1))


def test_target_range():
    table = targets(np.arange(64))
    assert np.abs(table).max() == 95
    assert table[63, 3, 3] == 95 and table[63, 0, 0] == -95
    assert np.array_equal(targets(0), np.repeat(16 * np.array([-3, -1, 1, 3])[:, None], 4, axis=1))


def test_package_fill_thresholds_match_stages():
    assert PACKAGE["FILL_WRAP_EQ"] == STAGE["D1"]
    assert PACKAGE["FILL_TAPS"] == STAGE["R2_TAP"]
    assert PACKAGE["FILL_OUTPUT"] == STAGE["DEC"]
    assert PACKAGE["FILL_ALPHA"] == STAGE["R2_ALPHA"]
    assert len(INIT_TAPS) == NUM_TAPS


# DIRECT COMPUTATION WITH FROZEN ADAPTATION

def direct_window(window, alpha):
    table = targets(alpha)

    def branch(sample, b, p):
        return min(abs(sample - int(table[b, p])), 127)

    metric = [min(branch(window[0], b, p) for p in range(4)) for b in range(4)]
    rows = [[0] * 5 for _ in range(4)]
    for step in range(2, 13):
        new_metric, new_rows = [], []
        for b in range(4):
            candidates = [(metric[p] + branch(window[step - 1], b, p)) % 512 for p in range(4)]
            winner = int(min_of_four(candidates, metric_less))
            row = list(rows[winner])
            if step == 5:
                row[0] = winner
            if 5 <= step <= 8:
                row[step - 4] = b
            new_metric.append(candidates[winner])
            new_rows.append(row)
        metric, rows = new_metric, new_rows
    return rows[int(min_of_four(metric, metric_less))]


def test_frozen_pipeline_matches_direct_computation():
    words = Channel(7, SHORT_REACH, noise=2.0).words(40)
    taps = [3, 40, -9, 2, -1, 1, 0, -2, 1, -1][:NUM_TAPS] + [0] * max(0, NUM_TAPS - 10)
    alpha = 37
    lane = Lane()
    lane.load(taps, alpha, True, 7, 6)
    outputs = [output for output in map(lane.advance, words) if output is not None]

    stream = np.concatenate([np.zeros(NUM_TAPS - 1, dtype=np.int64), words.ravel()])
    equalized = [int(round_saturate(sum(taps[k] * int(stream[n + NUM_TAPS - 1 - k]) for k in range(NUM_TAPS))))
                 for n in range(words.size)]
    padded = [0] * 4 + equalized
    for w, output in enumerate(outputs):
        codes = []
        for i in range(16):
            path = direct_window(padded[64 * w + 4 * i:64 * w + 4 * i + 12], alpha)
            codes += [[0, 1, 3, 2][(path[m + 1] + path[m]) % 4] for m in range(4)]
        assert output == pack_symbols(codes), w
    assert len(outputs) == len(words) - 21


def wrong_symbols(outputs, channel, first=1):
    decided = np.array([unpack_symbols(output) for output in outputs[first:]]).ravel()
    sent = channel.gray(WORD_SAMPLES * first - DELAY, decided.size)
    return np.flatnonzero(decided != sent) + WORD_SAMPLES * first


@pytest.mark.parametrize("noise", [0.0, 1.0])
def test_duobinary_paths_decode_across_tiles(noise):
    # On 1 + D at alpha 63 the targets t(1, 2) and t(2, 1) coincide, so neighbouring windows can choose different
    # paths of equal metric. Each tile has to decode b[4i-1] from its own path.
    channel = Channel(14, (0.0, 1.0, 1.0), noise=noise)
    lane = Lane()
    lane.load(INIT_TAPS, 63, True, INIT_MU_TAP, INIT_MU_ALPHA)
    outputs = [output for output in map(lane.advance, channel.words(2400)) if output is not None]
    wrong = wrong_symbols(outputs, channel)
    assert wrong.size == 0, f"{wrong.size} wrong, at word positions {np.unique(wrong % WORD_SAMPLES).tolist()}"


# START STATE

def run_lane(lane, words, resets=()):
    trace = []
    for w, word in enumerate(words):
        if w in resets:
            lane.lane_reset()
        trace.append((lane.advance(word), lane.snapshot()))
    return trace


def test_random_datapath_start_changes_nothing():
    words = Channel(8, SHORT_REACH, noise=1.0).words(140)
    reference = Lane()
    reference.apply(False, 4, 3)
    expected = run_lane(reference, words, resets=(70,))
    for seed in range(3):
        lane = Lane()
        lane.randomize_datapath(np.random.default_rng(seed))
        lane.lane_reset()
        lane.apply(False, 4, 3)
        first = run_lane(lane, words[:70])
        lane.randomize_datapath(np.random.default_rng(seed + 100))
        second = run_lane(lane, words[70:], resets=(0,))
        assert first + second == expected


def test_late_words_change_no_output():
    lane = Lane()
    run_lane(lane, Channel(9, SHORT_REACH).words(60))
    generator = np.random.default_rng(3)
    results = set()
    for _ in range(3):
        late = copy.deepcopy(lane)
        results.add(tuple(late.advance(generator.integers(-64, 64, WORD_SAMPLES)) for _ in range(2)))
    assert len(results) == 1


# ADAPTATION LOOPS

def test_tap_loop_latency():
    words = Channel(10, SHORT_REACH).words(60)
    lane = Lane()
    lane.apply(False, 0, 6)
    run_lane(lane, words[:30])
    perturbed = copy.deepcopy(lane)
    perturbed.c_stat[:, 1] = -4 if lane.c_stat[0, 1] > 0 else 4
    source = 30 - STAGE["C"]
    latency = None
    for advances in range(31, 61):
        lane.advance(words[advances - 1])
        perturbed.advance(words[advances - 1])
        if not np.array_equal(lane.f_eq, perturbed.f_eq):
            latency = advances - STAGE["F"] - source
            break
    assert latency == 9
    assert latency <= 11


def test_steps_round_toward_zero():
    # Each statistic from -32 to 31 at every step size, through the accumulators of a full pipeline
    lane = Lane()
    lane.fill = STAGE["R2_ALPHA"]
    lane.live[:] = True
    for mu in range(16):
        lane.apply(False, mu, mu)
        for statistic in range(-32, 32):
            step = math.trunc(Fraction(statistic << ACC_FRACTION, 1 << mu))
            lane.tap_accumulator = [0] * NUM_TAPS
            lane.alpha_accumulator = 1 << 15
            lane.r2_tap = np.full(NUM_TAPS, statistic)
            lane.r2_alpha = statistic
            lane.advance(np.full(WORD_SAMPLES, 16, dtype=np.int64))
            assert lane.tap_accumulator == [-step] * NUM_TAPS, (mu, statistic)
            assert lane.alpha_accumulator == (1 << 15) + step, (mu, statistic)


def test_slowest_steps_hold_a_matched_channel():
    # Precoded stream through 1 + 0.25D, which the reset taps and alpha 16 match exactly.
    channel = Channel(13, (0.0, 1.0, 0.25), noise=1.5)
    lane = Lane()
    lane.load(INIT_TAPS, 16, False, 15, 15)
    outputs = [output for output in map(lane.advance, channel.words(3000)) if output is not None]
    taps, alpha, _ = lane.snapshot()
    wrong = wrong_symbols(outputs, channel).size
    drift = [acc - (tap << ACC_FRACTION) for acc, tap in zip(lane.tap_accumulator, INIT_TAPS)]
    drift.append(lane.alpha_accumulator - (16 << ACC_FRACTION))
    assert (taps, alpha, wrong) == (INIT_TAPS, 16, 0)
    assert max(abs(value) for value in drift) < 1 << (ACC_FRACTION - 2), drift


# JOINT ADAPTATION FROM THE RESET SETTINGS
# Generated cases: the precoded stream through a channel into a lane from both resets with no register write, or
# with one load of alpha where given, at the reset step sizes, judged on wrong symbols in a window of output words.
# name: pulse, share of GAIN, noise in ADC codes, alpha loaded or None, judged output words [first, last), seeds
ADAPTATION_CASES = {
    # Below the reset value of alpha the outer targets sit inside the constellation; with every slicer pair in the
    # main tap's statistic, the main tap shrank to about 41 before alpha settled and the lane locked in another
    # labelling of the targets (5 of 8 seeds).
    "long_reach_0.9": (LONG_REACH, 0.9, 1.0, None, (1500, 3000), range(1, 9)),
    "long_reach_0.85": (LONG_REACH, 0.85, 1.0, None, (1500, 3000), range(1, 5)),
    # The same cause on 1 + 0.75D: the main tap fell to 44 with alpha near 32 and the lane stayed there for
    # thousands of words (seed 25: 8,255 wrong; seeds 31, 36 and 44: 1 to 3 wrong; seeds 1 to 48 were run).
    "post_0.75": ((0.0, 1.0, 0.75), 1.0, 1.0, None, (3000, 4500), [*range(1, 13), 25, 31, 36, 44]),
    # The channel that the reset taps and alpha match, and a noiseless 1 + 0.5D from alpha 32. At the step sizes
    # 7 and 6 alpha limit-cycled on the second and the taps followed it into wrong decisions (20 to 70 wrong a
    # seed); the first decided without error at those step sizes too, and guards the matched channel.
    "matched_0.25": ((0.0, 1.0, 0.25), 1.0, 1.5, None, (300, 3000), range(1, 5)),
    "matched_0.5": ((0.0, 1.0, 0.5), 1.0, 0.0, 32, (300, 3000), range(1, 5)),
}


def adaptation_wrong(name, seed):
    pulse, share, noise, alpha, (first, last), _ = ADAPTATION_CASES[name]
    channel = Channel(seed, pulse, noise=noise, gain=share * GAIN)
    lane = Lane()
    if alpha is not None:
        lane.load(INIT_TAPS, alpha, False, INIT_MU_TAP, INIT_MU_ALPHA)
    # output k carries the symbols of word k
    outputs = [output for output in map(lane.advance, channel.words(last + STAGE["DEC"])) if output is not None]
    assert len(outputs) >= last
    return int(wrong_symbols(outputs[:last], channel, first=first).size)


@pytest.mark.parametrize("name", list(ADAPTATION_CASES))
def test_reset_settings_acquire(name):
    seeds = list(ADAPTATION_CASES[name][-1])
    with Pool(4) as pool:
        wrong = pool.starmap(adaptation_wrong, [(name, seed) for seed in seeds])
    assert wrong == [0] * len(seeds), f"wrong symbols by seed {dict(zip(seeds, wrong))}"


def channel_alpha(start, words=400, noise=3.0, true_alpha=16):
    # Channel exactly 1 + alpha D with the reset taps as its ideal FFE, taps held.
    channel = Channel(11, (0.0, 1.0, true_alpha / 64), noise=noise, gain=GAIN)
    lane = Lane()
    lane.load(INIT_TAPS, start, False, 7, 6)
    held = list(lane.tap_accumulator)
    trace = []
    for word in channel.words(words):
        lane.advance(word)
        lane.tap_accumulator = list(held)
        trace.append(lane.snapshot()[1])
    return trace


def test_alpha_converges_from_every_start():
    with Pool(2) as pool:
        traces = pool.map(channel_alpha, range(64))
    for start, trace in enumerate(traces):
        settled = np.array(trace[-128:])
        assert abs(settled.mean() - 16) <= 1, start
        assert np.abs(settled - 16).max() <= 4, start


def old_plan_alpha(start, words=400, noise=3.0, true_alpha=16):
    # Statistic of the old plan without any loop delay, which only helps it.
    channel = Channel(11, (0.0, 1.0, true_alpha / 64), noise=noise, gain=GAIN)
    samples = channel.words(words).ravel()
    equalized = round_saturate(np.convolve(samples, INIT_TAPS)[:samples.size]).reshape(words, WORD_SAMPLES)
    accumulator = start << 10
    for y in equalized:
        error = y[:, None, None] - targets(accumulator >> 10)[None]
        per_previous = np.swapaxes(error, 1, 2)
        nearest = min_of_four(np.abs(per_previous), unsigned_less)
        chosen = np.take_along_axis(per_previous, nearest[..., None], axis=-1)[..., 0]
        previous = min_of_four(np.abs(chosen), unsigned_less)
        product = np.sign(chosen[np.arange(WORD_SAMPLES), previous]) * LEVEL_SIGN[previous]
        accumulator = min(max(accumulator + ((int(product.sum()) << 10) >> 6), 0), 65535)
    return accumulator >> 10


def test_old_plan_slicer_statistic_locks_away():
    finals = [old_plan_alpha(start) for start in range(0, 64, 3)]
    assert max(abs(final - 16) for final in finals) >= 8


def test_channel_decodes_after_convergence():
    channel = Channel(12, SHORT_REACH, noise=0.7)
    words = channel.words(600)
    lane = Lane()
    outputs = [output for output in map(lane.advance, words) if output is not None]
    for w in range(300, len(outputs)):
        decided = np.array(unpack_symbols(outputs[w]))
        assert np.array_equal(decided, channel.gray(WORD_SAMPLES * w - DELAY, WORD_SAMPLES)), w


# GENERATED CASES

def read_case(folder):
    script = (folder / "script.txt").read_text().split("\n")
    expect = (folder / "expect.txt").read_text().split("\n")
    assert script[-1] == "" and expect[-1] == ""
    return script[:-1], expect[:-1]


def test_generated_cases_parse(tmp_path):
    make_cases.write_cases(tmp_path)
    committed = make_cases.CASES_PATH
    patterns = {"W": r"W [0-9a-f]{112}", "G": r"G [1-9][0-9]*", "AW": r"AW [0-9a-f]{3} [0-9a-f]{8} [01]",
                "AR": r"AR [0-9a-f]{3} [0-9a-f]{8} [0-9a-f]{8} [01]", "WB": r"WB", "LR": r"LR [1-9][0-9]*",
                "FR": r"FR [1-9][0-9]*", "S": r"S [0-9a-f]{112}", "E": r"E"}
    for make in make_cases.CASES:
        name = make.__name__
        script, expect = read_case(tmp_path / name)
        assert (script, expect) == read_case(committed / name), f"{name} is not up to date"
        assert script[-1] == "E" and script.count("E") == 1
        epochs, words, pausing = [], 0, True
        for line in script:
            kind = line.split(" ")[0]
            assert re.fullmatch(patterns[kind], line), line
            if kind == "W":
                words += 1
                pausing = False
            elif kind in ("G", "WB", "S"):
                pausing = True
            elif kind == "AW" and line.startswith("AW 008"):
                assert pausing, f"{name}: command right after a word"
            elif kind in ("LR", "E"):
                epochs.append((words, 2 if kind == "LR" else 0))
                words = 0
        blocks, lines = [], []
        for line in expect:
            if line.startswith("R "):
                blocks.append((len(lines), int(line[2:])))
                lines = []
            elif line.startswith("S "):
                assert re.fullmatch(r"S [0-9a-f]{32}", line), line
            else:
                assert re.fullmatch(r"D [0-9a-f]{32}", line), line
                lines.append(line)
        assert not lines
        assert sum(line.startswith("S ") for line in script) == sum(line.startswith("S ") for line in expect), name
        assert blocks == [(max(0, n + late - 21), max(0, n - 21)) for n, late in epochs], name


def replay(folder):
    script, expect = read_case(folder)
    lane = Lane()
    epochs = [[]]
    scans = []
    registers = {}
    snapshot = pending = None
    for line in script:
        kind, *fields = line.split(" ")
        if kind == "W":
            output = lane.advance(unpack_samples(int(fields[0], 16)))
            if output is not None:
                epochs[-1].append(output)
        elif kind == "S":
            scans.append(lane.scan_edge(unpack_samples(int(fields[0], 16))))
        elif kind == "AW" and fields[2] == "0":
            registers[int(fields[0], 16)] = int(fields[1], 16)
            if fields[0] == "008":
                ctrl = registers.get(0x004, make_cases.CTRL_RESET)
                control = (ctrl & 1, ctrl >> 4 & 0xF, ctrl >> 8 & 0xF)
                command = int(fields[1], 16)
                if command == make_cases.LOAD:
                    taps = [make_cases.signed7(registers.get(0x100 + 4 * k, INIT_TAPS[k])) for k in range(NUM_TAPS)]
                    lane.load(taps, registers.get(0x010, INIT_ALPHA), *control)
                elif command == make_cases.APPLY:
                    lane.apply(*control)
                elif command == make_cases.CLEAR:
                    lane.clear()
                elif command == make_cases.SNAPSHOT:
                    pending = lane.snapshot()
        elif kind == "WB" and pending is not None:
            snapshot, pending = pending, None
        elif kind == "AR" and fields[3] == "0" and snapshot is not None:
            address, data, mask = (int(field, 16) for field in fields[:3])
            taps, alpha, count = snapshot
            values = {0x014: alpha, 0x018: count, **{0x200 + 4 * k: tap & 0xFFFF_FFFF for k, tap in enumerate(taps)}}
            if address in values:
                assert values[address] & mask == data, line
        elif kind == "FR":
            registers, snapshot = {}, None
        elif kind == "LR":
            late = copy.deepcopy(lane)
            epochs[-1] += [output for output in (late.advance([0] * WORD_SAMPLES) for _ in range(2))
                            if output is not None]
            lane.lane_reset()
            epochs.append([])
    expected = [[]]
    for line in expect:
        if line.startswith("D "):
            expected[-1].append(int(line[2:], 16))
        elif line.startswith("R "):
            expected.append([])
    assert epochs == expected[:-1]
    assert scans == [int(line[2:], 16) for line in expect if line.startswith("S ")]


@pytest.mark.parametrize("name", [make.__name__ for make in make_cases.CASES])
def test_generated_cases_replay(name):
    replay(make_cases.CASES_PATH / name)


def test_live_word_threshold():
    quiet = np.zeros(WORD_SAMPLES, dtype=np.int64)
    for value, live in [(15, False), (-16, False), (16, True), (-17, True), (63, True), (-64, True)]:
        word = quiet.copy()
        word[37] = value
        assert word_live(word) == live, value


def test_silence_then_signal_acquires():
    # Noise alone drove the taps to 0 and alpha to 63, where every slicer error is 0 and the lane stayed.
    rng = np.random.default_rng(31)
    lane = Lane()
    silence = np.clip(np.round(rng.normal(0.0, 3.0, (1000, WORD_SAMPLES))), -64, 63).astype(np.int64)
    for word in silence:
        lane.advance(word)
    assert lane.snapshot()[:2] == (INIT_TAPS, INIT_ALPHA)
    channel = Channel(32, (0.0, 1.0, 0.25), noise=1.5)
    # The first 21 outputs still belong to the silence.
    outputs = [output for output in map(lane.advance, channel.words(2000)) if output is not None][STAGE["DEC"]:]
    assert wrong_symbols(outputs, channel, first=len(outputs) - 1000).size == 0
