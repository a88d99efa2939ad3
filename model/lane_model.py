import re
from pathlib import Path

import numpy as np

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "mlse_pkg.sv"


# PACKAGE

def _literal(match):
    width, signed, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base.lower()])
    if signed and value >= 1 << (int(width) - 1):
        value -= 1 << int(width)
    return str(value)


def read_package(path=PACKAGE_PATH):
    declaration = re.compile(r"localparam\s+(?:int|logic)\b[^=;]*?(\w+)\s*=\s*([^;]+);")
    literal = re.compile(r"(\d+)'(s?)([bdhBDH])([0-9a-fA-F_]+)")
    values = {}
    for name, expression in declaration.findall(Path(path).read_text()):
        expression = literal.sub(_literal, expression)
        values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    return values


PACKAGE = read_package()

NUM_TAPS = PACKAGE["NUM_TAPS"]
NUM_TILES = PACKAGE["NUM_TILES"]
WORD_SAMPLES = PACKAGE["WORD_SAMPLES"]
TILE_POSITIONS = PACKAGE["TILE_POSITIONS"]
WINDOW = PACKAGE["WINDOW"]
ACC_FRACTION = PACKAGE["ACC_FRACTION"]
INIT_TAPS = tuple(PACKAGE["INIT_MAIN_VALUE"] if k == PACKAGE["INIT_MAIN_TAP"] else 0
                  for k in range(NUM_TAPS))
INIT_MAIN_TAP = PACKAGE["INIT_MAIN_TAP"]
INIT_ALPHA = PACKAGE["INIT_ALPHA"]
INIT_MU_TAP = PACKAGE["INIT_MU_TAP"]
INIT_MU_ALPHA = PACKAGE["INIT_MU_ALPHA"]

# LIMITS
SAMPLE_MIN = -(1 << (PACKAGE["SAMPLE_BITS"] - 1))
SAMPLE_MAX = (1 << (PACKAGE["SAMPLE_BITS"] - 1)) - 1
EQ_MIN = -(1 << (PACKAGE["EQ_BITS"] - 1))
EQ_MAX = (1 << (PACKAGE["EQ_BITS"] - 1)) - 1
BRANCH_MAX = (1 << PACKAGE["BM_BITS"]) - 1
METRIC_MASK = (1 << PACKAGE["PM_BITS"]) - 1
METRIC_SIGN = 1 << (PACKAGE["PM_BITS"] - 1)
TAP_ACC_MIN = -(1 << (PACKAGE["TAP_ACC_BITS"] - 1))
TAP_ACC_MAX = (1 << (PACKAGE["TAP_ACC_BITS"] - 1)) - 1
ALPHA_ACC_MAX = (1 << PACKAGE["ALPHA_ACC_BITS"]) - 1
COUNT_MAX = (1 << PACKAGE["COUNT_BITS"]) - 1
FILL_MAX = (1 << PACKAGE["FILL_BITS"]) - 1

WINDOW_STEPS = 12
FIRST_OWN_STEP = 5
LAST_OWN_STEP = 8
PATH_POSITIONS = TILE_POSITIONS + 1  # b[4i-1] to b[4i+3]
GROUPS = 4

# Position of each register in valid-word time: word w sits there after advance w + stage.
STAGE = {"X": 1, "T": 1, "TL": 2, "P1": 2, "P2": 3, "F": 4, "D1": 5, "S1": 5, "C": 6,
         "W": 6, **{f"A{j}": 6 + j for j in range(1, 13)}, "SEL": 19, "SEL2": 20,
         "DEC": 21, "R1_TAP": 7, "R2_TAP": 8, "R1_ALPHA": 21, "R2_ALPHA": 22}

GRAY = np.array([0, 1, 3, 2])
LEVEL_SIGN = np.array([-1, -1, 1, 1])


# ARITHMETIC

def level(symbol):
    return 2 * symbol - 3


def round_saturate(total):
    return np.clip((np.asarray(total) + 16) >> 5, EQ_MIN, EQ_MAX)


def targets(alpha):
    alpha = np.asarray(alpha)[..., None, None]
    symbol = np.arange(4)
    return 16 * level(symbol)[:, None] + ((alpha * level(symbol)[None, :] + 2) >> 2)


