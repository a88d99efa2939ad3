import argparse
import json
import re
from collections import defaultdict

# UNITS OF A FLOP
# Flops carry the name of the register bit they hold, or of the wire they
# drive when synthesis merged the register into its load.
FLOP_UNITS = [
    (r"^u_ffe\.|^eq_now\[|^sample_signs\[", "ffe", "ffe"),
    (r"^eq_prev\[|^taps\[|^alpha\[", "tile_registers", "tile_registers"),
    (r"^targets\[", "targets", "targets"),
    (r"^u_slicer\.|^stat_tap\[|^slicer_symbols\[", "slicer", "slicer"),
    (r"^u_decision\.|^dec_out\[|^stat_alpha\[|^stat_err\[", "decision", "decision"),
    (r"u_acs_stage\.g_next\.(metric_register|g_signs\.negative_register)|u_adder\.(right|carry_in)",
     "metric_registers", "branch_metrics"),
    (r"u_acs_stage\.(samples_in|g_sample\[)|u_branch_metrics\.sample", "sample_registers", "sample_registers"),
    (r"g_step\[1\]\.u_acs_stage\.g_start\.", "acs", "first_distance"),
    (r"u_acs_stage\.g_step\.g_state\[[0-9]+\]\.path_metric|u_adder\.(left|bit_propagate)", "acs", "acs"),
    (r"u_acs_stage\.(g_step\.g_survivor|survivors_in)|u_acs_stage\.(g_step\.g_product|products_in)"
     r"|^decided\[|^alpha_products\[", "survivors", "survivors"),
]

# UNITS OF A HIERARCHICAL MODULE
MODULE_UNITS = [
    (r"^mlse_clock_gate\$", "clock_gates"),
    (r"^mlse_(ffe|ffe_position|csa_tree)\$|u_ffe\.", "ffe"),
    (r"^mlse_targets\$", "targets"),
    (r"u_slicer", "slicer"),
    (r"u_decision", "decision"),
    (r"^mlse_branch_metrics\$", "branch_metrics"),
    (r"g_step\[1\]\.u_acs_stage(_first_distance|\.g_start)", "first_distance"),
    (r"_first_path_metric$|_path_metric_select$|^mlse_lookahead_adder\$|u_acs_stage\.g_step\.g_state", "acs"),
    (r"_survivors$|_products$|_end_select$|u_trellis\.u_min4", "survivors"),
    (r"_metric_registers$", "metric_registers"),
    (r"_sample_registers$|_window_registers$", "sample_registers"),
    (r"^mlse_tile$", "tile_registers"),
    (r"^mlse_acs_stage\$|^mlse_trellis\$", "step_other"),
]

CONE_ORDER = ["acs", "first_distance", "branch_metrics", "ffe", "slicer", "decision", "targets",
              "survivors", "metric_registers", "sample_registers", "tile_registers"]

UNIT_NAMES = [
    ("ffe", "FFE (mlse_ffe and below)"),
    ("branch_metrics", "branch metrics (steps 1 to 11)"),
    ("first_distance", "first step distances"),
    ("acs", "add-compare-select"),
    ("survivors", "survivors, alpha products, end select"),
    ("slicer", "slicer and statistics"),
    ("decision", "decoder and decision statistics"),
    ("targets", "targets"),
    ("metric_registers", "branch metric registers"),
    ("sample_registers", "sample registers and window"),
    ("tile_registers", "D1 delay, T taps and alpha"),
    ("clock_gates", "clock gates"),
    ("step_other", "step glue"),
    ("unattributed", "not in any register's cone"),
]


