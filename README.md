# Socotra-MLSE

Socotra-MLSE equalizes and detects one 64 GBd PAM4 backplane lane in ASAP7.
Every valid `lane_clk` cycle it takes 64 seven-bit ADC samples, runs an 8-tap
FFE to a 1+αD target, decides the 64 symbols with a windowed four-state
trellis, undoes the link partner's mod-4 precoder and delivers 128 Gray-coded
bits. Taps and α adapt by sign-sign LMS, and an AHB-Lite register file on
`fabric_clk` loads and reads them. The block is sixteen copies of the hardened
tile `mlse_tile` (four symbol positions each) in two rows around a horizontal
spine that holds the control top `mlse_lane`.

<img src="runs/mlse_lane_release_1_1.png" width="600" alt="Routed mlse_lane of release 1.1, 482.3 x 261.6 µm, M2 to M7 of its GDS (release record, Release 1.1 run)">

## Status

Release 1.1 (commit 606e7a3) is the latest release, built from a clean
checkout (release record, Release 1.1 run). The tile reads `SIGNOFF PASS`. The
top reads `SIGNOFF OPEN` on its mutants alone, and every other sign-off check
of both levels passes in both modes and at every corner. The project's own
clock latency report misses its clock slew target at TT on 2 clock pins
(67.4 ps against 60). The design is therefore **not signed off**.

### Since release 1.1

Main carries changes that no release has built yet, each tried in scratch
runs (release 1.2 closure runs):

* `make check-mutants` proves the top's three data-path mutant survivors
  equal to the RTL on the smallest module that holds each argument, and CI
  runs it with its fault (verification plan, Mutants).
* The clock stage moves the output-register leaf driver that stood 67 µm
  from its loads. On a scratch run of the whole top flow from release 1.1's
  placement the two slow pins read 35.7 and 35.3 ps at TT after the route,
  no clock pin exceeds 60 ps on the final layout, the latency report passes
  at every corner, and sign-off's timing and clock checks pass (setup
  +6.6 ps, hold +16.0 ps, port registers 36.4 ps).
* `scan_en` is timed in the shift mode at both levels, with both shift
  clocks from one source in phase, and the top's hold stage mends its
  nearest loads on the routed layout. On the same scratch run sign-off's
  shift mode passes with it timed (+710.5 ps setup at SS, +16.0 ps hold at
  FF; design review DR44).
* The drv and hold stages route only the nets that they change, which
  leaves every other net's wires as the route stage left them but saves
  little time (38 and 48 min for the drv stage in two scratch runs, 45 min
  in release 1.1), and the specification's insertion split follows the
  measured trees (310 ps to the tile pins, 240 ps inside the tile).

Release 1.2 has not been built.

## Targets and results

Sign-off figures come from each level's whole `signoff run` in the release 1.1
run, and flat figures from the own checks that `make signoff` ran after them
on the same databases (release record, Release 1.1 run). Release 1.0's figures
are in its release record (Release 1.0 run).

