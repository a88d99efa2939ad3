# Socotra-MLSE

Socotra-MLSE equalizes and detects one 64 GBd PAM4 backplane lane in ASAP7.
Every valid `lane_clk` cycle it takes 64 seven-bit ADC samples, runs an 8-tap
FFE to a 1+αD target, decides the 64 symbols with a windowed four-state
trellis, undoes the link partner's mod-4 precoder and delivers 128 Gray-coded
bits. Taps and α adapt by sign-sign LMS, and an AHB-Lite register file on
`fabric_clk` loads and reads them. The block is sixteen copies of the hardened
tile `mlse_tile` (four symbol positions each) in two rows around a horizontal
spine that holds the control top `mlse_lane`.

<img src="runs/mlse_lane_adaptation_clock.png" width="600" alt="Routed mlse_lane of the adaptation and clock slew change, 482.3 x 261.6 µm, M2 to M7 of its GDS (adaptation and clock slew runs, Fourth run)">

## Status

Release 1.1 (commit 606e7a3) is the latest release, built from a clean
checkout (release record, Release 1.1 run). The tile reads `SIGNOFF PASS`. The
top reads `SIGNOFF OPEN` on its mutants alone, and every other sign-off check
of both levels passes in both modes and at every corner. The project's own
clock latency report misses its clock slew target at TT on 2 clock pins
(67.4 ps against 60). The design is therefore **not signed off**.

### Since release 1.1

Main carries changes that no release has built yet.

* Design faults of release 1.1, each mended with a test that fails before
  the change (design review DR46 to DR52): LMS steps rounded toward zero,
  the decoder's `b[4i-1]` taken from the tile's own survivor path, `CTRL`
  reset step sizes of 9 and 8 in place of 7 and 6, accumulators that hold
  while words carry no signal, `LANE_RESET` visible from the first transfer
  after a fabric reset, an AHB slave that stays ready through its reset,
  and CI's floorplan check judging the top on a placement of its own.
* Two faults of the design-fault layout, mended with tests that fail before
  the change (design review DR53, DR54): the main tap adapts from the
  outermost slicer pairs alone, so the lane acquires the long-reach channel
  at 0.85 and 0.9 of its gain and 1+0.75D from its reset settings, and the
  clock stages split every tile clock buffer that drove more than eight
  buffers, place a far west-strip group buffer halfway from its parent and
  move a top delay buffer further than 40 µm from its driver halfway
  towards it. The tile's grt stage repairs slew again after its timing
  repairs, the eco stage moves LVT drivers of slow loads to SLVT, the route
  stage's marker session retries past `DRT-1231`, the top runs at 14
  threads, the slicer forms the main tap's gating after the select (DR55),
  the drv stage buffers a slow net beside a driver that it cannot upsize
  (DR56), and the tile's eco stage removes the one supply via stack that a
  router marker meets (DR57).
* The release 1.2 items, tried in scratch runs of 1.1's layout (release 1.2
  closure runs): SAT proofs of the top's three data-path mutant survivors,
  the moved output-register leaf driver, `scan_en` timed in the shift mode,
  and changed-net routes in the drv and hold stages.

The design-fault change was laid out in one run of the whole flow on this
machine from an empty `build/` (design fault runs, second run): tile
`SIGNOFF PASS`, top `SIGNOFF OPEN` on its mutants alone. The adaptation and
clock slew change (design review DR53 to DR57) was laid out in four runs on
this machine (adaptation and clock slew runs). The fourth, on commit
583c85b, ran the tile from its eco stage on the third run's routed tile
(whose earlier stages ran from an empty `build/` with the same inputs and
thread counts) and the top from its floorplan; it is the layout that main
describes. A rebuild of 583c85b from an empty `build/` in one go has not
been run. The tile reads `SIGNOFF PASS` (27 checks); the top reads
`SIGNOFF OPEN` on its mutants alone (28 checks pass), a row that was open
before the change. The project's latency report reads 57.6 ps of clock
slew at TT with no clock pin over 60 ps, and port registers within 34.6 ps
of their level's mean at every corner; the tile starts at 59.8 %
utilization. The own checks that ran on that layout pass (figures below;
adaptation and clock slew runs, Fourth run). The top's mutants stay open,
so the design is **not signed off**, and no release has built this change.

## Targets and results

Sign-off figures come from each level's whole `signoff run`, and flat figures
from the own checks run after them on the same databases: release 1.1's in its
release record (Release 1.1 run), main's from the fourth run of the adaptation
and clock slew change (adaptation and clock slew runs, Fourth run; commit
583c85b). The design-fault run's figures are in the design fault runs record
(second run), release 1.0's in its release record (Release 1.0 run). The
record column names where 1.1's figure is given.

