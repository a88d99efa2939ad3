import copy
from pathlib import Path

import numpy as np

from channel import DELAY, LONG_REACH, SHORT_REACH, Channel
from lane_model import (ALPHA_ACC_MAX, EQ_MAX, EQ_MIN, FIRST_OWN_STEP, INIT_ALPHA, INIT_MU_ALPHA, INIT_MU_TAP,
                        INIT_TAPS, LAST_OWN_STEP, METRIC_MASK, NUM_TAPS, NUM_TILES, PACKAGE, PATH_POSITIONS,
                        SAMPLE_MAX, SAMPLE_MIN, STAGE, TAP_ACC_MAX, TAP_ACC_MIN, WINDOW_STEPS, WORD_SAMPLES, Lane,
                        branch_metric, metric_less, min_of_four, pack_samples, round_saturate, targets,
                        unpack_symbols)

CASES_PATH = Path(__file__).resolve().parent.parent / "tests" / "cases"

# REGISTER MAP
ID = 0x000
CTRL = 0x004
COMMAND = 0x008
STATUS = 0x00C
INIT_ALPHA_ADDRESS = 0x010
SNAP_ALPHA = 0x014
SNAP_COUNT = 0x018
INIT_TAP = 0x100
SNAP_TAP = 0x200

LOAD, APPLY, CLEAR, SNAPSHOT = 1, 2, 4, 8
CMD_BUSY, SNAP_BUSY, LANE_RESET, SNAP_VALID = 1, 2, 4, 8
ID_VALUE = 0x4D4C_0100 | NUM_TAPS
CTRL_RESET = int(INIT_MU_ALPHA) << 8 | int(INIT_MU_TAP) << 4
CTRL_MASK = 0xFF1
ALL = 0xFFFF_FFFF

MAIN_TAP = PACKAGE["INIT_MAIN_TAP"]

LANE_RESET_CYCLES = 10
FABRIC_RESET_CYCLES = 4

# LANE_RESET in STATUS falls a few fabric cycles after the lane reset ends.
SETTLE_CYCLES = 32


def ctrl_value(freeze, mu_tap, mu_alpha):
    return mu_alpha << 8 | mu_tap << 4 | int(freeze)


def signed7(value):
    value &= 0x7F
    return value - 128 if value & 0x40 else value


def word32(value):
    return value & ALL