| target | limit | 1.1 measured | record |
| --- | --- | --- | --- |
| lane clock, tile | 1.0 GHz at SS | setup +5.4 ps, all modes and corners (sign-off) | release record |
| hold, tile | met at FF | +2.5 ps (sign-off) | release record |
| lane and fabric clocks, top | 1.0 GHz, 400 MHz | setup +10.6 ps at SS, shift +341.3 ps (sign-off); flat +5.4 ps (a tile path), shift +341.3 ps | release record |
| hold, top | met at FF | +14.9 ps in both modes (sign-off); flat +2.5 ps (a tile path), tile to top +7.4 ps | release record |
| lane clock insertion | 590 ps, tiles included | tile 207.5 ps; flat 537.7 ps at SS | release record |
| skew | 100 ps | tile 23.4 ps; flat 77.9 ps at SS over both levels; tile pins spread 23.7 ps | release record |
| port registers from their level's mean | 50 ps | tile 10.2 ps; top 40.8 ps at SS, 32.8 at TT, 28.1 at FF, fabric clock 7.3 ps (sign-off) | release record |
| clock slew at TT | 60 ps | tile 25.7 ps; top 42.5 ps at the flops (sign-off); flat 67.4 ps at every clock pin, 2 over, a miss | release record |
| transition at the tile clock pins | tile's driver model, 29.5 ps at SS | 22.7 to 24.9 ps at SS | release record |
| static IR drop, tile | 0.5 % | 0.091 % at the workload's 23.6 mW (sign-off) | release record |
| static IR drop, top | 2.5 % | 0.85 % VDD, 1.34 % VSS from the bump model (sign-off) | release record |
| routing and DRC | clean | both levels clean (sign-off); the top's route, drv and hold stages ended with 0 violations | release record |
| slew | 320 ps at every corner, tile inputs included | tile 301.4 ps, top 275.4 ps at SS (sign-off); flat none over | release record |
| LVS | clean | both levels pass | release record |
| decisions, taps, α against the model | bit exact | 12 of 12 bench runs on the RTL; the 11 functional runs on both levels' synthesized and final netlists | sign-off `bench`, `gatesim` |
| random valid drop-outs | at least 1 per 100 cycles | 48 drop-outs in 1,958 cycles (longest burst 11, longest valid run 58), bit exact on the RTL and both levels' netlists | bench `dropout`, `gatesim` |
| throughput | 64 symbols per valid word | `FIGURE symbols_per_cycle 64` | bench `workload` |
| adaptation loop | at most 11 cycles | 9 advances | model test |
| coverage | 90 % of lines and branches | tile 100 % and 100 %, top 100 % and 99.1 % | function checks |
| mutants, tile | 85 % of 30 | 30 of 30 | function checks |
| mutants, top | 85 % of 30 | 25 of 30 (24 by the design's own bench), a miss | verification plan, Mutants |
| outline | about 2:1, fixed at RTL freeze | 482.274 x 261.630 µm (1.84:1), 126,177 µm², within the 1.1 goal of 126,178 µm² | specification, Floorplan |
| channels between tiles | at most 12 µm | 1.122 µm | `make check-floorplan` |
| tile start utilization | 58 % | 58.0 % at the floorplan | `make check-floorplan` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5, top on M2-M7; sign-off routing passes at both levels | release record |
| SLVT share | at most 32 % a level | tile 24.1 %, top 6.0 % (final netlists) | `make report-layout` |
| scan chains flushed | every chain | the tile's chain of 3,796 flops and the top's 17 chains (3,887 or 3,888 flops through each tile, 270 on `fabric_clk`), final netlists | `make scan-flush` |
| tile cells | about 25,000, corrected at trial synthesis | 32,558 | area record |
| top's own cells | about 12,000, corrected at trial synthesis | 7,896 | trial synthesis |

## Open items

* Top mutants (`signoff/pending`): 25 of 30 caught with the `scan_gates` extra
  bench (83.3 %, at least 85 %), 24 by the design's own bench, which is what
  counts at the release bars. Sign-off's own analysis did not run on the five
  survivors ("the design is too large"), which are argued unobservable
  (verification plan, Mutants).
* Clock slew at TT (own check `report-latency-TT`, design review DR29): 67.4
  and 67.2 ps at the inputs of the two split buffers of one output-register
  leaf, 2 of 97,328 clock pins over 60 ps, while sign-off passes at 42.5 ps at
  the flops (release record, Release 1.1 run). Changed on main, not yet
  released (DR43).
* The spine centre is the top's most congested region. A scratch rebuild
  whose repairs took another path sent one output-register leaf net of
  `clknet_4_5` over the north tiles at its global route (126.7 ps of clock
  slew at TT on the estimate, port registers 83.5 ps from their mean at SS),
  so any change to the top's placement or repairs can reopen the clock
  check (release 1.2 closure runs, DR43).
* `scan_en` in the shift mode: release 1.1 holds it constant, so its tree
  (1.78 ns at SS to the last `SE` pin on 1.0's layout) is timed by no check
  and the integration notes ask for stopped clocks around a change. The flat
  shift sessions put a rising case on the clock gates' `SE` pins, since
  OpenSTA drops an `ICGx1`'s rising arc when its test enable is held at 1
  (`tests/cases/shift_icg`). Changed on main, not yet released.
* The tile clock pins arrive 275.4 to 299.1 ps at SS, over release 1.1's
  specification of 270 ps (design review DR20). Main's specification gives 310.
* The drv and hold stages each route every net again after changing a few
  nets (45 min each, release record, Release 1.1 run). Changed on main, not
  yet released (DR45).
* The flow's two-corner timing sessions read input budgets tens of picoseconds
  worse than sign-off's one-corner sessions, and its repairs work on those
  figures (design review DR38).
* The tile's SLVT share is 24.1 % (1.0: 11.1 %), as synthesis maps 23.5 % of
  its cells to SLVT with the xp cells (area record, Cell list). Its leakage
  was not figured apart from the total.
* Findings on 1.0's layout that no check judges stay open (design review DR22,
  DR24, DR25), as do the adaptation's limits (DR13, DR14).

## Releases

| release | commit | built by | verdict |
| --- | --- | --- | --- |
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