def metric_less(u, v):
    return ((np.asarray(u) - np.asarray(v)) & METRIC_SIGN) != 0


def unsigned_less(u, v):
    return np.asarray(u) < np.asarray(v)


def min_of_four(values, less):
    values = np.asarray(values)
    v0, v1, v2, v3 = values[..., 0], values[..., 1], values[..., 2], values[..., 3]
    low_pick = less(v1, v0)
    low = np.where(low_pick, 1, 0)
    low_value = np.where(low_pick, v1, v0)
    high_pick = less(v3, v2)
    high = np.where(high_pick, 3, 2)
    high_value = np.where(high_pick, v3, v2)
    return np.where(less(high_value, low_value), high, low)


def lms_step(statistic, mu):
    # Rounded toward zero, so that a statistic averaging zero leaves the accumulator in place.
    value = int(statistic) << ACC_FRACTION
    return value >> mu if value >= 0 else -(-value >> mu)


def word_live(word):
    # A sample outside -16 to 15 has its bits 6:4 not all equal.
    word = np.asarray(word)
    return bool(((word >= 16) | (word <= -17)).any())


def branch_metric(sample, target):
    return np.minimum(np.abs(sample - target), BRANCH_MAX)


def pack_samples(samples):
    value = 0
    for k, sample in enumerate(samples):
        value |= (int(sample) & 0x7F) << (7 * k)
    return value


def unpack_samples(value):
    samples = [(value >> (7 * k)) & 0x7F for k in range(WORD_SAMPLES)]
    return [sample - 128 if sample & 0x40 else sample for sample in samples]


def pack_symbols(codes):
    codes = np.asarray(codes, dtype=np.int64).reshape(-1, 4)
    packed = codes[:, 0] | codes[:, 1] << 2 | codes[:, 2] << 4 | codes[:, 3] << 6
    return int.from_bytes(packed.astype(np.uint8).tobytes(), "little")


def unpack_symbols(value):
    return [(value >> (2 * k)) & 3 for k in range(WORD_SAMPLES)]


# FFE window index of x[4i+m-k], with x[4i-NUM_TAPS+1] at index 0
FFE_INDEX = np.arange(TILE_POSITIONS)[:, None] - np.arange(NUM_TAPS)[None, :] + NUM_TAPS - 1