class Case:
    def __init__(self, name):
        self.name = name
        self.lane = Lane()
        self.script = []
        self.expect = []
        self.epoch_lines = []
        self.epoch_outputs = []
        self.epoch_words = 0
        self.total_words = 0
        self.valid_low = True
        self.settling = False
        self.scanned = set()
        self.fabric_reset_registers()

    # FABRIC REGISTER FILE
    def fabric_reset_registers(self):
        self.ctrl = CTRL_RESET
        self.init_alpha = INIT_ALPHA
        self.init_taps = [tap & 0x7F for tap in INIT_TAPS]
        self.snap_taps = [0] * NUM_TAPS
        self.snap_alpha = 0
        self.snap_count = 0
        self.snap_valid = False
        self.pending_snapshot = None
        self.cmd_busy = False
        self.snap_busy = False

    def status(self):
        return (CMD_BUSY * self.cmd_busy | SNAP_BUSY * self.snap_busy
                | LANE_RESET * self.settling | SNAP_VALID * self.snap_valid)

    def register_value(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == COMMAND:
            return 0
        if address == STATUS:
            return self.status()
        if address == INIT_ALPHA_ADDRESS:
            return self.init_alpha
        if address == SNAP_ALPHA:
            return self.snap_alpha
        if address == SNAP_COUNT:
            return self.snap_count
        if INIT_TAP <= address < INIT_TAP + 4 * NUM_TAPS:
            return word32(signed7(self.init_taps[(address - INIT_TAP) // 4]))
        if SNAP_TAP <= address < SNAP_TAP + 4 * NUM_TAPS:
            return word32(self.snap_taps[(address - SNAP_TAP) // 4])
        return None

    def write_response(self, address, data):
        assert not self.scanned, f"{self.name}: transfer before both resets after a scan stretch"
        if address & 3 or self.register_value(address) is None:
            return 1
        if address == CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == INIT_ALPHA_ADDRESS:
            self.init_alpha = data & 0x3F
        elif INIT_TAP <= address < INIT_TAP + 4 * NUM_TAPS:
            self.init_taps[(address - INIT_TAP) // 4] = data & 0x7F
        elif address == COMMAND:
            return self.command(data & 0xF)
        else:
            return 1
        return 0

    def command(self, bits):
        if bits not in (LOAD, APPLY, CLEAR, SNAPSHOT):
            return 1
        assert self.valid_low, f"{self.name}: command while adc_valid may be high"
        assert not self.settling, f"{self.name}: command while LANE_RESET may be set"
        if bits == SNAPSHOT:
            if self.snap_busy:
                return 1
            self.snap_busy = True
            self.pending_snapshot = self.lane.snapshot()
            return 0
        if self.cmd_busy:
            return 1
        self.cmd_busy = True
        freeze, mu_tap, mu_alpha = self.ctrl & 1, self.ctrl >> 4 & 0xF, self.ctrl >> 8 & 0xF
        if bits == LOAD:
            self.lane.load([signed7(tap) for tap in self.init_taps], self.init_alpha, freeze, mu_tap, mu_alpha)
        elif bits == APPLY:
            self.lane.apply(freeze, mu_tap, mu_alpha)
        else:
            self.lane.clear()
        return 0

    # SCRIPT COMMANDS
    def word(self, samples):
        assert not (self.cmd_busy or self.snap_busy), f"{self.name}: word while a command is in flight"
        assert not self.scanned, f"{self.name}: word before both resets after a scan stretch"
        samples = np.asarray(samples)
        assert samples.shape == (WORD_SAMPLES,) and samples.min() >= SAMPLE_MIN and samples.max() <= SAMPLE_MAX
        self.script.append(f"W {pack_samples(samples):0112x}")
        output = self.lane.advance(samples)
        if output is not None:
            self.epoch_outputs.append(output)
            self.epoch_lines.append(f"D {output:032x}")
        self.epoch_words += 1
        self.total_words += 1
        self.valid_low = False
        self.settle(1)
        return output

    def words(self, block):
        for samples in block:
            self.word(samples)

    def scan(self, block):
        # Each word goes to adc_data with adc_valid low, and scan_en is 1 at the next edge.
        assert not (self.cmd_busy or self.snap_busy or self.settling), f"{self.name}: scan with a command in flight"
        for samples in block:
            self.script.append(f"S {pack_samples(samples):0112x}")
            self.epoch_lines.append(f"S {self.lane.scan_edge(samples):032x}")
        self.valid_low = True
        self.scanned = {"lane", "fabric"}

    def gap(self, cycles):
        self.script.append(f"G {cycles}")
        self.valid_low = True
        self.settle(cycles)

    def settle(self, cycles):
        if self.settling:
            self.settled_cycles += cycles
            self.settling = self.settled_cycles < SETTLE_CYCLES

    def write(self, address, data, response=None):
        expected = self.write_response(address, data)
        assert response is None or response == expected, f"{self.name}: write {address:03x}"
        self.script.append(f"AW {address:03x} {word32(data):08x} {expected}")
        return expected

    def read(self, address, mask=ALL):
        assert not self.scanned, f"{self.name}: transfer before both resets after a scan stretch"
        value = self.register_value(address)
        if address & 3 or value is None:
            self.script.append(f"AR {address:03x} 00000000 00000000 1")
            return None
        if address == STATUS and self.settling:
            mask &= ~LANE_RESET
        self.script.append(f"AR {address:03x} {value & mask:08x} {mask:08x} 0")
        return value

    def wait_idle(self):
        self.script.append("WB")
        self.valid_low = True
        self.cmd_busy = False
        if self.snap_busy:
            taps, alpha, count = self.pending_snapshot
            self.snap_taps = list(taps)
            self.snap_alpha = alpha
            self.snap_count = count
            self.snap_valid = True
            self.snap_busy = False

    def issue(self, bits):
        if not self.valid_low:
            self.gap(8)
        self.write(COMMAND, bits, 0)
        self.wait_idle()

    def load(self, taps, alpha, freeze, mu_tap, mu_alpha):
        for k, tap in enumerate(taps):
            self.write(INIT_TAP + 4 * k, word32(tap), 0)
        self.write(INIT_ALPHA_ADDRESS, alpha, 0)
        self.write(CTRL, ctrl_value(freeze, mu_tap, mu_alpha), 0)
        self.issue(LOAD)

    def apply(self, freeze, mu_tap, mu_alpha):
        self.write(CTRL, ctrl_value(freeze, mu_tap, mu_alpha), 0)
        self.issue(APPLY)

    def check_snapshot(self):
        self.issue(SNAPSHOT)
        self.read(STATUS, 0xF)
        for k in range(NUM_TAPS):
            self.read(SNAP_TAP + 4 * k)
        self.read(SNAP_ALPHA)
        self.read(SNAP_COUNT)
        return self.lane.snapshot()

    def check_registers(self):
        for address in [ID, CTRL, COMMAND, INIT_ALPHA_ADDRESS, SNAP_ALPHA, SNAP_COUNT]:
            self.read(address)
        self.read(STATUS, 0xF)
        for k in range(NUM_TAPS):
            self.read(INIT_TAP + 4 * k)
            self.read(SNAP_TAP + 4 * k)

    def close_epoch(self, late_words):
        # Words taken at the first two edges after lane_rst_n falls push out two more outputs.
        extra = copy.deepcopy(self.lane)
        late = [extra.advance(np.zeros(WORD_SAMPLES, dtype=np.int64)) for _ in range(late_words)]
        assert len(self.epoch_outputs) == max(0, self.epoch_words - 21)
        self.expect += self.epoch_lines + [f"D {output:032x}" for output in late if output is not None]
        self.expect.append(f"R {len(self.epoch_outputs)}")
        self.epoch_lines = []
        self.epoch_outputs = []
        self.epoch_words = 0

    def lane_reset(self, cycles=LANE_RESET_CYCLES):
        assert not (self.cmd_busy or self.snap_busy), f"{self.name}: lane reset with a command in flight"
        self.script.append(f"LR {cycles}")
        self.close_epoch(2)
        self.lane.lane_reset()
        self.scanned.discard("lane")
        self.settling = True
        self.settled_cycles = 0

    def fabric_reset(self, cycles=FABRIC_RESET_CYCLES):
        assert not (self.cmd_busy or self.snap_busy), f"{self.name}: fabric reset with a command in flight"
        self.script.append(f"FR {cycles}")
        self.fabric_reset_registers()
        self.scanned.discard("fabric")

    def end(self, path=CASES_PATH):
        self.script.append("E")
        self.close_epoch(0)
        folder = Path(path) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "script.txt").write_text("\n".join(self.script) + "\n")
        (folder / "expect.txt").write_text("\n".join(self.expect) + "\n")


# DATA

def full_scale_words(seed, count):
    generator = np.random.default_rng(seed)
    rails = generator.choice([SAMPLE_MIN, SAMPLE_MAX], (count, WORD_SAMPLES))
    uniform = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (count, WORD_SAMPLES))
    return np.where(generator.random((count, WORD_SAMPLES)) < 0.6, rails, uniform)


def steady_words(value, count):
    return np.full((count, WORD_SAMPLES), value, dtype=np.int64)


def sweep_words(count):
    # every sample value at every position within 128 words
    return (np.arange(count)[:, None] + 37 * np.arange(WORD_SAMPLES)[None, :]) % 128 + SAMPLE_MIN


def main_tap_only(value):
    return [value if k == MAIN_TAP else 0 for k in range(NUM_TAPS)]


# TRELLIS WINDOWS

# Best path of the trellis (b[4i-1] to b[4i+3]) for windows of FFE outputs, with the candidates and the state
# entering each step. forced = (step, state, predecessors) overrides the compares of one state, and entry starts
# at that step.
def window_decisions(windows, alpha, forced=None, entry=None):
    count = len(windows)
    table = targets(np.full(count, alpha))
    if entry is None:
        first = 2
        metric = branch_metric(windows[:, 0, None, None], table).min(axis=-1)
        survivor = np.zeros((count, 4, PATH_POSITIONS), dtype=np.int64)
    else:
        first = forced[0]
        metric, survivor = entry
    candidates = {}
    entries = {}
    rows = np.arange(count)[:, None]
    for step in range(first, WINDOW_STEPS + 1):
        entries[step] = (metric, survivor)
        candidate = (metric[:, None, :] + branch_metric(windows[:, step - 1, None, None], table)) & METRIC_MASK
        candidates[step] = candidate
        winner = min_of_four(candidate, metric_less)
        if forced is not None and forced[0] == step:
            winner[:, forced[1]] = forced[2]
        metric = candidate[rows, np.arange(4)[None, :], winner]
        survivor = survivor[rows, winner]
        if step == FIRST_OWN_STEP:
            survivor[:, :, 0] = winner
        if FIRST_OWN_STEP <= step <= LAST_OWN_STEP:
            survivor[:, :, step - FIRST_OWN_STEP + 1] = np.arange(4)
    best = min_of_four(metric, metric_less)
    return survivor[np.arange(count), best], candidates, entries


def best_two(candidate):
    best = min_of_four(candidate, metric_less)
    rest = candidate.copy()
    best_value = np.take_along_axis(candidate, best[:, None], axis=1)
    np.put_along_axis(rest, best[:, None], (best_value + 255) & METRIC_MASK, axis=1)
    second = min_of_four(rest, metric_less)
    margin = (np.take_along_axis(candidate, second[:, None], axis=1) - best_value)[:, 0] & METRIC_MASK
    return best, second, margin


# Random sample windows whose decisions change when one state of one step takes its runner-up, kept for every
# step, state and pair of predecessors.
def turning_windows(generator, main, alpha, per_pair, pool=20000, margin=15):
    samples = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (pool, WINDOW_STEPS))
    windows = round_saturate(main * samples)
    decisions, candidates, entries = window_decisions(windows, alpha)
    chosen = set()
    for step in range(2, WINDOW_STEPS + 1):
        metric, survivor = entries[step]
        for state in range(4):
            best, second, difference = best_two(candidates[step][:, state])
            near = np.flatnonzero(difference <= margin)
            changed, _, _ = window_decisions(windows[near], alpha, (step, state, second[near]),
                                             (metric[near], survivor[near]))
            turning = near[(changed != decisions[near]).any(axis=1)]
            pair = np.minimum(best[turning], second[turning]) * 4 + np.maximum(best[turning], second[turning])
            for value in np.unique(pair):
                chosen.update(int(index) for index in turning[pair == value][:per_pair])
    order = sorted(chosen)
    generator.shuffle(order)
    return samples[order], decisions[order]


# CASES

def workload():
    case = Case("workload")
    channel = Channel(101, SHORT_REACH, noise=0.7)
    case.read(ID)
    case.words(channel.words(2000))
    case.gap(8)
    case.check_snapshot()
    return case


def dropout():
    case = Case("dropout")
    channel = Channel(202, LONG_REACH, noise=1.0)
    case.words(channel.words(800))
    case.gap(8)
    case.check_snapshot()
    case.words(channel.words(800))
    case.gap(8)
    case.check_snapshot()
    return case


def adapt():
    case = Case("adapt")
    channel = Channel(303, SHORT_REACH, noise=0.7)
    case.words(channel.words(120))
    case.check_snapshot()

    # freeze
    case.apply(True, INIT_MU_TAP, INIT_MU_ALPHA)
    case.words(channel.words(50))
    case.check_snapshot()

    # load while frozen, then overwrite the initial values at once
    loaded = [3, 44, -10, -2, 1, 0, 0, 0, 0, 0][:NUM_TAPS] + [0] * max(0, NUM_TAPS - 10)
    case.load(loaded, 40, True, INIT_MU_TAP, INIT_MU_ALPHA)
    case.check_snapshot()
    case.write(COMMAND, LOAD, 0)
    for k in range(NUM_TAPS):
        case.write(INIT_TAP + 4 * k, word32(-5 - k), 0)
    case.write(INIT_ALPHA_ADDRESS, 9, 0)
    case.write(CTRL, ctrl_value(False, 5, 4), 0)
    case.wait_idle()
    case.check_snapshot()
    case.words(channel.words(60))
    case.check_snapshot()

    # new step sizes
    case.apply(False, 5, 4)
    case.words(channel.words(80))
    case.check_snapshot()

    # clear the error count
    case.issue(CLEAR)
    case.check_snapshot()
    case.words(channel.words(40))
    case.check_snapshot()

    # reload the register file's values, taken by a load in a pause
    case.issue(LOAD)
    case.check_snapshot()
    case.words(channel.words(50))
    case.check_snapshot()

    # step sizes above 10, where bits of the statistic are shifted out and the steps round toward zero
    case.load(list(INIT_TAPS), 16, False, 15, 15)
    case.words(channel.words(150))
    case.check_snapshot()
    for mu_tap, mu_alpha in [(14, 11), (11, 14), (13, 12), (12, 13)]:
        case.apply(False, mu_tap, mu_alpha)
        case.words(channel.words(100))
        case.check_snapshot()

    # noise alone leaves taps and alpha, and one sample of 16 or -17 makes a word update them
    case.load(list(INIT_TAPS), 16, False, INIT_MU_TAP, INIT_MU_ALPHA)
    generator = np.random.default_rng(304)
    quiet = np.clip(np.round(generator.normal(0.0, 3.0, (160, WORD_SAMPLES))), -16, 15).astype(np.int64)
    for index, word in enumerate(quiet):
        if index % 10 == 3:
            word[generator.integers(WORD_SAMPLES)] = (16, -17)[index // 10 % 2]
        elif index % 10 == 7:
            word[generator.integers(WORD_SAMPLES)] = (15, -16)[index // 10 % 2]
    case.words(quiet)
    case.check_snapshot()

    # one live sample in each word, at every position in turn, with steps large enough that every update
    # shows in the snapshot; 22 quiet words let the last flag reach the alpha accumulator
    for first in range(0, WORD_SAMPLES, 16):
        case.load(list(INIT_TAPS), 16, False, 2, 2)
        words = np.clip(np.round(generator.normal(0.0, 3.0, (38, WORD_SAMPLES))), -16, 15).astype(np.int64)
        for index in range(16):
            words[index, first + index] = generator.choice([16, 40, -17, -40])
        case.words(words)
        case.check_snapshot()
    case.words(channel.words(60))
    case.check_snapshot()
    return case


def saturate():
    case = Case("saturate")
    generator = np.random.default_rng(404)
    peaks = {"eq_high": False, "eq_low": False, "tap_high": False, "tap_low": False,
             "alpha_high": False, "alpha_low": False}

    def run(block):
        for samples in block:
            case.word(samples)
            lane = case.lane
            peaks["eq_high"] |= bool((lane.f_eq == EQ_MAX).any())
            peaks["eq_low"] |= bool((lane.f_eq == EQ_MIN).any())
            peaks["tap_high"] |= TAP_ACC_MAX in lane.tap_accumulator
            peaks["tap_low"] |= TAP_ACC_MIN in lane.tap_accumulator
            peaks["alpha_high"] |= lane.alpha_accumulator == ALPHA_ACC_MAX
            peaks["alpha_low"] |= lane.alpha_accumulator == 0

    # FFE clamp with extreme taps, frozen
    case.load([63] * NUM_TAPS, 63, True, 0, 0)
    run(np.concatenate([steady_words(SAMPLE_MAX, 8), steady_words(SAMPLE_MIN, 8), full_scale_words(405, 30)]))
    case.check_snapshot()
    case.load([-64] * NUM_TAPS, 0, True, 0, 0)
    run(np.concatenate([steady_words(SAMPLE_MIN, 8), steady_words(SAMPLE_MAX, 8), full_scale_words(406, 30)]))
    case.check_snapshot()

    # accumulators at their limits with unit steps
    case.apply(False, 0, 0)
    for _ in range(3):
        run(full_scale_words(int(generator.integers(1 << 30)), 50))
        case.check_snapshot()
    case.load(list(INIT_TAPS), 63, False, 0, 0)
    channel = Channel(407, LONG_REACH, noise=1.0)
    run(channel.words(100))
    case.check_snapshot()
    missing = [name for name, seen in peaks.items() if not seen]
    assert not missing, f"saturate: never reached {missing}"
    return case


def ahb():
    case = Case("ahb")
    case.check_registers()

    # write and read back
    for data in [ALL, 0x0000_0A51, 0xFFFF_F000, ctrl_value(False, 3, 9)]:
        case.write(CTRL, data, 0)
        case.read(CTRL)
    for data in [ALL, 0x0000_0015, 0xFFFF_FFC0]:
        case.write(INIT_ALPHA_ADDRESS, data, 0)
        case.read(INIT_ALPHA_ADDRESS)
    for k in range(NUM_TAPS):
        case.write(INIT_TAP + 4 * k, [0x40, 0x3F, 0xFFFF_FF85, 0x7F, 0x01][k % 5] ^ (k << 8), 0)
    for k in range(NUM_TAPS):
        case.read(INIT_TAP + 4 * k)

    # misaligned and unmapped
    for address in [0x001, 0x002, 0x003, 0x006, 0x105, 0x20E]:
        case.write(address, 0x1234_5678, 1)
        case.read(address)
    for address in [0x01C, 0x020, 0x0FC, INIT_TAP + 4 * NUM_TAPS, 0x1FC, SNAP_TAP + 4 * NUM_TAPS, 0x2FC,
                    0x300, 0x800, 0xFFC]:
        case.write(address, 0x1234_5678, 1)
        case.read(address)

    # read-only registers keep their values
    for address in [ID, STATUS, SNAP_ALPHA, SNAP_COUNT, SNAP_TAP, SNAP_TAP + 4 * (NUM_TAPS - 1)]:
        case.write(address, ALL, 1)
        case.read(address)

    # COMMAND needs exactly one bit
    for data in [0x0, 0x3, 0x5, 0x9, 0xC, 0xF]:
        case.write(COMMAND, data, 1)
    case.read(COMMAND)
    case.read(STATUS, 0xF)

    # commands while busy
    case.write(CTRL, ctrl_value(True, 6, 7), 0)
    case.write(INIT_ALPHA_ADDRESS, 33, 0)
    case.write(COMMAND, LOAD, 0)
    case.write(COMMAND, LOAD, 1)
    for k in range(NUM_TAPS):
        case.write(INIT_TAP + 4 * k, 7, 0)
    case.wait_idle()
    case.write(COMMAND, APPLY, 0)
    case.write(COMMAND, APPLY, 1)
    case.wait_idle()
    case.write(COMMAND, CLEAR, 0)
    case.write(COMMAND, CLEAR, 1)
    case.wait_idle()
    case.write(COMMAND, SNAPSHOT, 0)
    case.write(COMMAND, SNAPSHOT, 1)
    case.wait_idle()
    for address in [STATUS, SNAP_ALPHA, SNAP_COUNT] + [SNAP_TAP + 4 * k for k in range(NUM_TAPS)]:
        case.read(address)

    # a snapshot may run beside a load that changes nothing
    for k, tap in enumerate(case.lane.snapshot()[0]):
        case.write(INIT_TAP + 4 * k, word32(tap), 0)
    case.write(INIT_ALPHA_ADDRESS, case.lane.snapshot()[1], 0)
    case.write(COMMAND, LOAD, 0)
    case.write(COMMAND, SNAPSHOT, 0)
    case.wait_idle()
    case.check_snapshot()

    # traffic with the loaded values
    case.apply(False, 6, 7)
    case.words(Channel(505, SHORT_REACH, noise=0.7).words(64))
    case.check_snapshot()
    return case


def lane_reset():
    case = Case("lane_reset")
    channel = Channel(606, SHORT_REACH, noise=0.7)

    # at start-up
    case.lane_reset()
    case.words(channel.words(60))
    case.apply(False, 4, 5)
    case.words(channel.words(60))
    case.check_snapshot()

    # in mid-traffic
    case.words(channel.words(40))
    case.lane_reset()
    case.words(channel.words(100))
    case.check_snapshot()

    # with adc_valid held low
    case.load([2, 40, -8, 0, 1, 0, 0, 0, 0, 0][:NUM_TAPS] + [0] * max(0, NUM_TAPS - 10), 30, False, 5, 5)
    case.words(channel.words(50))
    case.gap(8)
    case.lane_reset()
    case.gap(SETTLE_CYCLES)
    case.check_snapshot()
    case.words(channel.words(60))
    case.check_snapshot()

    # again in mid-traffic, shortly after the pipeline has filled
    case.words(channel.words(30))
    case.lane_reset()
    case.words(channel.words(60))
    case.check_snapshot()
    return case


def fabric_reset():
    case = Case("fabric_reset")
    channel = Channel(707, SHORT_REACH, noise=0.7)
    case.load([1, 46, -6, 0, 0, 0, 0, 0, 0, 0][:NUM_TAPS] + [0] * max(0, NUM_TAPS - 10), 20, False, 6, 7)
    case.words(channel.words(100))
    case.check_snapshot()

    # in mid-traffic, with an access in the first cycle after it
    case.words(channel.words(60))
    case.fabric_reset()
    case.read(CTRL)
    case.words(channel.words(60))
    case.gap(8)
    case.check_registers()
    case.check_snapshot()

    # again, with a write first
    case.words(channel.words(30))
    case.fabric_reset()
    case.write(INIT_ALPHA_ADDRESS, 42, 0)
    case.read(INIT_ALPHA_ADDRESS)
    case.words(channel.words(30))
    case.check_snapshot()

    # a load after the reset takes the reset values of the register file
    case.write(INIT_ALPHA_ADDRESS, INIT_ALPHA, 0)
    case.issue(LOAD)
    case.check_snapshot()
    case.words(channel.words(60))
    case.check_snapshot()
    return case


def both_reset():
    case = Case("both_reset")
    channel = Channel(808, SHORT_REACH, noise=0.7)
    case.load([2, 42, -9, 0, 0, 0, 0, 0, 0, 0][:NUM_TAPS] + [0] * max(0, NUM_TAPS - 10), 36, False, 5, 5)
    case.words(channel.words(100))
    case.check_snapshot()

    case.words(channel.words(30))
    case.lane_reset()
    case.fabric_reset()
    case.gap(SETTLE_CYCLES)
    case.check_registers()
    case.check_snapshot()
    case.words(channel.words(170))
    case.check_snapshot()
    return case


def random_samples():
    case = Case("random_samples")
    generator = np.random.default_rng(808)

    # random frozen taps, with sample ranges that keep most outputs off the clamp
    for tap_range, sample_range in [(64, 12), (64, 24), (24, 64), (12, 64), (40, 40), (64, 64)]:
        taps = [int(tap) for tap in generator.integers(-tap_range, tap_range, NUM_TAPS)]
        case.load(taps, int(generator.integers(0, 64)), True, 7, 6)
        case.words(generator.integers(-sample_range, sample_range, (150, WORD_SAMPLES)))
        case.check_snapshot()

    # small adapting taps, so that y sweeps every slicer interval and the trellis sees near ties
    for _ in range(3):
        taps = [int(tap) for tap in generator.integers(-12, 13, NUM_TAPS)]
        taps[1] = int(generator.integers(20, 40))
        case.load(taps, int(generator.integers(0, 64)), False, 2, 2)
        case.words(generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (200, WORD_SAMPLES)))
        case.check_snapshot()
    return case


def ties():
    case = Case("ties")
    generator = np.random.default_rng(909)

    # slicer: every equalized value at every position, frozen, for targets across the range of alpha
    for main, alpha in [(32, 0), (32, 16), (32, 31), (32, 47), (32, 63), (63, 0), (63, 63)]:
        case.load(main_tap_only(main), alpha, True, INIT_MU_TAP, INIT_MU_ALPHA)
        case.words(sweep_words(152))
        case.check_snapshot()

    # trellis: windows whose decisions turn on one compare, each in every tile but the two at the ends
    for main, alpha in [(63, 63), (63, 40), (32, 63)]:
        windows, decisions = turning_windows(generator, main, alpha, 2)
        stream = [generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, WORD_SAMPLES)]
        placed = []
        for window, expected in zip(windows, decisions):
            for phase in range(3):
                word = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, WORD_SAMPLES)
                for tile in range(1 + phase, NUM_TILES - 1, 3):
                    word[4 * tile - 4:4 * tile + 8] = window
                    placed.append((len(stream), tile, expected))
                stream.append(word)
        stream.append(generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, 24 * WORD_SAMPLES))

        # Each sample moves ahead of its output by the main tap's delay.
        samples = np.concatenate(stream)
        samples = np.append(samples[MAIN_TAP:], [0] * MAIN_TAP).reshape(-1, WORD_SAMPLES)
        case.load(main_tap_only(main), alpha, True, INIT_MU_TAP, INIT_MU_ALPHA)
        decided = []
        for word in samples:
            case.word(word)
            decided.append(case.lane.sel_symbol.copy())
        for index, tile, expected in placed:
            assert np.array_equal(decided[index + STAGE["SEL"] - 1][tile], expected), "ties: window misplaced"
        case.check_snapshot()
    return case


def tile_boundary():
    case = Case("tile_boundary")
    channel = Channel(1212, (0.0, 1.0, 1.0), noise=0.0)
    generator = np.random.default_rng(1213)

    # At alpha 63 the targets t(1, 2) and t(2, 1) coincide, so neighbouring windows can take different paths
    # of equal metric. adc_valid is low in about 5 % of cycles.
    case.load(list(INIT_TAPS), 63, True, INIT_MU_TAP, INIT_MU_ALPHA)
    outputs = []
    for samples in channel.words(300):
        if generator.random() < 0.05:
            case.gap(1)
        output = case.word(samples)
        if output is not None:
            outputs.append(output)
    decided = np.array([unpack_symbols(output) for output in outputs[1:]]).ravel()
    assert (decided == channel.gray(WORD_SAMPLES - DELAY, decided.size)).all(), "tile_boundary: wrong symbol"
    case.gap(8)
    case.check_snapshot()
    return case


def scan_gates():
    case = Case("scan_gates")
    channel = Channel(1111, SHORT_REACH, noise=0.7)

    # Stretches of scan_en with the pipeline full, each followed by both resets. The same stimulus with
    # scan_en at 0 would leave dec_data held.
    for length in [30, 1, 2]:
        case.words(channel.words(40))
        held = case.lane.out_q
        case.scan(channel.words(length))
        shown = [int(line[2:], 16) for line in case.epoch_lines[-length:]]
        assert any(value != held for value in shown), "scan_gates: dec_data held over a stretch"
        if length > STAGE["DEC"]:
            fields = np.array([[value >> (8 * tile) & 0xFF for tile in range(NUM_TILES)] for value in shown])
            assert (fields != fields[0]).any(axis=0).all(), "scan_gates: a tile's output held over the stretch"

        # both resets, since the register file and fill now hold no state that words and writes explain
        case.gap(4)
        case.lane_reset()
        case.fabric_reset()
        case.gap(SETTLE_CYCLES)
        case.check_registers()
        case.check_snapshot()

    case.words(channel.words(40))
    case.gap(8)
    case.check_snapshot()
    return case


CASES = [workload, dropout, adapt, saturate, ahb, lane_reset, fabric_reset, both_reset, random_samples, ties,
         scan_gates, tile_boundary]

README = """\
Test cases
==========

Every folder here holds one testbench run, ``script.txt`` with the stimulus
and ``expect.txt`` with the expected output words. The folders are written
by ``model/make_cases.py`` from the reference model and its channel model,
with fixed seeds. They are regenerated with

.. code-block:: sh

   python3 model/make_cases.py

and are never edited by hand. The format and the checks are described in
the verification plan.

{table}
"""


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


PURPOSE = {
    "workload": "sustained traffic, adaptation from the reset values, snapshot at the end",
    "dropout": "long-reach channel, the bench adds random valid drop-outs, two snapshots",
    "adapt": "FREEZE and APPLY, LOAD in a pause, writes right after LOAD, new step sizes, CLEAR, step sizes 11 to 15, words without signal",
    "saturate": "FFE clamp at both rails, tap and alpha accumulators at their limits with unit steps",
    "ahb": "reset values, read back, misaligned, unmapped and read-only accesses, bad and refused commands",
    "lane_reset": "lane resets at start-up, in mid-traffic and with valid held low, each followed by traffic",
    "fabric_reset": "fabric resets in mid-traffic with an access right after, lane unaffected",
    "both_reset": "both resets together after adaptation, then traffic from the reset values",
    "random_samples": "uniform random samples with random frozen taps and with small adapting taps, for every slicer and compare outcome",
    "ties": "every FFE output value at every position with frozen targets, trellis windows that turn on one compare",
    "scan_gates": "scan_en stretches in traffic, where every clock gate loads and dec_data moves without dec_valid, then both resets",
    "tile_boundary": "precoded stream through 1+D without noise at alpha 63 and frozen, where the windows of neighbouring tiles take different paths",
}


def write_cases(path=CASES_PATH):
    path = Path(path)
    path.mkdir(parents=True, exist_ok=True)
    cases = []
    for make in CASES:
        case = make()
        case.end(path)
        cases.append(case)
    rows = [("case", "words", "exercises")] + [(case.name, str(case.total_words), PURPOSE[case.name]) for case in cases]
    (path / "README.rst").write_text(README.format(table=table(rows)))
    return cases


def main():
    for case in write_cases():
        print(f"{case.name}: {case.total_words} words, {len(case.script)} script lines")


if __name__ == "__main__":
    main()
