import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from channel import DELAY, GAIN, LONG_REACH, Channel  # noqa: E402
from lane_model import INIT_TAPS, NUM_TAPS, SAMPLE_MAX, SAMPLE_MIN, WORD_SAMPLES, Lane, unpack_symbols  # noqa: E402

# name: pulse, noise, words of signal, load of (alpha) or None, words of silence, judged output words, gain
CASES = {
    "matched_0.25": ((0.0, 1.0, 0.25), 1.5, 2850, None, 0, (300, None), 1.0),
    "matched_0.5": ((0.0, 1.0, 0.5), 0.0, 8000, 32, 0, (300, None), 1.0),
    "long_reach": (LONG_REACH, 1.0, 6000, None, 0, (300, None), 1.0),
    "long_reach_0.9": (LONG_REACH, 1.0, 6000, None, 0, (300, None), 0.9),
    "long_reach_0.9_late": (LONG_REACH, 1.0, 3000, None, 0, (1500, 3000), 0.9),
    "long_reach_0.85_late": (LONG_REACH, 1.0, 3000, None, 0, (1500, 3000), 0.85),
    "silence_0.25": ((0.0, 1.0, 0.25), 1.5, 3800, None, 300, (2300, 3800), 1.0),
    "silence_1000": ((0.0, 1.0, 0.25), 1.5, 3800, None, 1000, (3000, 4500), 1.0),
    "post_0.75": ((0.0, 1.0, 0.75), 1.0, 4500, None, 0, (3000, 4500), 1.0),
}


def run(name, seed, mu_tap, mu_alpha):
    pulse, noise, words, alpha, silence, (first, last), gain = CASES[name]
    lane = Lane()
    if alpha is None:
        lane.apply(False, mu_tap, mu_alpha)
    else:
        lane.load(INIT_TAPS, alpha, False, mu_tap, mu_alpha)
    generator = np.random.default_rng(seed + 1000)
    quiet = np.clip(np.floor(generator.normal(0.0, 3.0, (silence, WORD_SAMPLES)) + 0.5), SAMPLE_MIN, SAMPLE_MAX)
    channel = Channel(seed, pulse, noise=noise, gain=gain * GAIN)
    stream = np.concatenate([quiet.astype(np.int64), channel.words(words)])

    # output k carries the symbols of valid word k
    wrong = np.zeros(len(stream), dtype=np.int64)
    main = []
    outputs = 0
    for word in stream:
        output = lane.advance(word)
        main.append(lane.tap_accumulator[1] >> 10)
        if output is None:
            continue
        start = WORD_SAMPLES * (outputs - silence) - DELAY
        if start >= 0:
            decided = np.array(unpack_symbols(output))
            wrong[outputs] = int((decided != channel.gray(start, WORD_SAMPLES)).sum())
        outputs += 1
    taps, alpha, _ = lane.snapshot()
    return name, seed, int(wrong[first:last].sum()), min(main[500:]), taps, alpha


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mu", default="7/6", help="MU_TAP/MU_ALPHA pairs, comma separated")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    for pair in options.mu.split(","):
        mu_tap, mu_alpha = (int(value) for value in pair.split("/"))
        jobs = [(name, seed, mu_tap, mu_alpha) for name in options.cases.split(",")
                for seed in range(1, options.seeds + 1)]
        with Pool(options.jobs) as pool:
            results = pool.starmap(run, jobs)
        print(f"NUM_TAPS {NUM_TAPS}, MU_TAP {mu_tap}, MU_ALPHA {mu_alpha}")
        for name in options.cases.split(","):
            rows = [row for row in results if row[0] == name]
            print(f"  {name:20s} wrong " + " ".join(f"{row[2]:6d}" for row in rows))
            print(f"  {'':20s} main  " + " ".join(f"{row[3]:6d}" for row in rows))


if __name__ == "__main__":
    main()