class Lane:
    def __init__(self):
        self.clear_datapath()
        self.lane_reset()

    # DATAPATH REGISTERS
    def clear_datapath(self):
        self.fill_datapath(lambda low, high, shape: np.zeros(shape, dtype=np.int64))

    def randomize_datapath(self, generator):
        self.fill_datapath(lambda low, high, shape: generator.integers(low, high + 1, shape))

    def fill_datapath(self, make):
        tiles, positions, taps = NUM_TILES, TILE_POSITIONS, NUM_TAPS
        stages = WINDOW_STEPS
        self.adc = make(SAMPLE_MIN, SAMPLE_MAX, WORD_SAMPLES)
        self.x = make(SAMPLE_MIN, SAMPLE_MAX, (tiles, WINDOW))
        self.t_taps = make(-64, 63, (tiles, taps))
        self.t_alpha = make(0, 63, tiles)
        self.tl = make(-95, 95, (tiles, 4, 4))
        self.p1_sum = make(-65536, 65535, (tiles, positions))
        self.p1_sign = make(-1, 1, (tiles, WINDOW))
        self.p2_sum = make(-65536, 65535, (tiles, positions))
        self.p2_sign = make(-1, 1, (tiles, WINDOW))
        self.f_eq = make(EQ_MIN, EQ_MAX, (tiles, positions))
        self.f_sign = make(-1, 1, (tiles, WINDOW))
        self.d1_eq = make(EQ_MIN, EQ_MAX, (tiles, positions))
        self.s1_symbol = make(0, 3, (tiles, positions, 4))
        self.s1_error = make(-256, 255, (tiles, positions, 4))
        self.s1_sign = make(-1, 1, (tiles, WINDOW))
        self.c_symbol = make(0, 3, (tiles, positions))
        self.c_stat = make(-8, 7, (tiles, taps))
        self.w = make(EQ_MIN, EQ_MAX, (tiles, 12))
        self.a_metric = make(0, METRIC_MASK, (stages, tiles, 4))
        self.a_branch = make(0, BRANCH_MAX, (stages, tiles, 4, 4))
        self.a_branch_sign = make(-1, 1, (stages, tiles, 4, 4))
        self.a_survivor = make(0, 3, (stages, tiles, 4, PATH_POSITIONS))
        self.a_product = make(-1, 1, (stages, tiles, 4, positions))
        self.a_window = make(EQ_MIN, EQ_MAX, (stages, tiles, 12))
        self.a_slicer = make(0, 3, (stages, tiles, positions))
        self.sel_symbol = make(0, 3, (tiles, PATH_POSITIONS))
        self.sel_product = make(-1, 1, (tiles, positions))
        self.sel_slicer = make(0, 3, (tiles, positions))
        self.sel2_symbol = make(0, 3, (tiles, PATH_POSITIONS))
        self.stat_alpha = make(-8, 7, tiles)
        self.stat_err = make(0, 7, tiles)
        self.dec = make(0, 3, (tiles, positions))
        self.r1_tap = make(-128, 127, (GROUPS, taps))
        self.r1_alpha = make(-128, 127, GROUPS)
        self.r1_err = make(0, 127, GROUPS)
        self.r2_tap = make(-128, 127, taps)
        self.r2_alpha = int(make(-128, 127, 1)[0])
        self.r2_err = int(make(0, 127, 1)[0])
        self.live = make(0, 1, STAGE["R2_ALPHA"]).astype(bool)
        self.out_q = pack_symbols(make(0, 3, WORD_SAMPLES))

    # CONTROL REGISTERS
    def lane_reset(self):
        self.fill = 0
        self.tail = np.zeros(NUM_TAPS - 1, dtype=np.int64)
        self.wrap_eq = np.zeros(TILE_POSITIONS, dtype=np.int64)
        self.tap_accumulator = [tap << ACC_FRACTION for tap in INIT_TAPS]
        self.alpha_accumulator = INIT_ALPHA << ACC_FRACTION
        self.error_count = 0
        self.freeze = False
        self.mu_tap = INIT_MU_TAP
        self.mu_alpha = INIT_MU_ALPHA

    # COMMANDS
    def load(self, init_taps, init_alpha, freeze, mu_tap, mu_alpha):
        self.tap_accumulator = [int(tap) << ACC_FRACTION for tap in init_taps]
        self.alpha_accumulator = int(init_alpha) << ACC_FRACTION
        self.apply(freeze, mu_tap, mu_alpha)

    def apply(self, freeze, mu_tap, mu_alpha):
        self.freeze = bool(freeze)
        self.mu_tap = int(mu_tap)
        self.mu_alpha = int(mu_alpha)

    def clear(self):
        self.error_count = 0

    def snapshot(self):
        taps = tuple(acc >> ACC_FRACTION for acc in self.tap_accumulator)
        return taps, self.alpha_accumulator >> ACC_FRACTION, self.error_count

    # ADVANCE
    def advance(self, word):
        """Take one valid word; return the output word leaving out_q, or None."""
        self.adc = np.asarray(word, dtype=np.int64)
        tiles = NUM_TILES
        step_symbol = np.arange(4)

        # X and tail
        stream = np.concatenate([self.tail, self.adc])
        x = np.stack([stream[4 * i:4 * i + WINDOW] for i in range(tiles)])
        tail = self.adc[WORD_SAMPLES - NUM_TAPS + 1:].copy()

        # T and TL
        t_taps = np.tile(np.array([acc >> ACC_FRACTION for acc in self.tap_accumulator]), (tiles, 1))
        t_alpha = np.full(tiles, self.alpha_accumulator >> ACC_FRACTION)
        tl = targets(self.t_alpha)

        # FFE
        p1_sum = (self.x[:, FFE_INDEX] * self.t_taps[:, None, :]).sum(axis=-1)
        p1_sign = np.where(self.x < 0, -1, 1)
        p2_sum = self.p1_sum
        f_eq = round_saturate(self.p2_sum)

        # S1 and C
        distance = np.abs(self.f_eq[:, :, None, None] - self.tl[:, None, :, :])
        s1_symbol = min_of_four(np.swapaxes(distance, 2, 3), unsigned_less)
        s1_target = np.take_along_axis(self.tl[:, None, :, :], s1_symbol[:, :, None, :], axis=2)[:, :, 0, :]
        s1_error = self.f_eq[:, :, None] - s1_target
        best_pair = min_of_four(np.abs(self.s1_error), unsigned_less)
        c_symbol = np.take_along_axis(self.s1_symbol, best_pair[..., None], axis=-1)[..., 0]
        error_sign = np.sign(np.take_along_axis(self.s1_error, best_pair[..., None], axis=-1)[..., 0])
        c_stat = (error_sign[:, :, None] * self.s1_sign[:, FFE_INDEX]).sum(axis=1)
        # The main tap's statistic counts only positions whose slicer pair (symbol, previous symbol) is (0, 0) or
        # (3, 3), the outermost targets, whose error follows the main tap and alpha together.
        outer = ((c_symbol == 0) & (best_pair == 0)) | ((c_symbol == 3) & (best_pair == 3))
        c_stat[:, INIT_MAIN_TAP] = (outer * error_sign * self.s1_sign[:, FFE_INDEX][:, :, INIT_MAIN_TAP]).sum(axis=1)

        # W
        left = np.concatenate([self.wrap_eq[None, :], self.d1_eq[:-1]])
        right = np.concatenate([self.d1_eq[1:], self.f_eq[:1]])
        w = np.concatenate([left, self.d1_eq, right], axis=1)
        wrap_eq = self.d1_eq[-1].copy() if self.fill >= STAGE["D1"] else self.wrap_eq

        # A1: step 1 and branch metrics of step 2
        window = np.concatenate([self.w[None], self.a_window[:-1]])
        first = branch_metric(self.w[:, 0, None, None], self.tl)
        first_pick = min_of_four(first, unsigned_less)
        first_metric = np.take_along_axis(first, first_pick[..., None], axis=-1)[..., 0]

        # A2 to A12: add-compare-select
        candidates = (self.a_metric[:-1, :, None, :] + self.a_branch[:-1]) & METRIC_MASK
        winner = min_of_four(candidates, metric_less)
        metric = np.take_along_axis(candidates, winner[..., None], axis=-1)[..., 0]
        rows = np.broadcast_to(winner[..., None], winner.shape + (PATH_POSITIONS,))
        survivor = np.take_along_axis(self.a_survivor[:-1], rows, axis=2)
        product = np.take_along_axis(self.a_product[:-1], rows[..., :TILE_POSITIONS], axis=2)
        branch_sign = np.take_along_axis(self.a_branch_sign[:-1], winner[..., None], axis=-1)[..., 0]
        survivor[FIRST_OWN_STEP - 2, :, :, 0] = winner[FIRST_OWN_STEP - 2]
        for j in range(FIRST_OWN_STEP, LAST_OWN_STEP + 1):
            survivor[j - 2, :, :, j - FIRST_OWN_STEP + 1] = step_symbol
            product[j - 2, :, :, j - FIRST_OWN_STEP] = branch_sign[j - 2] * LEVEL_SIGN[winner[j - 2]]

        # A1 to A11: branch metrics of the next step
        sample = np.stack([window[s, :, s + 1] for s in range(WINDOW_STEPS - 1)])
        difference = sample[:, :, None, None] - self.tl[None]
        a_branch = np.zeros_like(self.a_branch)
        a_branch_sign = np.zeros_like(self.a_branch_sign)
        a_branch[:-1] = np.minimum(np.abs(difference), BRANCH_MAX)
        a_branch_sign[:-1] = np.sign(difference)

        a_metric = np.concatenate([first_metric[None], metric])
        a_survivor = np.concatenate([np.zeros_like(survivor[:1]), survivor])
        a_product = np.concatenate([np.zeros_like(product[:1]), product])
        a_slicer = np.concatenate([self.c_symbol[None], self.a_slicer[:-1]])

        # SEL
        end_state = min_of_four(self.a_metric[-1], metric_less)
        sel_symbol = self.a_survivor[-1][np.arange(tiles), end_state]
        sel_product = self.a_product[-1][np.arange(tiles), end_state]
        sel_slicer = self.a_slicer[-1]

        # SEL2 and DEC
        stat_alpha = self.sel_product.sum(axis=1)
        stat_err = (self.sel_slicer != self.sel_symbol[:, 1:]).sum(axis=1)
        dec = GRAY[(self.sel2_symbol[:, 1:] + self.sel2_symbol[:, :-1]) % 4]

        # R1 and R2
        r1_tap = self.c_stat.reshape(GROUPS, -1, NUM_TAPS).sum(axis=1)
        r1_alpha = self.stat_alpha.reshape(GROUPS, -1).sum(axis=1)
        r1_err = self.stat_err.reshape(GROUPS, -1).sum(axis=1)
        r2_tap = self.r1_tap.sum(axis=0)
        r2_alpha = int(self.r1_alpha.sum())
        r2_err = int(self.r1_err.sum())

        # Signal presence: a word is live when a sample lies outside -16 to 15, and only live words update
        # the accumulators. Element s-1 belongs to the word in stage s.
        live = np.concatenate([[word_live(self.adc)], self.live[:-1]])

        # Accumulators
        tap_accumulator = self.tap_accumulator
        alpha_accumulator = self.alpha_accumulator
        error_count = self.error_count
        if self.fill >= STAGE["R2_TAP"] and not self.freeze and self.live[STAGE["R2_TAP"] - 1]:
            tap_accumulator = [min(max(acc - lms_step(s, self.mu_tap), TAP_ACC_MIN), TAP_ACC_MAX)
                               for acc, s in zip(self.tap_accumulator, self.r2_tap)]
        if self.fill >= STAGE["R2_ALPHA"] and not self.freeze and self.live[STAGE["R2_ALPHA"] - 1]:
            alpha_accumulator = min(max(alpha_accumulator + lms_step(self.r2_alpha, self.mu_alpha), 0), ALPHA_ACC_MAX)
        if self.fill >= STAGE["R2_ALPHA"]:
            error_count = min(error_count + self.r2_err, COUNT_MAX)

        # Output
        output = None
        if self.fill >= STAGE["DEC"]:
            output = pack_symbols(self.dec)
            self.out_q = output

        # Commit
        self.x, self.tail, self.t_taps, self.t_alpha, self.tl = x, tail, t_taps, t_alpha, tl
        (self.p1_sum, self.p1_sign, self.p2_sum, self.p2_sign, self.f_eq, self.f_sign, self.d1_eq,
         self.s1_symbol, self.s1_error, self.s1_sign) = (
            p1_sum, p1_sign, p2_sum, self.p1_sign, f_eq, self.p2_sign, self.f_eq,
            s1_symbol, s1_error, self.f_sign)
        self.c_symbol, self.c_stat, self.w, self.wrap_eq = c_symbol, c_stat, w, wrap_eq
        self.a_metric, self.a_branch, self.a_branch_sign = a_metric, a_branch, a_branch_sign
        self.a_survivor, self.a_product, self.a_window, self.a_slicer = a_survivor, a_product, window, a_slicer
        (self.sel_symbol, self.sel_product, self.sel_slicer,
         self.sel2_symbol, self.stat_alpha, self.stat_err, self.dec) = (
            sel_symbol, sel_product, sel_slicer,
            self.sel_symbol, stat_alpha, stat_err, dec)
        self.r1_tap, self.r1_alpha, self.r1_err = r1_tap, r1_alpha, r1_err
        self.r2_tap, self.r2_alpha, self.r2_err = r2_tap, r2_alpha, r2_err
        self.live = live
        self.tap_accumulator, self.alpha_accumulator, self.error_count = tap_accumulator, alpha_accumulator, error_count
        self.fill = min(self.fill + 1, FILL_MAX)
        return output

    # SCAN EDGE
    def scan_edge(self, word):
        """One edge with scan_en at 1 and no advance; return the word in out_q, shown without dec_valid."""
        # Every clock gate is open, so the pipeline registers load as at an advance and fill counts, while the
        # accumulators and the error counter change only at an advance. Only a full pipeline is scanned here,
        # where the fill gating makes no difference.
        assert self.fill == FILL_MAX
        held = self.tap_accumulator, self.alpha_accumulator, self.error_count
        self.advance(word)
        self.tap_accumulator, self.alpha_accumulator, self.error_count = held
        return self.out_q
