# Socotra-MLSE

Socotra-MLSE equalizes and detects one 64 GBd PAM4 backplane lane in ASAP7.
Every valid `lane_clk` cycle it takes 64 seven-bit ADC samples, runs an
8-tap FFE to a 1+αD target, decides the 64 symbols with a windowed
four-state trellis, undoes the link partner's mod-4 precoder and delivers
128 Gray-coded bits. Taps and α adapt by sign-sign LMS, and an AHB-Lite
register file on `fabric_clk` loads and reads them. The block is sixteen
copies of the hardened tile `mlse_tile` (four symbol positions each) in a
ring around a horizontal spine that holds the control top `mlse_lane`.

The design is **not signed off**. Both levels are routed to GDS and have
been through whole `signoff run`s in both modes at every corner.

* Tile: `SIGNOFF OPEN`, 26 checks pass, among them routing (no router
  violation left), LVS, DRC, setup (+1.7 ps) and hold (+2.6 ps) in both
  modes at every corner, clocks, IR drop, gate-level simulation and the
  outline goal. Open: `electrical`, 7 pins of one net 23 ps over the
  320 ps slew limit at SS after routing.
* Top: its fourth whole run passes 21 checks, among them LVS, gate-level
  simulation, crossings, power and now the static drop (1.08 % and 1.48 %
  against 2.5 %). Its verdict is `SIGNOFF FAIL` only because the `ir`
  pending row had become stale; the row is removed. Open: setup -83.7 ps
  and hold -16.0 ps, clocks (slew 81.9 ps at TT, two port registers
  108.6 ps off the mean behind one late clock gate), electrical (23 pins),
  routing and DRC (9 router violations and 12 deck markers, all at one
  M6 strap on the die's north edge), mutants and the tile's verdict. The
  RTL is frozen and the outline fixed (534.492 x 277.290 µm).

![Routed mlse_lane, M2 to M7: sixteen tiles in two rows around the spine](runs/mlse_lane_final.png)

## Targets and results

Figures come from the runs recorded in `runs/` on the commit that carries
this README. "Sign-off" figures are from whole `signoff run`s on the
routed levels (`signoff/mlse_tile.toml`, `signoff/mlse_lane.toml`); the
top's are from its fourth whole run, on the tile's third run (the second
top run is void, see the top routing record). Flow figures are the
flow's own, at SS with 5 % derates and uncertainty, in the functional mode.

| target | limit | measured | run |
| --- | --- | --- | --- |
| lane clock, tile | 1.0 GHz at SS | sign-off setup +1.7 ps, all modes and corners | tile routing |
| hold, tile | met at FF | sign-off hold +2.6 ps | tile routing |
| lane and fabric clocks, top | 1.0 GHz, 400 MHz | sign-off setup -83.7 ps at SS (66 endpoints), flat timing the same | top routing |
| hold, top | met at FF | sign-off -16.0 ps (2 endpoints); flat -16.0 ps func, -19.2 ps shift | top routing |
| lane clock insertion | 590 ps, tiles included | tile 208.8 ps; flat at SS 639.1 ps, a miss | tile routing, top routing |
| skew | 100 ps | tile 20.5 ps; flat at SS 154.4 ps over both levels, a miss; tile pins spread 25.8 ps | tile routing, top routing |
| port registers against their level's mean | 50 ps | tile 11.5 ps; top 108.6 ps at SS on 2 registers behind one late gate, a miss | tile routing, top routing |
| clock slew at TT | 60 ps | tile 40.9 ps; top 81.9 ps (14 pins over) | tile routing, top routing |
| static IR drop in a tile | 0.5 % | 0.092 % at the workload's 27.8 mW (sign-off) | tile routing |
| static IR drop at the top | 2.5 % | 1.08 % VDD, 1.48 % VSS from the bump model (sign-off) | top routing |
| routing and DRC | clean | tile clean; top 9 router violations and 12 deck markers, all at one M6 strap on the north edge | tile routing, top routing |
| LVS | clean | both levels pass | tile routing, top routing |
| decisions, taps, α against the model | bit exact | 11 of 11 bench runs pass, RTL and tile netlists | `signoff --only bench`, tile `gatesim` |
| random valid drop-outs | at least 1 per 100 cycles | 48 drop-outs, longest valid run 58, bit exact | bench `dropout` |
| throughput | 64 symbols per valid word | `FIGURE symbols_per_cycle 64` | bench `workload` |
| adaptation loop | at most 11 cycles | 9 advances | model test |
| coverage | 90 % of lines and branches | tile 100 % and 100 %, top 100 % and 99.1 % | function checks |
| mutants, tile | 85 % of 30 | 30 of 30 | function checks |
| mutants, top | 85 % of 30 | 25 of 30, pending | function checks |
| outline | about 2:1, fixed at RTL freeze | 534.492 x 277.290 µm (1.93:1), a sign-off goal | specification, Floorplan |
| channels between tiles | at most 12 µm | 2.0 µm | `make check-floorplan` |
| tile start utilization | 58 % | 58.0 % at the floorplan, 64 % after the clock tree | `make check-floorplan`, clock trees |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5, top on M2-M7 | tile routing, top routing |
| SLVT share | at most 32 % a level | tile 9.6 %, top 4.2 % (synthesized) | trial synthesis |
| scan chains flushed | every chain | tile chain of 3,796 flops and the top's 17 chains (3,887 or 3,888 flops through each tile chain, 270 on `fabric_clk`) pass on the final netlists | `make scan-flush` |
| tile cells | 25,000 planned | 32,965 | trial synthesis |
| top's own cells | 12,000 planned | 7,896 | trial synthesis |

## Open items

* Tile `electrical` (`signoff/pending`): one net (`_28827_`, an `INVx1`
  with ten loads over 22 by 48 µm) reaches 343 ps of slew at SS after
  routing, within the limit at global route. `repair_design` on the routed
  tile finds it, but an ECO session on the routed database re-routed the
  whole tile and stopped on a connectivity error; the next step is a slew
  margin in the global-route repair, which reruns the tile from global
  route and the top after it.
* Top, every item from its fourth whole run (`runs/top_routing.rst`), each
  a row of `signoff/pending` with its figure:
  * routing and DRC: the M6 VSS strap that the 5.4 µm pitch puts at the
    die's north edge, against the AHB pins there (9 router violations, 12
    markers); the straps' offset is to change;
  * setup -83.7 ps on LMS paths of about 1.1 ns, hold -16.0 ps, and two
    port registers 108.6 ps late: a leaf split put a `BUFx4` on a
    clock-gate net, and the step gate's clock-to-output reads 113.8 ps;
  * clock slew 81.9 ps at TT; electrical: 23 pins over 320 ps at SS;
  * a whole run on the changed pending list (without the stale `ir` row)
    was not made in this session; `ir` alone passes on it.
