# Socotra-MLSE

Socotra-MLSE equalizes and detects one 64 GBd PAM4 backplane lane in ASAP7.
Every valid `lane_clk` cycle it takes 64 seven-bit ADC samples, runs an
8-tap FFE to a 1+αD target, decides the 64 symbols with a windowed
four-state trellis, undoes the link partner's mod-4 precoder and delivers
128 Gray-coded bits. Taps and α adapt by sign-sign LMS, and an AHB-Lite
register file on `fabric_clk` loads and reads them. The block is sixteen
copies of the hardened tile `mlse_tile` (four symbol positions each) in a
ring around a horizontal spine that holds the control top `mlse_lane`.

The design is **not signed off** as a whole. The tile is: its fourth
routed run reads `SIGNOFF PASS` in a whole `signoff run` (27 checks, both
modes, every corner). The top is routed to GDS and has been through whole
runs in both modes at every corner.

* Tile: `SIGNOFF PASS`, among them routing, LVS, DRC, setup (+11.7 ps)
  and hold (+4.4 ps), clocks, electrical (worst slew 273.5 ps at SS
  against 320), IR drop, gate-level simulation and the outline goal.
* Top: its fifth run, with Vt swaps on the routed layout, met timing and
  clocks and routed clean, but 3 pins read over the 320 ps slew limit at
  SS, and the project's flat check found 24 when the tiles' input cells
  count (448.2 ps behind tile 11's `x_in` pins), which sign-off does not
  see through the tiles' Liberty views. A stage on the routed top, `drv`,
  puts 36 relays on the slow spine nets, upsizes nine weak drivers, moves
  the west input gate's two far clock split buffers toward their
  registers and routes the top again, which left two M3 spacing markers
  against tile 15's abstract. The next stage, `reroute`, routes that one
  net again with every other net held. The whole run on this commit's
  flow reads `SIGNOFF OPEN`: 28 checks pass, routing, electrical,
  slack, clocks, LVS and DRC among them. Open in sign-off, as a row of
  `signoff/pending`: mutants (25 of 30, the survivors show at no output
  within the specification). The project's own reports add two rows:
  clock slew at TT over every clock pin (84.8 ps against 60, where
  sign-off reads the flops' pins at 56.6 ps) and the flat shift-mode
  setup session's `scan_en` weakness.
  The RTL is frozen and the outline fixed (534.492 x 277.290 µm).

![Routed mlse_lane, M2 to M7: sixteen tiles in two rows around the spine](runs/mlse_lane_final.png)

## Targets and results

Figures come from the runs recorded in `runs/` on the commit that carries
this README. "Sign-off" figures are from whole `signoff run`s on the
routed levels (`signoff/mlse_tile.toml`, `signoff/mlse_lane.toml`): the
tile's fourth run, and for the top the whole run on this commit's flow,
its fifth run through the drv and reroute stages (top routing record,
"Sign-off after the reroute stage"). Flow figures
are the flow's own, at SS with 5 % derates and uncertainty, in the
functional mode; "flat" figures come from `make own-checks` on the same
databases.

| target | limit | measured | run |
| --- | --- | --- | --- |
| lane clock, tile | 1.0 GHz at SS | sign-off setup +11.7 ps, all modes and corners | tile routing |
| hold, tile | met at FF | sign-off hold +4.4 ps | tile routing |
| lane and fabric clocks, top | 1.0 GHz, 400 MHz | sign-off setup +9.0 ps at SS, flat the same | top routing |
| hold, top | met at FF | sign-off +4.1 ps; flat +4.4 ps func and shift, tile to top +18.9 ps | top routing |
| lane clock insertion | 590 ps, tiles included | tile 208.9 ps; flat at SS 531.9 ps | tile routing, top routing |
| skew | 100 ps | tile 19.7 ps; flat at SS 59.8 ps over both levels; tile pins spread 20.9 ps | tile routing, top routing |
| port registers against their level's mean | 50 ps | tile 10.5 ps; top 28.7 ps at SS, 23.1 at TT, 21.2 at FF (sign-off) | tile routing, top routing |
| clock slew at TT | 60 ps | tile 37.5 ps; top 56.6 ps at the flops in sign-off, flat 84.8 ps with 23 clock pins over, a miss | tile routing, top routing |
| static IR drop in a tile | 0.5 % | 0.092 % at the workload's 27.8 mW (sign-off) | tile routing |
| static IR drop at the top | 2.5 % | 1.08 % VDD, 1.48 % VSS from the bump model (sign-off) | top routing |
| routing and DRC | clean | both levels clean in sign-off (top through the reroute stage) | tile routing, top routing |
| slew | 320 ps at every corner | tile 273.5 ps at SS; top 304.0 ps at SS in sign-off, flat none over at SS and FF with the tiles' cells | tile routing, top routing |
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

* The project's clock slew at TT (60 ps at every clock pin), a row of
  `signoff/pending` (`report-latency-TT`): 23 clock pins read over it in the
  flat latency report on this commit's layout: 84.8 ps at the fabric
  clock's root buffer, which the `fabric_clk` pin on the north edge feeds
  over 130 µm of wire across a tile's area, where no cell can stand (the
  port's driver model is a `BUFx4`); 80.2 and 79.3 ps at the first
  clock buffers of tiles 14 and 1, at the ends of the trunk's first
  quarter branch, and 65 to 70 ps at six more tiles'; up to 67.4 ps at the
  top flop tree's leaf buffers in the west strip; 61.6 ps at a clock
  gate's delay buffer. The fifth run's report named only the worst pin
  (99.4 ps at the west input gate's far split, which the drv stage moved).
  The branches that the clock stage draws as one long wire (the trunk's
  quarter branches into the tiles' clock pins, the top flop tree's leaf
  drivers in the west strip) need relays there, and the tree balanced
  again. The fabric clock's root needs its pin where a cell can stand
  beside it, at the spine's end, which changes the interface. Sign-off,
  which reads the flops' clock pins, passes.
* The tile's Liberty views carry no slew limit on their input pins, so
  sign-off's `electrical` check does not see a slow tile input; the
  project's flat timing checks every pin of both levels and stands in
  (`make reports`).
* The reroute stage's scratch router does not hold a new wire's convex
  corners to the held nets: a trial that routed 177 neighbouring nets
  again left 37 corner-spacing markers that only the check after the
  splice and sign-off found (top routing record, "Routing repair on the
  routed top"). The stage therefore routes only the nets with markers.
* Top mutants: the five survivors show at no output within the
  specification (verification plan, Mutants).
* `flow/grt.tcl` serves both levels, so any change to it runs the tile's
  grt stage again, and a slew count with no repair behind it, placed
  between the tile's setup and hold repairs, changed the tile's database
  (top routing record). A top-only order of repairs needs a script of its
  own so that the signed-off tile is not routed again.
* The flat shift-mode setup session reports `scan_en` against the lane to
  fabric bound (-4,140.7 ps), a path that the mode does not have (the
  session leaves `scan_en` free), which is a weakness of that session; a
  row of `signoff/pending` (`report-timing-SS-shift`).
* The flow's incremental global routes have no overflow iterations of
  their own: two trials stopped on `GRT-0116` after repair (top routing
  record).
* Run the tile's sign-off to its end before the top's: a top run made
  while the tile's run was rewriting `build/signoff/mlse_tile` counted
  the tiles at 0 mW.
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
(scan shift simulation), `make reports` (flat timing with every pin's slew,
clock latency report and layout figures), `make check-floorplan`, `make xcheck` (four-state
reset simulation), `make check-flow`.

Stages skip themselves when the content of their inputs, and the pinned
thread count of their level, is unchanged. After routing, the top has a
stage of its own, `drv` (`flow/drv_eco.tcl`: slew relays, weak drivers
upsized, the west input gate's far clock splits moved, every net routed
again, about 45 minutes at 12 threads), then `reroute`
(`flow/reroute.tcl`: the nets of the router's last markers routed again
in a scratch session that holds every other net as special wiring, about
a minute), before the eco stage (Vt swaps and fill) and finish.
Run a top sign-off alone: beside the flat reports (three sessions of
several GB each) it was stopped by the kernel's out-of-memory killer on
this 47 GB machine. `make signoff` runs them one after the other.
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