| target | limit | 1.1 measured | main, fourth run | record |
| --- | --- | --- | --- | --- |
| lane clock, tile | 1.0 GHz at SS | setup +5.4 ps, all modes and corners (sign-off) | setup +6.7 ps, all modes and corners (sign-off) | release record |
| hold, tile | met at FF | +2.5 ps (sign-off) | +3.8 ps (sign-off) | release record |
| lane and fabric clocks, top | 1.0 GHz, 400 MHz | setup +10.6 ps at SS, shift +341.3 ps (sign-off); flat +5.4 ps (a tile path), shift +341.3 ps | setup +5.5 ps at SS, shift +818.5 ps (sign-off); flat +5.5 ps, shift +818.5 ps | release record |
| hold, top | met at FF | +14.9 ps in both modes (sign-off); flat +2.5 ps (a tile path), tile to top +7.4 ps | +16.4 ps in both modes (sign-off); flat +3.8 ps in both modes, tile to top +14.4 ps | release record |
| lane clock insertion | 590 ps, tiles included | tile 207.5 ps; flat 537.7 ps at SS | tile 212.7 ps; top registers 490.3 ps mean at SS (sign-off); flat 540.3 ps at SS | release record |
| skew | 100 ps | tile 23.4 ps; flat 77.9 ps at SS over both levels; tile pins spread 23.7 ps | tile 21.9 ps, top registers 74.3 ps (sign-off); flat 75.9 ps at SS over both levels; tile pins spread 25.1 ps | release record |
| port registers from their level's mean | 50 ps | tile 10.2 ps; top 40.8 ps at SS, 32.8 at TT, 28.1 at FF, fabric clock 7.3 ps (sign-off) | tile 10.2 ps; top 32.5 ps at SS, 24.9 at TT, 22.3 at FF, fabric clock 12.3 ps (sign-off) | release record |
| clock slew at TT | 60 ps | tile 25.7 ps; top 42.5 ps at the flops (sign-off); flat 67.4 ps at every clock pin, 2 over, a miss | tile 26.3 ps, top 57.6 ps at the flops (sign-off); flat 57.6 ps at every clock pin, 0 over | release record |
| transition at the tile clock pins | tile's driver model, 29.5 ps at SS | 22.7 to 24.9 ps at SS | 9.0 ps under the tile's driver model at SS | release record |
| static IR drop, tile | 0.5 % | 0.091 % at the workload's 23.6 mW (sign-off) | 0.096 % at the workload's 24.3 mW (sign-off) | release record |
| static IR drop, top | 2.5 % | 0.85 % VDD, 1.34 % VSS from the bump model (sign-off) | 0.87 % VDD, 1.38 % VSS from the bump model (sign-off) | release record |
| routing and DRC | clean | both levels clean (sign-off); the top's route, drv and hold stages ended with 0 violations | both levels clean (sign-off); every route ended with 0 violations, the tile's after three supply via stacks were removed | release record |
| slew | 320 ps at every corner, tile inputs included | tile 301.4 ps, top 275.4 ps at SS (sign-off); flat none over | tile 298.8 ps, top 261.9 ps at SS (sign-off); flat none over | release record |
| LVS | clean | both levels pass | both levels pass | release record |
| decisions, taps, α against the model | bit exact | 12 of 12 bench runs on the RTL; the 11 functional runs on both levels' synthesized and final netlists | sign-off `bench` 16 of 16 items and `gatesim` 24 of 24 at the top | sign-off `bench`, `gatesim` |
| random valid drop-outs | at least 1 per 100 cycles | 48 drop-outs in 1,958 cycles (longest burst 11, longest valid run 58), bit exact on the RTL and both levels' netlists | same case, bit exact on the RTL and both levels' netlists | bench `dropout`, `gatesim` |
| throughput | 64 symbols per valid word | `FIGURE symbols_per_cycle 64` | `FIGURE symbols_per_cycle 64` | bench `workload` |
| adaptation loop | at most 11 cycles | 9 advances | 9 advances | model test |
| coverage | 90 % of lines and branches | tile 100 % and 100 %, top 100 % and 99.1 % | tile 100 % and 100 %, top 100 % and 99.1 % | function checks |
| mutants, tile | 85 % of 30 | 30 of 30 | 30 of 30 | function checks |
| mutants, top | 85 % of 30 | 25 of 30 (24 by the design's own bench), a miss | 25 of 30 (24 by the design's own bench), a miss | verification plan, Mutants |
| outline | about 2:1, fixed at RTL freeze | 482.274 x 261.630 µm (1.84:1), 126,177 µm², within the 1.1 goal of 126,178 µm² | 482.274 x 261.630 µm, unchanged | specification, Floorplan |
| channels between tiles | at most 12 µm | 1.122 µm | 1.122 µm | `make check-floorplan` |
| tile start utilization | 58 % | 58.0 % at the floorplan | 59.8 % at the floorplan (58 ± 2) | `make check-floorplan` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5, top on M2-M7; sign-off routing passes at both levels | as in 1.1; sign-off routing passes at both levels | release record |
| SLVT share | at most 32 % a level | tile 24.1 %, top 6.0 % (final netlists) | tile 22.5 %, top 6.6 % (final netlists) | `make report-layout` |
| scan chains flushed | every chain | the tile's chain of 3,796 flops and the top's 17 chains (3,887 or 3,888 flops through each tile, 270 on `fabric_clk`), final netlists | the tile's chain of 3,864 flops and the top's 17 chains (3,957 flops through each tile, 270 on `fabric_clk`), final netlists | `make scan-flush` |
| tile cells | about 25,000, corrected at trial synthesis | 32,558 | 33,794 after synthesis | area record |
| top's own cells | about 12,000, corrected at trial synthesis | 7,896 | 8,609 after synthesis | trial synthesis |