* The project's own checks on the routed top: flat insertion 639.1 ps and
  skew 154.4 ps at SS miss their limits (590, 100), as does the clock slew
  (258.9 ps at SS on the step gate's clock pin); flat hold -16.0 ps
  (func) and -19.2 ps (shift), tile-to-top hold now +13.2 ps. The flat
  shift-mode setup session reports `scan_en` against the lane to fabric
  bound, a path the mode does not have (the script leaves `scan_en` free),
  which is a weakness of that session.
* A top run made while the tile's own sign-off run was rewriting
  `build/signoff/mlse_tile` counted the tiles at 0 mW and passed `ir`;
  that run is void. Run the tile's sign-off to its end before the top's.
* The top's mutant score (`signoff/pending`): the five survivors show at
  no output within the specification.
* The adaptation's limits found by the model (design review DR13, DR14).
* The locked planned sizes (50,000 cells a tile, 24,000 for the top) are
  twice the requirements' 25,000 and 12,000, so the size check bounds less
  than the requirements do.
* OpenSTA passes no rising clock edge through an ICG whose test enable is
  held at 1, so the project's flat timing leaves `scan_en` free in its
  shift session. `signoff` times the shift mode itself.
* The OpenROAD GUI writes no image on this machine without a display, so
  the routed pictures come from the GDS through KLayout
  (`flow/picture.py`); the placed pictures came from `flow/picture.tcl`.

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
