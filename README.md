# Socotra-MLSE

Socotra-MLSE equalizes and detects one 64 GBd PAM4 backplane lane in ASAP7.
Every valid `lane_clk` cycle it takes 64 seven-bit ADC samples, runs an
8-tap FFE to a 1+αD target, decides the 64 symbols with a windowed
four-state trellis, undoes the link partner's mod-4 precoder and delivers
128 Gray-coded bits. Taps and α adapt by sign-sign LMS, and an AHB-Lite
register file on `fabric_clk` loads and reads them. The block is sixteen
copies of the hardened tile `mlse_tile` (four symbol positions each) in a
ring around a horizontal spine that holds the control top `mlse_lane`.

![Placed mlse_lane: sixteen tiles in two rows around the spine](runs/mlse_lane_place.png)

The design is **not signed off**. Both levels are placed at full size at
1.0 GHz. Clock trees, routing, GDS and a whole `signoff run` are not done
yet, so most sign-off checks have not run. What is closed and what is open
is listed below.

## Targets and results

Figures come from the runs recorded in `runs/` on the commit that carries
this README. "Placed" timing is at SS with 5 % derates, uncertainty, scan
flops and clock gates, ideal clocks and placement parasitics, in the
functional mode.

| target | limit | measured | run |
| --- | --- | --- | --- |
| lane clock, tile | 1.0 GHz at SS | placed WNS -1.9 ps, TNS -3.2 ps | tile placement |
| lane and fabric clocks, top | 1.0 GHz, 400 MHz | placed WNS +4.5 ps, TNS 0 | top placement |
| hold at FF | met | not run (no clock tree) | |
| lane clock insertion, skew | 590 ps, 100 ps | not run (no clock tree) | |
| port budgets, drivers, loads, derates | the specification's | early sign-off PASS on both levels | CI `ci-early` |
| decisions, taps, α against the model | bit exact | 10 of 10 bench runs pass | `signoff --only bench` |
| random valid drop-outs | at least 1 per 100 cycles | 48 drop-outs, longest valid run 58, bit exact | bench `dropout` |
| throughput | 64 symbols per valid word | `FIGURE symbols_per_cycle 64` | bench `workload` |
| adaptation loop | at most 11 cycles | 9 advances | model test |
| outline | about 2:1 | 530.5 x 277.3 µm (1.91:1) | top floorplan |
| channels between tiles | at most 12 µm | 2.0 µm, no cells | `make check-floorplan` |
| tile start utilization | 58 % | 58.0 % (58.7 % placed) | `make check-floorplan` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as set, checked | `make check-floorplan` |
| SLVT share | at most 32 % a level | tile 9.6 %, top 4.2 % (synthesized) | trial synthesis |
| static IR drop in a tile | 0.5 % | 0.98 % (estimate, default activity) | tile placement |
| tile cells | 25,000 planned | 32,965 | trial synthesis |
| top's own cells | 12,000 planned | 7,896 | trial synthesis |
| mutants, tile | 85 % of 30 | 27 of 30 | `signoff --only mutants` |
| mutants, top | 85 % of 30 | 22 of 30, pending | `signoff --only mutants` |

## Open items

* Clock trees, routing, antenna repair, fill, GDS, the tile's routed
  abstracts and a whole `signoff run` at both levels.
* The top's mutant score (`signoff/pending`). The survivors are listed in
  the record of the function checks.
* The tile's power grid drops 0.98 % at the tool's default activity against
  its 0.5 % share.
* The adaptation's limits found by the model (design review DR13, DR14).
* The locked planned sizes (50,000 cells a tile, 24,000 for the top) are
  twice the requirements' 25,000 and 12,000, so the size check bounds less
  than the requirements do.

## Using it

The tools are those of the machine image: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the
project's sign-off command `signoff`, which alone decides sign-off.

Test command (what CI runs):

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants`
on both levels, the tile's flow through placement with its gate, `signoff
run --early` on both levels, and the project's own checks: the floorplan and
scan check, the four-state reset simulation and the flow gate, each with a
fault that it must catch.

Build:

    make tile-place      # synthesis, floorplan, power grid, placement of the tile
    make lane-place      # the tile's views, then the top through placement
    python3 model/make_cases.py   # regenerate tests/cases after a change of the model

Stages skip themselves when the content of their inputs is unchanged.
`build/` may be a link to a cache folder.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mlse_pkg.sv` holds `NUM_TAPS` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its channel, its tests and the case generator |
| `tests/` | generated bench cases, the four-state bench, fault inputs |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's checks |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