## Open items

* Top mutants (`signoff/pending`): 25 of 30 caught with the `scan_gates` extra
  bench (83.3 %, at least 85 %), 24 by the design's own bench, which is what
  counts at the release bars. Sign-off's own analysis did not run on the five
  survivors ("the design is too large"), which are argued unobservable, three
  of them by SAT proofs (verification plan, Mutants).
* The tile eco stage's check after a via stack removal runs the router's
  check on the whole tile in two sessions of about 28 GB each (two trial
  copies beside the top's route were stopped by the kernel's out-of-memory
  killer), so the eco stage should not run beside a top stage that routes
  (adaptation and clock slew runs, Fourth run).
* The spine centre is the top's most congested region, so any change to the
  top's placement or repairs can send a clock leaf net over the tiles and
  reopen the clock check (design review DR43).
* The flow's two-corner timing sessions read input budgets tens of picoseconds
  worse than sign-off's one-corner sessions, and its repairs work on those
  figures (design review DR38).
* The tile's SLVT share is 21.4 % after synthesis on main, as synthesis maps
  many of its cells to SLVT with the xp cells (area record, Cell list).
* Findings on 1.0's layout that no check judges stay open (design review DR22,
  DR24, DR25), as do the adaptation's limits (DR13, DR14).

## Releases

| release | commit | built by | verdict |
| --- | --- | --- | --- | --- |
| 1.0 | 428b595 | `make -j2 signoff` from a clean checkout (3 h 14 min), then `make handoff` (release record, Release 1.0 run) | tile and top `SIGNOFF PASS`; at the release bars tile `SIGNOFF PASS`, top `SIGNOFF FAIL` on mutants (25 of 30); own clock latency report misses at TT (`signoff/pending`); not signed off |
| 1.1 | 606e7a3 | `make -j2 signoff` from a clean checkout (4 h 43 min), then `make handoff` (release record, Release 1.1 run) | tile `SIGNOFF PASS`, top `SIGNOFF OPEN` on mutants alone (25 of 30, `signoff/pending`); at the release bars tile `SIGNOFF PASS`, top `SIGNOFF FAIL` on mutants (24 of 30); own clock latency report misses at TT on 2 pins (67.4 ps); not signed off |

## Using it

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus
Verilog, Python 3 with NumPy and pytest, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the project's sign-off command `signoff`,
which alone decides sign-off.

Test command (what CI runs):

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,coverage,mutants` and `signoff run --early` on both levels,
the tile's flow through placement with its gate, and the own checks of the
floorplan and scan targets, the four-state reset and power-up simulations,
the flow gate and the SAT proofs, each with a fault that it must catch. CI does
not finish the tile, so the floorplan check judges the top (outline, tile ring,
channels, pin sides, routing layers, scan flops and chains) on a floorplan,
power grid and placement of its own, built by the top's rules in
`build/ci_top` from an abstract and an SS Liberty of the placed tile. That
folder never feeds the top's real flow.

Build:

    make tile-views      # the tile through routing, GDS and its LEF and Liberty views
    make lane-finish     # the top through routing and GDS
    make signoff         # both levels from a clean checkout, sign-off runs (figures to runs/signoff.csv) and own checks; 4 h 43 min with make -j2 in the release 1.1 run
    make handoff         # GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff
    make bumps           # the top's bump model for sign-off, from its power grid
    python3 model/make_cases.py   # regenerate tests/cases after a change of the model

Own checks, each with a fault target that must fail: `make scan-flush` (scan
shift simulation), `make reports` (flat timing in both modes with every pin's
slew, every scan hop and, in the shift mode, every `SE` pin, fault
`report-scan-enable-fault`; clock latency tables and layout figures),
`make check-floorplan` (both levels' placed databases, the top's from
`FLOORPLAN_LANE_DB` if given), `make xcheck` (four-state reset simulation),
`make power-up` (power-up with a transfer in the AHB address-phase registers),
`make check-flow`, `make check-branch-metrics` (SAT proof against the 1.0
form) and `make check-mutants` (SAT proofs of survivors 2, 3 and 5, fault
`check-mutants-fault`). `make handoff-fault` shows that an empty view stops
the hand-off.

A top sign-off should be run alone, because beside the flat reports (three
sessions of several GB each) it was stopped by the kernel's out-of-memory
killer on this 47 GB machine. `make signoff` runs them one after the other.
Stages skip themselves when their inputs and thread count are unchanged, and
`build/` may be a link to a cache folder.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mlse_pkg.sv` holds `NUM_TAPS` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its channel, its tests and the case generator |
| `tests/` | bench cases (generated) and the project's fault inputs under `tests/cases`, the four-state bench, the scan flush, the SAT proofs under `tests/equivalence` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the project's checks |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
