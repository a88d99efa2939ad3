#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = {"tile": "mlse_tile_flush_tb", "lane": "mlse_lane_flush_tb"}
LANE_CHAINS = 17
FABRIC_CHAIN = 16
MARGIN = 512       # shifts beyond the longest chain, each one a compared bit
PRELUDE_RUNS = 16  # 0011 runs ahead of the pseudo-random part


class Failure(Exception):
    pass


def run(command, log, what, environment=None):
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as stream:
            sys.stdout.write("".join(stream.readlines()[-20:]))
        raise Failure(f"{what} failed with status {result.returncode}, log in {log}")
    return time.time() - start


# NETLISTS
def write_netlist(database, folder, design):
    netlist = os.path.join(folder, f"{design}.v")
    chains = os.path.join(folder, f"{design}.chains")
    for stale in (netlist, chains):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist, SCAN_CHAINS=chains)
    log = os.path.join(folder, f"{design}_netlist.log")
    run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "write_netlist.tcl")],
        log, f"netlist of {database}", environment)
    if not os.path.exists(netlist) or not os.path.exists(chains):
        raise Failure(f"netlist of {database} not written, log in {log}")
    return netlist, chains


def break_chain(database, folder, design, chain):
    netlist = os.path.join(folder, f"{design}_broken.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=netlist, SCAN_CHAIN=str(chain))
    log = os.path.join(folder, f"{design}_broken.log")
    script = os.path.join(ROOT, "tests", "cases", "faults", "scan_chain_skip.tcl")
    run(["openroad", "-exit", "-no_init", "-threads", "1", script], log, "chain break", environment)
    with open(log) as stream:
        for line in stream:
            if line.startswith("scan fault"):
                print(line.rstrip())
    if not os.path.exists(netlist):
        raise Failure(f"broken netlist not written, log in {log}")
    return netlist


def read_chains(path, design):
    chains = {}
    found_design = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("design "):
                found_design = fields[0].split()[1]
            elif fields[0] == "chain" and len(fields) == 8:
                index = int(fields[1])
                chains[index] = {
                    "output": fields[2],
                    "input": fields[3],
                    "flops": int(fields[4]),
                    "inversions": int(fields[5]),
                    "tiles": [] if fields[6] == "-" else fields[6].split(","),
                    "fault": "" if fields[7] == "-" else fields[7],
                }
            else:
                raise Failure(f"{path}: line not understood: {line.rstrip()}")
    if found_design != design:
        raise Failure(f"{path} describes {found_design}, not {design}")
    return chains


# Every cell flavour of the kit shares the function of its RVT twin, whose
# model is the one the kit ships.
def simulation_netlist(netlist, folder):
    copy = os.path.join(folder, "sim_" + os.path.basename(netlist))
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", line))
    return copy


def count_flops(netlist):
    with open(netlist) as stream:
        return sum(1 for line in stream if re.match(r"\s*SDFH\w*_ASAP7_75t_\w+\s", line))


# EXPECTED CHAINS
def expectations(level, chains, tile_chains):
    expected = {}
    for index, chain in chains.items():
        entry = {"name": f"{chain['input']} to {chain['output']}", "length": None, "parity": None,
                 "fault": chain["fault"], "detail": f"{chain['flops']} flops"}
        if chain["fault"]:
            expected[index] = entry
            continue
        length = chain["flops"]
        parity = chain["flops"] + chain["inversions"]
        if chain["tiles"]:
            tile = tile_chains.get(0)
            if tile is None or tile["fault"]:
                entry["fault"] = "tile chain not traced"
                expected[index] = entry
                continue
            length += len(chain["tiles"]) * tile["flops"]
            parity += len(chain["tiles"]) * (tile["flops"] + tile["inversions"])
            entry["detail"] = f"{length} flops, tile {tile['flops']} and top {chain['flops']}"
        else:
            entry["detail"] = f"{length} flops"
        if chain["inversions"]:
            entry["detail"] += f", {chain['inversions']} inverter{'s' if chain['inversions'] > 1 else ''}"
        entry["length"] = length
        entry["parity"] = parity % 2
        expected[index] = entry
    if level == "lane" and sorted(expected) != list(range(LANE_CHAINS)):
        raise Failure(f"lane scan outputs found: {sorted(expected)}, expected 0 to {LANE_CHAINS - 1}")
    return expected


# STIMULUS
def patterns(indices, shifts):
    stimulus = {}
    for index in indices:
        generator = random.Random(1000 + index)
        prelude = [0, 0, 1, 1] * PRELUDE_RUNS
        stimulus[index] = (prelude + [generator.getrandbits(1) for _ in range(shifts)])[:shifts]
    return stimulus


def write_stimulus(path, stimulus, width, shifts):
    with open(path, "w") as stream:
        for shift in range(shifts):
            word = 0
            for index, bits in stimulus.items():
                word |= bits[shift] << index
            stream.write(format(word, f"0{width}b") + "\n")


def read_record(path, width, shifts):
    streams = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != width:
                raise Failure(f"{path}: line not understood: {line.rstrip()}")
            clock, shift, bits = fields[0], int(fields[1]), fields[2]
            values = streams.setdefault(clock, [])
            if shift != len(values):
                raise Failure(f"{path}: {clock} shift {shift} out of order")
            values.append(bits)
    for clock, values in streams.items():
        if len(values) != shifts:
            raise Failure(f"{path}: {len(values)} {clock} samples, {shifts} expected")
    return streams


# COMPARE
# Output n is the value ahead of rising edge n, so input bit t shows at
# output t + length, inverted once for every flop and inverter on the way.
def compare(sent, seen, length, parity):
    compared = len(sent) - length
    wrong = [t for t in range(compared) if seen[t + length] != str(sent[t] ^ parity)]
    return compared, wrong


def locate(sent, seen):
    sent_text = "".join(str(bit) for bit in sent)
    inverted_text = "".join(str(1 - bit) for bit in sent)
    seen_text = "".join(seen)
    for delay in range(len(sent) - 64):
        window = seen_text[delay:delay + len(sent) - delay]
        if window == sent_text[:len(window)]:
            return delay, "not inverted"
        if window == inverted_text[:len(window)]:
            return delay, "inverted"
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Scan flush of the netlists written from the tile and lane databases")
    parser.add_argument("level", choices=["tile", "lane"])
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--lane-db")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--break-chain", type=int, help="bypass one flop of this chain in the netlist")
    arguments = parser.parse_args()

    for name in ("tile_db", "lane_db", "out"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.makedirs(arguments.out, exist_ok=True)
    folder = arguments.out
    level = arguments.level
    failures = []
    start = time.time()

    # NETLISTS
    tile_netlist, tile_chain_file = write_netlist(arguments.tile_db, folder, "mlse_tile")
    tile_chains = read_chains(tile_chain_file, "mlse_tile")
    sources = []
    if level == "tile":
        chains = tile_chains
        under_test = tile_netlist
        if arguments.break_chain is not None:
            under_test = break_chain(arguments.tile_db, folder, "mlse_tile", arguments.break_chain)
        sources.append(simulation_netlist(under_test, folder))
    else:
        if not arguments.lane_db:
            raise Failure("--lane-db is required for the lane")
        lane_netlist, lane_chain_file = write_netlist(arguments.lane_db, folder, "mlse_lane")
        chains = read_chains(lane_chain_file, "mlse_lane")
        under_test = lane_netlist
        if arguments.break_chain is not None:
            under_test = break_chain(arguments.lane_db, folder, "mlse_lane", arguments.break_chain)
        sources.append(simulation_netlist(under_test, folder))
        sources.append(simulation_netlist(tile_netlist, folder))
    print(f"netlists written in {time.time() - start:.0f} s")
    if not chains:
        raise Failure("no scan chains found")
    expected = expectations(level, chains, tile_chains)

    # SHIFTS
    known = [entry["length"] for entry in expected.values() if entry["length"] is not None]
    if known:
        longest = max(known)
    else:
        longest = sum(count_flops(source) for source in sources)
    shifts = longest + MARGIN
    width = LANE_CHAINS if level == "lane" else 1
    stimulus = patterns(range(width), shifts)
    stimulus_file = os.path.join(folder, "stimulus.txt")
    write_stimulus(stimulus_file, stimulus, width, shifts)

    # BUILD
    build = os.path.join(folder, "obj")
    shutil.rmtree(build, ignore_errors=True)
    bench = BENCH[level]
    models = [os.path.join(KIT_CELLS, name) for name in KIT_MODELS]
    for model in models:
        if not os.path.exists(model):
            raise Failure(f"cell model {model} missing")
    verilator_log = os.path.join(folder, "verilator.log")
    command = [
        "verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", bench, "-Mdir", build, "-o", "simulation",
        os.path.join(ROOT, "rtl", "mlse_pkg.sv"), os.path.join(HERE, f"{bench}.sv"), *sources, *models,
        os.path.join(HERE, "sequential_cells.v"),
    ]
    if level == "lane":
        command[3:3] = ["--hierarchical", os.path.join(HERE, "verilator.vlt")]
    seconds = run(command, verilator_log, "Verilator")
    print(f"simulation built in {seconds:.0f} s")

    # A net with two drivers is a fault of the netlist even where the
    # two-state simulation happens to resolve it the right way.
    with open(verilator_log) as stream:
        text = stream.read()
    for block in re.split(r"\n(?=%)", text):
        warning = re.match(r"%Warning-(\w+): [^ ]+ (.*)", block)
        if not warning:
            continue
        if warning.group(1) != "MULTIDRIVEN":
            print(f"Verilator warning {warning.group(1)}: {warning.group(2)}")
            continue
        signal = re.search(r"signal '([^']+)'", block)
        drivers = re.findall(r"^\s+(\S+?):(\d+):\d+: \.\.\. Location of offending driver", block, re.MULTILINE)
        places = ", ".join(f"{os.path.basename(path)}:{line}" for path, line in drivers)
        failure = f"netlist: {signal.group(1) if signal else 'a signal'} has more than one driver ({places})"
        if failure not in failures:
            failures.append(failure)

    # SIMULATION
    record_file = os.path.join(folder, "record.txt")
    if os.path.exists(record_file):
        os.remove(record_file)
    seconds = run([os.path.join(build, "simulation"), f"+stimulus={stimulus_file}", f"+record={record_file}",
                   f"+shifts={shifts}"], os.path.join(folder, "simulation.log"), "simulation")
    print(f"{shifts} shifts simulated in {seconds:.0f} s")
    record = read_record(record_file, width, shifts)

    # RESULTS
    passed = 0
    for index in sorted(expected):
        entry = expected[index]
        clock = "fabric_clk" if level == "lane" and index == FABRIC_CHAIN else "lane_clk"
        if clock not in record:
            raise Failure(f"no samples of {clock} in {record_file}")
        seen = [bits[width - 1 - index] for bits in record[clock]]
        sent = stimulus[index]
        label = f"chain {index} ({entry['name']})"
        if entry["length"] is None:
            delay, polarity = locate(sent, seen)
            found = f"pattern seen after {delay} shifts, {polarity}" if delay is not None else "pattern not seen"
            print(f"FAIL {label}: length not known, {entry['fault']}; {found}")
            continue
        polarity = "inverting" if entry["parity"] else "not inverting"
        compared, wrong = compare(sent, seen, entry["length"], entry["parity"])
        if compared < MARGIN:
            print(f"FAIL {label}: {entry['detail']}, only {compared} bits compared")
        elif not wrong:
            passed += 1
            print(f"PASS {label}: {entry['detail']}, {polarity}, {compared} bits through")
        else:
            delay, found_polarity = locate(sent, seen)
            found = (f"pattern seen after {delay} shifts, {found_polarity}" if delay is not None
                     else "pattern not seen")
            print(f"FAIL {label}: {entry['detail']}, {polarity}, {len(wrong)} of {compared} bits wrong "
                  f"from input bit {wrong[0]}; {found}")
    for failure in failures:
        print(f"FAIL {failure}")
    total = len(expected)
    print(f"scan flush {level}: {passed} of {total} chains pass, {len(failures)} netlist faults, "
          f"{time.time() - start:.0f} s")
    return 0 if passed == total and not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL scan flush: {failure}")
        sys.exit(1)