def read_lef(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return areas, outputs


def read_netlist(path):
    cells = []
    cell = None
    for line in open(path):
        match = re.match(r"\s+(\w+) (\\\S+|\S+)\s+\($", line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            cell = [match.group(1), match.group(2).lstrip("\\"), {}]
            cells.append(cell)
            continue
        if cell is not None:
            pin = re.match(r"\s+\.(\w+)\((.*)\),?$", line)
            if pin:
                cell[2][pin.group(1)] = pin.group(2).strip()
            elif line.strip() == ");":
                cell = None
    return cells


def flop_unit(name):
    for pattern, register_unit, cone_unit in FLOP_UNITS:
        if re.search(pattern, name):
            return register_unit, cone_unit
    raise SystemExit(f"flop {name} matches no unit")


def flat_units(netlist, areas, outputs):
    cells = read_netlist(netlist)
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = index

    register_area = defaultdict(float)
    register_count = defaultdict(int)
    cone_owners = defaultdict(set)
    starts = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(("DFF", "SDF")):
            register_unit, cone_unit = flop_unit(name)
            register_area[register_unit] += areas[master]
            register_count[register_unit] += 1
            starts[cone_unit].append(pins["D"])
        elif master.startswith("ICG"):
            register_area["clock_gates"] += areas[master]
            register_count["clock_gates"] += 1

    # FAN-IN CONES
    # A gate in the cones of several units goes to the first of them in
    # CONE_ORDER, so that the winner logic that also steers the survivors
    # stays with add-compare-select.
    for unit, nets in starts.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            index = driver.get(net)
            if index is None or index in seen:
                continue
            master, name, pins = cells[index]
            if master.startswith(("DFF", "SDF", "ICG")):
                continue
            seen.add(index)
            cone_owners[index].add(unit)
            stack.extend(net for pin, net in pins.items() if pin not in outputs[master])

    logic_area = defaultdict(float)
    logic_count = defaultdict(int)
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(("DFF", "SDF", "ICG")):
            continue
        owners = cone_owners.get(index)
        unit = min(owners, key=CONE_ORDER.index) if owners else "unattributed"
        logic_area[unit] += areas[master]
        logic_count[unit] += 1
    return register_area, register_count, logic_area, logic_count, len(cells)


def hierarchical_units(stat_path, areas):
    modules = json.load(open(stat_path))["modules"]
    area = defaultdict(float)
    count = defaultdict(int)
    for raw_name, module in modules.items():
        name = raw_name.lstrip("\\")
        for pattern, unit in MODULE_UNITS:
            if re.search(pattern, name):
                break
        else:
            raise SystemExit(f"module {name} matches no unit")
        # module areas in the report include submodules, so leaf cells are summed here
        for master, number in module["num_cells_by_type"].items():
            if master in areas:
                count[unit] += number
                area[unit] += number * areas[master]
    return area, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hierarchy-stat")
    arguments = parser.parse_args()

    areas, outputs = read_lef(arguments.lef)
    register_area, register_count, logic_area, logic_count, cells = flat_units(arguments.netlist, areas, outputs)
    total = sum(register_area.values()) + sum(logic_area.values())
    print(f"flat netlist {arguments.netlist}: {cells} cells, {total:.1f} um2")

    hierarchy_area = hierarchy_count = None
    if arguments.hierarchy_stat:
        hierarchy_area, hierarchy_count = hierarchical_units(arguments.hierarchy_stat, areas)
        print(f"hierarchical synthesis {arguments.hierarchy_stat}: {sum(hierarchy_count.values())} cells, "
              f"{sum(hierarchy_area.values()):.1f} um2")

    print()
    header = f"{'unit':42s} {'flops':>6s} {'flop um2':>9s} {'gates':>7s} {'gate um2':>9s} {'um2':>8s} {'share':>6s}"
    if hierarchy_area:
        header += f" {'hier um2':>9s} {'hier share':>10s}"
    print(header)
    hierarchy_total = sum(hierarchy_area.values()) if hierarchy_area else 0
    for unit, title in UNIT_NAMES:
        unit_area = register_area[unit] + logic_area[unit]
        line = (f"{title:42s} {register_count[unit]:6d} {register_area[unit]:9.1f} {logic_count[unit]:7d} "
                f"{logic_area[unit]:9.1f} {unit_area:8.1f} {100 * unit_area / total:5.1f}%")
        if hierarchy_area:
            line += f" {hierarchy_area[unit]:9.1f} {100 * hierarchy_area[unit] / hierarchy_total:9.1f}%"
        print(line)
    line = (f"{'total':42s} {sum(register_count.values()):6d} {sum(register_area.values()):9.1f} "
            f"{sum(logic_count.values()):7d} {sum(logic_area.values()):9.1f} {total:8.1f} {100.0:5.1f}%")
    if hierarchy_area:
        line += f" {hierarchy_total:9.1f} {100.0:9.1f}%"
    print(line)


if __name__ == "__main__":
    main()
