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

The design is **not signed off**. The tile is routed to GDS at 1.0 GHz and
a whole `signoff run` on it passes 23 checks, among them setup and hold in
both modes at every corner, clocks, IR drop, DRC and gate-level simulation.
It fails on 14 router violations left in two small areas (`routing`, and
two shorts in `lvs`) and on a missing buffer at `scan_out`
(`electrical`). The top is placed with its clock trunk built on the routed
tile's views and was in global routing when this README was written; its
routing, GDS and whole run are not done.

## Targets and results

Figures come from the runs recorded in `runs/` on the commit that carries
this README. "Sign-off" figures are from `signoff run
signoff/mlse_tile.toml` on the routed tile. "Placed" and "clock tree"
figures are the flow's own, at SS with 5 % derates and uncertainty, in
the functional mode.

| target | limit | measured | run |
| --- | --- | --- | --- |
| lane clock, tile | 1.0 GHz at SS | sign-off setup +5.0 ps, all modes and corners | tile routing |
| hold, tile | met at FF | sign-off hold +7.7 ps | tile routing |
| lane and fabric clocks, top | 1.0 GHz, 400 MHz | after the clock tree +5.2 ps setup, +9.6 ps hold | clock trees |
| lane clock insertion | 590 ps, tiles included | tile 210 ps (sign-off); top estimate: tile flops 478 ps, top flops up to 525 ps | tile routing, clock trees |
| skew | 100 ps | tile 26 ps (sign-off); top branches 510 to 525 ps against tile flops at 478 ps (estimate) | tile routing, clock trees |
| port registers against their level's mean | 50 ps | tile 11 ps (sign-off) | tile routing |
| clock slew at TT | 60 ps | tile 42 ps (sign-off) | tile routing |
| static IR drop in a tile | 0.5 % | 0.093 % at the workload's 28 mW (sign-off) | tile routing |
| static IR drop at the top | 2.5 % | not run (no routed top) | |
| decisions, taps, α against the model | bit exact | 11 of 11 bench runs pass, RTL and tile netlists | `signoff --only bench`, tile `gatesim` |
| random valid drop-outs | at least 1 per 100 cycles | 48 drop-outs, longest valid run 58, bit exact | bench `dropout` |
| throughput | 64 symbols per valid word | `FIGURE symbols_per_cycle 64` | bench `workload` |
| adaptation loop | at most 11 cycles | 9 advances | model test |
| coverage | 90 % of lines and branches | tile 100 % and 100 %, top 100 % and 99.1 % | function checks |
| mutants, tile | 85 % of 30 | 30 of 30 | function checks |
| mutants, top | 85 % of 30 | 25 of 30, pending | function checks |
| outline | about 2:1 | 530.5 x 277.3 µm (1.91:1) | top floorplan |
| channels between tiles | at most 12 µm | 2.0 µm | `make check-floorplan` |
| tile start utilization | 58 % | 58.0 % at the floorplan, 64 % after the clock tree | `make check-floorplan`, clock trees |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5 | tile routing |
| SLVT share | at most 32 % a level | tile 9.6 %, top 4.2 % (synthesized) | trial synthesis |
| scan chains flushed | every chain | tile chain of 3,796 flops passes; top not run | tile routing |
| tile cells | 25,000 planned | 32,965 | trial synthesis |
| top's own cells | 12,000 planned | 7,896 | trial synthesis |

## Open items

* The tile's 14 router violations and the buffer at its `scan_out` port
  (`signoff/pending`). The router held 3 violations from its 17th to its
  25th iteration; a repair stage of its own is still to be written.
* The top's global route: with clock wires on M6 and M7 it was still
  removing overflow at its 43rd extra iteration of 50 and was stopped; an
  earlier trial with clock wires from M4 cleared its overflow. Then the
  top's routing, GDS and whole `signoff run`, the top's IR drop from
  the bump model (`signoff/mlse_lane_bumps.toml`), and the project's
  flat timing, clock latency report and top-level scan flush, which need
  the routed top.
* The top's mutant score (`signoff/pending`): the five survivors show at
  no output within the specification.
* The adaptation's limits found by the model (design review DR13, DR14).
* The locked planned sizes (50,000 cells a tile, 24,000 for the top) are
  twice the requirements' 25,000 and 12,000, so the size check bounds less
  than the requirements do.
* OpenSTA passes no rising clock edge through an ICG whose test enable is
  held at 1, so the project's flat timing leaves `scan_en` free in its
  shift session. `signoff` times the shift mode itself.

## Using it

The tools are those of the machine image: Yosys with `read_slang`,
OpenROAD and OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the
project's sign-off command `signoff`, which alone decides sign-off.

Test command (what CI runs):

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile's flow through placement with its gate, `signoff
run --early` on both levels, and the project's own checks: the floorplan and
scan check, the four-state reset simulation and the flow gate, each with a
fault that it must catch.

Build:

    make tile-views      # the tile through routing, GDS and its LEF and Liberty views
    make lane-finish     # the top through routing and GDS
    make signoff         # both levels from a clean checkout, sign-off runs and own checks
    make handoff         # GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff
    make bumps           # the top's bump model for sign-off, from its power grid
    python3 model/make_cases.py   # regenerate tests/cases after a change of the model

Own checks, each with a fault target that must fail: `make scan-flush`
(scan shift simulation), `make reports` (flat timing, clock latency report
and layout figures), `make check-floorplan`, `make xcheck` (four-state
reset simulation), `make check-flow`.

Stages skip themselves when the content of their inputs, and the pinned
thread count of their level, is unchanged.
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
