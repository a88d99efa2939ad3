Top routing
===========

The top was taken from its floorplan through GDS with ``make lane`` (12
threads) on the views of the tile's second routed run, and then judged by
whole ``signoff run signoff/mlse_lane.toml`` runs.

Changes ahead of this run
-------------------------

They came from the global-route trials in the clock tree record:

* Clock wires on M4 to M7, with a rule of double width and spacing on the
  trunk, half and quarter nets.
* Repeaters every 100 µm on the spine's long nets at the tree stage (955
  nets, 1,831 repeaters). OpenROAD warns that spacing below 151 µm adds
  delay on its estimate; 100 µm was kept because the router gave such nets
  M2 (46 ohm/um) where the estimate takes 32.
* An 8 µm west strip (4 µm planned) for the ADC registers, their input
  buffers and their hold buffers. The die is 534.492 x 277.290 µm.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan to placement
     - under 1 minute each
     - 
   * - clock tree
     - 79 s
     - tile flops' mean arrival 518.6 ps; top branches 558 to 572 ps after
       four balance rounds; setup +2.8 ps, hold +9.9 ps with 3,134 hold
       buffers
   * - global route and repair
     - 23 minutes
     - no overflow; setup -46.0 ps (TNS -306.5 ps), hold +9.4 ps
   * - detailed route, 12 iterations
     - 59 minutes
     - 82 violations
   * - finish (extraction)
     - 101 s
     - setup -42.6 ps (TNS -1,478 ps), hold -10.4 ps, 89 % of the core
       with the tiles

The router's violations by iteration:

.. code-block:: text

   iteration   0     1     2     3    4    5    6    7    8    9   10  11  12
   violations  12308 2113  1655  250  129  112  106  106  103  99  88  83  82

81 of the 82 are ``Rect Only`` on M4 and M5 and all of them lie on the
trunk, half and quarter nets, where the double-width wires meet narrower
wires, vias and the tiles' M5 clock pins.

Sign-off
--------

The first whole run (``signoff run signoff/mlse_lane.toml -j 8``) gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   FAIL  slack        27 of 30 items passed
           fail setup/func/SS: -0.042595 ns, u_lms.gen_group[0].tap_q[20]_reg/QN to u_lms.r2_tap_step[58]_reg/D; 81 of 6798 endpoints miss
           fail hold/func/FF: -0.011615 ns, u_input.gen_tile_valid[7].valid_copy_reg/QN to dec_data[7]_reg/SI; 73 of 6796 endpoints miss
           fail hold/shift/FF: -0.011615 ns (same path)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 164.55 ps (at most 60), filled_output_reg/CLK; 27 of 1730 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _10726_/Y 0.3405 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.098 % (at most 2.5), 28.7 mV at gen_tile[10].u_tile
           fail drop/VSS: 4.6304 % (at most 2.5), 32.4 mV at gen_tile[1].u_tile
   FAIL  routing      5 of 8 items passed
           fail rules/Rect_Only/M5: 69, rules/Rect_Only/M4: 12, rules/Metal_Spacing/M4: 1 (all on the trunk nets)
   FAIL  drc          3 of 10 items passed
           fail rule/M4.W.3: 31 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           fail rule/M5.AUX.3: 28 of 'M5 may not bend'
           (and M4.AUX.3 8, M4.S.1 6, M5.W.3 23, M6.W.3 16, M7.W.3 18)
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    2 of 8 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       0 of 1 items passed
           fail mlse_tile: build/signoff/mlse_tile/report.json says FAIL
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL mlse_lane (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, slack, clocks, electrical, levels, record; open: mutants

Diagnosis, from the reports and the layout:

* Trunk rule. The deck forbids widths that are an even multiple of the
  minimum (``M4.W.3`` to ``M7.W.3``) and bends in wide M4 and M5 wires
  (``AUX.3``). A double-width rule is therefore illegal in this kit; all
  82 router violations and 124 of the 130 deck markers come from it. The
  other 6 are M4 spacing (``M4.S.1``), among them at (131.82, 226.08) and
  (275.58, 51.10) µm, within tile outlines; they are not yet diagnosed. The next run
  needs a trunk rule of spacing only (or an odd multiple of width on
  straight M6 and M7 runs), and the trunk's stage delay recovered by
  shorter repeater spacing.
* Crossings and structure were configuration errors, fixed after this run:
  the flat netlist keeps no module prefix on the handshake, shadow and
  snapshot registers, the lane reset's synchroniser entry must come before
  the reset entry, and the 21 unread AHB inputs (``ahb_htrans[0]``,
  ``ahb_hwdata[31:12]``) are listed with their reasons. ``signoff run
  --only crossings,structure`` then passed 8 of 8 and 7 of 7.
* Setup: the worst paths run between gated LMS branches of different
  quarters, launched at 607 ps and captured at 538 ps, so the branches that
  the tree stage balanced on estimates are 70 ps apart on the extracted
  layout, and the path also crosses about 150 µm of repeated wire. The
  ``adc_valid`` copies near the east tiles are the other group (input at
  450 ps into the cycle, 400 µm from the west pin).
* Hold: scan paths from the valid copies to the decision registers, 11.6 ps
  short, in both modes.
* Clock slew: the leaf net of the west input's clock gate joins sinks
  175 µm apart (``tile_window[47]_reg`` at 46 µm and ``filled_output_reg``
  at 209 µm), driven by one BUFx12.
* Static drop: 4.1 % (VDD) and 4.6 % (VSS) at the 275 bump points of each
  rail, against 2.5 %; the worst points are inside tiles. The tile alone
  drops 0.093 % from its straps, so the loss is in the top's grid between
  the bumps and the tiles' M5 straps (M6 and M7 at 10.8 µm, the M8 and M9
  mesh at 25 µm). The grid is to be reworked.
* ``levels`` reads the tile's verdict, which was FAIL on the stale pending
  row for its port buffer; ``record`` had no row for the top yet.

Later whole runs
~~~~~~~~~~~~~~~~

A second whole run with ``--record`` and the corrected configuration ran
at the same time as the tile's own second run, which empties and rewrites
``build/signoff/mlse_tile``. It passed ``crossings`` (8 of 8) and
``structure`` (7 of 7), but its ``power`` counted the tiles at 0 mW
(``macro_power_mw`` 0.0 against 27.97 mW a tile in the first run), so its
``ir`` read 1.61 % at 19.7 mW and passed, and ``levels`` found no tile run
that had judged the tile's GDS. That run's ``ir`` and ``levels`` results
are void. A third whole run, with the tile's folder complete and the
pending rows in place (``signoff run signoff/mlse_lane.toml -j 8
--record``), gave ``ir`` 4.098 % and 4.630 % again, and:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed   (467.2 mW with the tiles)
   PASS  goals        2 of 2 items passed
   OPEN  ir           0 of 2 items passed   (4.098 %, 4.630 %)
   OPEN  levels       0 of 1 items passed   (the tile's verdict is OPEN)
   SIGNOFF OPEN mlse_lane (not signed off): 21 passed; open: mutants, routing, ir, drc, slack, clocks, electrical, levels

Every failure of the third run stands under a pending row with its
figure; its figures are in ``runs/signoff.csv``.

* LVS passes on the flat top with the sixteen tiles.

Own checks on the routed top
----------------------------

Run on the final netlists and SPEF of both levels (``make scan-flush-lane``,
``make report-timing-*``, ``make report-latency-SS``; ``build/reports``).

Scan flush: all 17 chains pass (chains 0 to 15 with 3,887 or 3,888 flops,
the tile's 3,796 and 91 or 92 of the top's; chain 16 with 270 fabric
flops), 155 s.

Flat timing in sta, every tile instance read with its own SPEF (5,089
drivers without parasitics, all of them with no load: the tree builder's
dummy loads inside the tiles and at the top, and the unread AHB inputs):

.. list-table::
   :header-rows: 1

   * - session
     - worst slack
     - note
   * - setup, SS, func
     - -42.6 ps, TNS -1.34 ns
     - the same worst path as sign-off; crossings tile to tile +162.9,
       top to tile +31.5, tile to top +252.2 ps
   * - setup, SS, shift
     - -4,202.8 ps
     - not a path of the mode: the script leaves ``scan_en`` free (OpenSTA
       stops a rising edge at a clock gate held open), and ``scan_en``,
       with its 4 ns shift budget, then meets the 1 ns bound of the lane
       to fabric crossing at ``shadow_alpha[5]_reg/SE``. Sign-off, which
       holds ``scan_en`` at 1, passes shift setup. A weakness of the
       script's shift session, listed
   * - hold, FF, func
     - -27.1 ps, TNS -7.79 ns
     - ADC inputs into ``tile_window`` registers. Flat, the mean arrival
       behind the port budgets is taken over the tiles' flops too (the
       reference is a tile flop at 337 ps), where sign-off takes the top's
       own registers; tile to top -17.1 ps on 74 endpoints
       (``dec_out`` to ``dec_data`` registers), which sign-off, reading
       the tile's Liberty view, does not see
   * - hold, FF, shift
     - -17.1 ps, TNS -0.84 ns
     - the tile to top paths above

Clock latency at SS (``build/reports/clock_latency/SS.txt``):

.. code-block:: text

   tile pin arrivals 289.1 to 305.3 ps, spread 16.1 ps
   tile flops: mean 496.4 to 514.1 ps by tile, skew inside a tile 27.4 ps
   top lane_clk flops (1,460): 543.6 to 616.1 ps, mean 568.5 ps
   all levels lane_clk: 486.4 to 616.1 ps, skew 129.7 ps
   clock slew at most 168.9 ps, at filled_output_reg/CLK
   port registers: 5,561, largest offset from the level's mean 24.9 ps
   FAIL lane_clk insertion 616.1 ps (590 at most)
   FAIL lane_clk skew 129.7 ps (100 at most)

So the top's own flops sit about 60 ps after the tile flops on average and
up to 100 ps after, against the plan's 30 ps, and the latest of them break
the 590 ps insertion limit. Sign-off's ``clocks`` check, which reads the
tiles through their Liberty views, passed latency and skew; the flat
report is the stricter reading and is listed as a miss.

Fourth run: trunk rule, clock feed and power grid
-------------------------------------------------

Changes from the third run's diagnosis (``make lane``, 12 threads, on the
tile's third run; the tree changes are in ``runs/clock_tree.rst``):

* Trunk, half and quarter nets under a rule of double spacing and minimum
  width (``create_ndr -spacing {M4:M7 *2}``), repeaters every 90 µm on the
  trunk and halfway on each half branch.
* Long clock leaves split into groups at most 40 µm wide; branches that
  arrive after the tile flops fed from the half or centre net before the
  balance; hold repaired with a 20 ps margin.
* Top grid: M6 and M7 straps at 5.4 µm (10.8 before), an M8/M9 mesh of
  1.92 µm straps at 6.25 µm (1.6 µm at 25 µm before; the deck's M8.W.5 and
  M9.W.5 allow 2 µm at most); the bump model's feed points written again
  (``make bumps``: each pad feeds every strap of its rail under it, 960 VDD
  and 800 VSS points). A drop estimate of the grid alone (pdn stage, the
  tiles' sign-off power at their M5 pins, the kit's sheet resistances;
  scratch script, not kept) read 4.37 % / 4.92 % for the old grid, which
  sign-off had read as 4.10 % / 4.63 %, and 1.15 % / 1.58 % for the new one.

Flow figures: global route without overflow (39 minutes with repair),
where repair left -105.0 ps of setup and -20.1 ps of hold (359 endpoints
found, 3 buffers inserted, ``RSZ-0064``); detailed route to 9 violations
in 45 minutes; finish -83.7 ps (TNS -1,387 ps), hold -16.6 ps.

Sign-off of the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/mlse_lane.toml --out build/signoff/mlse_lane
--record``, after the tile's own run had ended:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed   (465.4 mW with the tiles)
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mlse_lane:ir: remove the row
           (drop/VDD 1.0751 %, drop/VSS 1.4784 %, at most 2.5)
   OPEN  routing      5 of 7 items passed   (9: M6 and M7 spacing at the north edge)
   OPEN  drc          3 of 4 items passed   (12 M6.S.1 markers at the north edge)
   OPEN  slack        27 of 30 items passed (setup -83.7 ps, hold -16.0 ps)
   OPEN  clocks       11 of 16 items passed (slew 81.9 ps at TT, port registers 108.6 ps)
   OPEN  electrical   7 of 13 items passed  (23 pins over 320 ps at SS)
   OPEN  mutants      1 of 2 items passed   (25 of 30)
   OPEN  levels       0 of 1 items passed   (the tile's verdict is OPEN)
   SIGNOFF FAIL mlse_lane (not signed off): 21 passed; failed: ir; open: mutants, routing, drc, slack, clocks, electrical, levels

The static drop now passes with room (1.08 % and 1.48 % against 2.5 %), so
the ir row is removed from ``signoff/pending``; the run's FAIL verdict
comes from that stale row alone. A run of ``ir`` alone on the changed
pending list is in ``build/signoff/lane_ir_only``; a whole run on it was
not made in this session.

* The spacing-only trunk rule routed clean: the 82 router violations and
  124 deck markers of the wide trunk are gone. All 9 router violations and
  all 12 deck markers now sit at the die's north edge, between the M6 VSS
  strap that the 5.4 µm pitch puts at y = 277.17 µm (``PDN-0110``: no via
  to the M5 straps there) and the AHB pins on that edge.
* Setup -83.7 ps (66 endpoints): LMS paths of about 1.1 ns from the group
  tap registers to the step registers. Clock slew 81.9 ps at TT (164.6
  before). Port registers 108.6 ps off the mean at SS: the step gate's
  clock comes through a ``BUFx4`` that the leaf split put on a clock-gate
  net, and the gate's clock-to-output reads 113.8 ps at SS (29 ps for the
  other gates), so its branch lands about 110 ps after the mean.
* Hold -16.0 ps at FF on 2 endpoints (``dec_data`` into ``r2_tap_step``
  scan inputs), behind the same late branch.

Own checks on the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-flush`` (17 of 17 chains pass, 106 s; its fault breaks chain
5 and fails), ``make report-timing-*``, ``make report-latency-*``,
``make report-layout`` and the fault targets (each failed as expected):

.. list-table::
   :header-rows: 1

   * - check
     - third run
     - fourth run
   * - flat setup, SS, func
     - -42.6 ps
     - -83.7 ps, TNS -1.24 ns
   * - flat hold, FF, func
     - -27.1 ps
     - -16.0 ps, TNS -0.12 ns; tile to top +13.2 ps (414 endpoints)
   * - flat hold, FF, shift
     - -17.1 ps
     - -19.2 ps
   * - insertion at SS, tiles included
     - 616.1 ps
     - 639.1 ps (590 at most), a miss
   * - skew at SS over both levels
     - 129.7 ps
     - 154.4 ps (100 at most), a miss
   * - clock slew
     - 168.9 ps at SS
     - 258.9 ps at SS on the step gate's clock pin, a miss
   * - port registers against the mean at SS
     - 24.9 ps
     - 108.8 ps (2 registers outside 50 ps), a miss
   * - layout figures
     - pass
     - pass (channels 1.96 to 2.01 µm)

The flat shift-mode setup session again reports ``scan_en`` against the
lane to fabric bound (-4,076.8 ps), the listed weakness of that session.

A global-route trial (scratch folder, 4 threads, not kept) with the leaf
split kept off clock-gate nets read +14.5 ps of hold but -156 ps of setup
at global route, against -105.0 ps and -20.1 ps for the fourth run; the
branches are to be balanced on global-route parasitics before that change
is taken.


Fifth run: strap offset, slew margin, group registers and leaf split
--------------------------------------------------------------------

Changes (``make lane``, 12 threads, on the tile's fourth run):

* M6 straps centred on the core's height (``flow/pdn.tcl``): the last strap
  now ends 2.15 µm below the die's north edge, where it stood on the edge
  before. The M8/M9 mesh is unchanged, and ``make bumps`` wrote the same
  feed points.
* The global-route repair aims 25 % below the slew limit at the top
  (``slew_margin``, 15 % in the tile). It found 124 nets over the reduced
  limit and inserted 222 buffers (20 in 11 nets before).
* Group registers halfway from their group's middle to the die's centre
  (``group_pull`` 0.5): the west groups at x = 202.7 µm, the east ones at
  333.8 µm (137 and 399 µm before).
* Long leaves are split only where all sinks are flops (clock tree record),
  so that no clock gate is driven through a split buffer, and a leaf whose
  driver stands more than 40 µm from its sinks gets a buffer halfway (none
  in this run).

Flow figures: at the tree stage the branch means lie within 514.0 to 527.5
ps against the tile flops' 529.2 ps. Global route without overflow (17
extra iterations, 14 minutes with repair), where repair left -10.4 ps of
setup (TNS -23.6 ps) and +14.9 ps of hold, against -105.0 ps and -20.1 ps
in the fourth run. Detailed route in 50 minutes:

.. code-block:: text

   11466 2108 1500 35 6 6 0

Finish: setup -18.8 ps (TNS -202.6 ps), hold +11.2 ps.

Sign-off of the fifth run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/mlse_lane.toml --out build/signoff/mlse_lane
--record``, after the tile's own run had ended (tile ``SIGNOFF PASS``):

.. code-block:: text

   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row mlse_lane:routing: remove the row
   FAIL  drc          (the same for the row mlse_lane:drc)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire2005/A 0.3676 ns (at most 0.32), wire1092/A 0.3432 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.018839 ns (at least 0), u_lms.gen_group[0].tap_q[0]_reg/QN to u_lms.r2_tap_step[3]_reg/D; 31 of 6798 endpoints miss, by 0.2026 ns in all
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/lane_clk: 0.056614 ns (at most 0.05), filled_alpha_reg/CLK at 0.5521, mean 0.4955; 1 of 600 port registers over
   OPEN  mutants      1 of 2 items passed   (25 of 30)
   SIGNOFF FAIL mlse_lane (not signed off): 23 passed; failed: routing, drc; open: mutants, slack, clocks, electrical

The FAIL verdict comes from the routing and drc rows, under which nothing
fails any more: the router left no violation and the deck no marker, so
both rows are removed. Hold passes in both modes at every corner (+4.1 ps
at FF), as do the clock slew at TT and the port registers at TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - fourth run
     - fifth run
   * - setup at SS, func
     - 0
     - -83.7 ps, 66 endpoints
     - -18.8 ps, 31 endpoints
   * - hold at FF
     - 0
     - -16.0 ps
     - +4.1 ps
   * - router violations, deck markers
     - 0
     - 9, 12
     - 0, 0
   * - pins over the slew limit at SS
     - 0
     - 23 (worst 363.7 ps)
     - 3 (worst 367.6 ps)
   * - clock slew at TT
     - 60 ps
     - 81.9 ps
     - within the limit
   * - port registers against the mean at SS
     - 50 ps
     - 108.6 ps
     - 56.6 ps
   * - power with the tiles
     - none set
     - 465.4 mW
     - 464.7 mW

What is left, read from the fifth run's database:

* Setup: the worst path runs from ``u_lms.gen_group[0].tap_q[0]_reg`` (x =
  194.7 µm) through five repeaters to the group sum adders at x = 278 µm
  and back to ``u_lms.r2_tap_step[3]_reg`` at x = 206 µm, 185 ps of
  repeated wire in a path of 1.46 ns. The placer puts the adders between
  the groups' middle and the lane sum registers (x = 246 to 271 µm), and
  the step and accumulator registers west of them (186 to 247 µm). The
  paths from the tiles into the group registers keep 130 ps or more
  (group 0), so the groups can move further in.
* Electrical: ``net2006`` runs 96 µm from a ``BUFx12f`` at x = 168.5 µm to
  the next repeater (``wire2005``), with a branch to tile 3's pin, and
  reads 367.6 ps at SS after routing. The 25 % margin at global route did
  not reach it.
* Clocks: ``filled_alpha_reg`` arrives 56.6 ps after the port registers'
  mean at SS (552.1 ps against 495.5 ps).

Trials after the fifth run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran in a scratch folder on the fifth run's inputs and was not kept.

* Group registers at 0.8 of the way to the centre and the spine's
  repeater spacing at 60 µm: 4,195 repeaters in 2,047 nets at the tree
  stage (1,857 in 980 nets at 100 µm). Its global route was still removing
  overflow at its 30th extra iteration after 29 minutes and was stopped.
* Group registers at 0.7 of the way, repeaters at 100 µm: the initial
  global route converged, but the incremental route after the timing
  repair stopped the stage with ``GRT-0116`` (congestion). A trial of the
  fifth run's own settings at 6 threads (on the tile's third-run views)
  stopped the same way after ``repair_design``, where the 12-thread run
  passed. The incremental routes have no overflow iterations of their own,
  so a stage can fail on a small overflow. This is a weakness of the flow
  that is not fixed.
* A repair on the routed layout with resizing and buffering, then
  ``global_route -start_incremental`` / ``-end_incremental`` with the wires
  of the 202 touched nets destroyed, and ``detailed_route``: the repair read
  +5.2 ps (6 buffers, 61 cells resized, 51 of them Vt swaps), but the
  router took up every net of the top, 713,287 violations at 40 % of its
  first pass, and was stopped.

Fifth run with Vt swaps on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eco stage (``flow/eco.tcl``) now extracts the routed top, reads the
parasitics at both corners and moves combinational cells on paths within
5 ps of failing from LVT to their SLVT twins, one cell per path and round,
until no path is left. The twins share footprint and pins, so no wire
changes. On the fifth run's routed database:

.. code-block:: text

   worst slack max -18.8
   swap round 0: 43 endpoints within 5 ps, 43 cells to SLVT
   swap round 1: 0 endpoints within 5 ps, 0 cells to SLVT
   cells moved to SLVT: 43
   worst slack max 9.7

Finish: setup +9.7 ps, hold +11.2 ps. The slack row was removed from
``signoff/pending`` ahead of the whole run below.

Sign-off of the Vt swaps
~~~~~~~~~~~~~~~~~~~~~~~~

The first whole run (``-j 8 --record``) was stopped by the kernel's
out-of-memory killer (the sign-off process at 11.8 GB) while the flat
reports of ``make own-checks`` ran beside it, and gave no verdict. Run
again alone:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  routing      5 of 21 items passed
           fail rules/Min_Area/M2: 13611 in .../routing/violations.txt
   FAIL  drc          3 of 9 items passed
   OPEN  clocks       15 of 16 items passed  (filled_alpha_reg 56.6 ps, unchanged)
   OPEN  electrical   7 of 13 items passed   (3 pins at SS, unchanged)
   OPEN  mutants      1 of 2 items passed    (25 of 30)
   SIGNOFF FAIL mlse_lane (not signed off): 24 passed; failed: routing, drc; open: mutants, clocks, electrical

Setup passes at every corner in both modes (+9.65 ps), but the layout lost
the router's patches: the eco stage had extracted the routed top in the
same session that wrote it, and the extraction drops them (the finish stage
writes its views ahead of its own extraction for the same reason). The
record (``runs/signoff.csv``) holds this run's figures.

The swaps are now chosen in a session of their own (``flow/vt_swap.tcl``,
which writes the list), and the eco stage applies the list to the routed
database it read. The same 43 cells moved, finish read +9.7 ps and +11.2
ps again, and a partial run on the result
(``signoff run --only routing,slack,lvs -j 4``, scratch output folder, on
a pending list that still held the slack and routing rows) read:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row mlse_lane:slack: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row mlse_lane:routing: remove the row
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.00965 hold_slack_ns=0.004118

So routing, slack and LVS pass on the committed flow's layout.

Whole run of the committed eco stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run (``signoff run signoff/mlse_lane.toml -j 8 --record``, alone
on the machine, 50 minutes of it in ``drc``) on the database that the
committed flow rebuilds (commit 9567213, every stage skipped by ``make
lane``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire2005/A 0.3676 ns (at most 0.32), wire1092/A 0.3432 ns (at most 0.32)
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/lane_clk: 0.056614 ns (at most 0.05), filled_alpha_reg/CLK at 0.5521, mean 0.4955
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   figures: ... power_mw=464.7 period_ns=1 setup_slack_ns=0.00965 hold_slack_ns=0.004118 ...
   SIGNOFF OPEN mlse_lane (not signed off): 26 passed; open: mutants, clocks, electrical

Routing and the deck pass on the Vt-swapped layout, and the verdict is
open only on the three pending rows. The figures equal the record's, so
``runs/signoff.csv`` did not change. The deck ran on the 303 windows that
the command draws, not on all 1,512 of the die.

Trials on the last two top items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both open top items trace to wires that the flow did not look at again.

* ``clocks``: ``filled_alpha_reg`` and three more port registers hang on
  the far group of the west input gate's split leaf. Its group buffer
  (``..._split11354``, x = 196 µm) stands 112 µm from the ``BUFx12`` that
  drives it (x = 84 µm), with no repeater between them; flat timing reads
  99.4 ps of clock slew at its input at TT, and its stage 72 to 76 ps at SS.
* ``electrical``: the grt stage's own closing report (global-route
  estimate) still lists 16 pins over the limit, among them
  ``wire1092/A`` at 583.8 ps and ``wire2005/A`` at 467.2 ps: the setup and
  hold repairs and their incremental routes came after the slew repair,
  and nothing repaired slew again.

Each trial ran in a scratch copy of the repository on the fifth run's
inputs; none was kept.

* A relay buffer halfway between a split leaf's driver and any group
  buffer more than 40 µm from it (three relays at the top), and a second
  slew repair at the end of the grt stage. The clock stage placed the
  relays at x = 143.5, 140.4 and 339.6 µm. The grt stage stopped at the
  incremental route after the first slew repair (122 slew violations, 224
  buffers in 106 nets):
  ``[WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%``,
  ``[ERROR GRT-0116] Global routing finished with congestion``. This is
  the incremental route's weakness recorded above, met again by a small
  change of the placement.
* The same with the incremental routes allowed to leave congestion
  (``-allow_congestion``): the setup repair that followed stayed in its
  first iteration for 23 minutes (the fifth run's whole grt stage took
  14), since each incremental update then routes again every net through
  the congested gcells. Stopped.
* A full global route, with its overflow iterations, after each repair in
  place of the incremental routes: each route converged (4 to 9 minutes),
  19 pins were over the limit after the timing repairs and 9 after the
  last slew repair and its route (``wire1981/A`` 429.4 ps), and the stage
  closed at setup -24.9 ps and hold -19.7 ps, where the hold repair had
  left +19.6 ps on the route before. Hold that far from met at global
  route was not worth a detailed route, which was stopped.
* A separate script for the top's global route: a full global route after
  the first slew repair (in place of the incremental route that stopped on
  ``GRT-0116``), a second slew repair between the setup and the hold
  repair, and the incremental route after the hold repair as before. The
  full route converged (4 minutes), the setup repair closed at -38.4 ps
  (the fifth run's, on its incremental route, at +8.3 ps) and 18 pins were
  over the limit after it. The second slew repair, on the incremental
  parasitics that the setup repair had left, was still in its first
  iteration after 40 minutes and was stopped.

A note for any change of ``flow/grt.tcl``: it is an input of the tile's
grt stage too. A slew count (``sta::max_slew_violation_count``) placed
between the tile's setup and hold repairs, with no repair behind it,
changed the tile's global-route database (the stage's log was the same
but for run times), so the signed-off tile would have been routed again.
A slew count after the last incremental route left it byte for byte the
same. Changes for the top belong in a script of its own.

West input gate in SLVT
~~~~~~~~~~~~~~~~~~~~~~~

The eco stage moves ``u_input.u_west_gate.u_icg`` from ``ICGx1`` RVT to
its SLVT twin after the data-path swaps (clock tree record, "Top: the
west input gate in SLVT"). Eco log: ``cells moved to SLVT: 43``,
``clock gate u_input.u_west_gate.u_icg moved to ICGx1_ASAP7_75t_SL``,
``router violations left: 0``; finish setup +9.7 ps, hold +12.7 ps. The
clocks row was taken out of ``signoff/pending`` before the run. Whole run
(``-j 8 --record``, alone but for the scan flush during the deck):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire2005/A 0.3676 ns (at most 0.32), wire1092/A 0.3432 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/lane_clk: 0.046356 ns (at most 0.05), filled_alpha_reg/CLK at 0.5414, mean 0.495
           port_skew/func/TT/lane_clk: 0.042612 ns (at most 0.05), filled_alpha_reg/CLK at 0.4423, mean 0.3996
           port_skew/func/FF/lane_clk: 0.039971 ns (at most 0.05), filled_alpha_reg/CLK at 0.3882, mean 0.3482
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.00965 hold_slack_ns=0.004411 ...
   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: mutants, electrical

``filled_alpha_reg`` moved from 552.1 to 541.4 ps at SS (10.7 ps), and
sign-off hold from +4.1 to +4.4 ps. The record holds this run's figures.

Own checks on the final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the databases of the run above, after it ended: ``make scan-flush``
(tile 1 of 1, top 17 of 17 chains; its fault breaks chain 5 and fails),
``make -k -j 3 reports``, ``make -k -j 3 reports-fault`` (each fault
target failed as expected), ``make check-floorplan``,
``check-floorplan-fault``, ``xcheck`` and ``xcheck-fault``.

.. list-table::
   :header-rows: 1

   * - check
     - fifth run with Vt swaps
     - with the west input gate in SLVT
   * - flat setup, SS, func
     - +9.7 ps
     - +9.7 ps
   * - flat hold, FF, func and shift
     - +4.4 ps; tile to top +18.1 ps
     - +4.4 ps; tile to top +18.1 ps
   * - insertion at SS, tiles included
     - 561.0 ps
     - 549.5 ps (590 at most)
   * - skew at SS over both levels
     - 88.9 ps
     - 77.5 ps (100 at most)
   * - port registers against the mean
     - a miss at SS
     - 45.6 ps at SS, 42.2 ps at TT, none outside 50 ps at FF
   * - clock slew at TT
     - 99.4 ps at the far split buffer's input, a miss
     - 99.4 ps there, a miss (the wire is unchanged)
   * - flat setup, SS, shift
     - -4,148.4 ps on ``scan_en`` (the session's weakness)
     - the same

The shift-mode setup session and the clock slew at TT stop ``make
reports``, which is why it ran with ``-k``.

Slew on the routed top, the tiles' inputs included
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads each tile through its Liberty view, whose input pins carry
no slew limit, so its ``electrical`` check saw 3 pins over 320 ps at SS on
the routed top. The project's flat timing (``flow/reports/flat_timing.tcl``)
now also checks every leaf pin of both levels against its Liberty limit.
On the databases of the whole run above (commit ``d3788af``), ``make
report-timing-SS-func`` failed it:

.. code-block:: text

   pins over their slew limit at SS: 24
     gen_tile[11].u_tile/hold2772/A                                 448.2 ps (limit 320.0)
     gen_tile[4].u_tile/hold2454/A                                  445.2 ps (limit 320.0)
     gen_tile[11].u_tile/hold2770/A                                 420.4 ps (limit 320.0)
     ...
     wire2005/A                                                     367.6 ps (limit 320.0)
   FAIL max slew at SS: 24 pins over their limit, worst gen_tile[11].u_tile/hold2772/A 448.2 ps

(the log's lines printed the limit and slew in swapped columns then; the
format was corrected before any later run). The 20 printed are 18 hold
buffers behind tiles' ``x_in`` pins and two spine repeaters. On the routed extraction 37 nets
had a load over 280 ps at SS, each a spine net that the router took round
on M2: ``net1939`` runs 89 µm from its repeater to tile 4's ``x_in[9]``
with 6.1 kΩ and 69 fF extracted (444 ps at the pin), and eight nets to
tiles 14 and 15 are driven by ``INVx1``. The new fault target ``make
report-slew-fault`` (a 100 ps limit from ``tests/faults/slew_limit_100ps.sdc``)
fails as expected, with tile cells among the slowest pins.

The repair is a new stage between route and eco, ``drv``
(``flow/drv_eco.tcl``), on the routed top: parasitics from a session of
their own (``flow/extract.tcl``), then one ``BUFx12f`` relay halfway from
the driver to the farthest load over 280 ps, driving every load nearer to
it than to the driver; nets whose halfway points all lie on a tile are
left (``ahb_hready``, 304.0 ps). Every other cell is locked while the new
and changed cells are legalised, and their nets get new global routes
(``global_route -start_incremental`` / ``-end_incremental``).

* First trial: 36 relays, and the west input gate's far split buffer
  (``..._split11354``, 112 µm from its driver) moved 70 % of the way to its
  four registers as a ``BUFx8`` SLVT; the wires of the 74 cut nets were
  removed and the router run for 12 iterations. It handled every net
  (88,611 vertical wires in track assignment, the route stage 88,342) and
  kept two M3 spacing markers between ``drv_relay_net_7744`` and tile 12's
  edge from the 4th iteration to the 12th. On that layout: finish setup
  +8.1 ps after 44 Vt swaps, hold +13.1 ps, no cell pin over 320 ps in the
  finish stage's report; port registers at most 31.6 ps from their mean at
  SS and 30.5 ps at TT (own latency report on the finish views, 45.6 ps
  before). The own clock slew at TT read 93.0 ps at the other far split
  (``..._split11352``, 120 µm from its driver), and listing every clock
  pin over 60 ps, which the report now does, gave 24 (below).
* Second trial: the nine ``INVx1`` drivers of slow nets upsized to
  ``INVx3``, both far splits moved 65 % of the way as ``BUFx8`` SLVT, up to
  20 router iterations. The router stopped in its 2nd iteration on
  ``[ERROR DRT-1231] Pin u_fabric.snap_tap\[33\]_reg/SI does not have
  access point``, a register with no new or changed cell within 5 µm.
* Third trial: the same edits, with every net's wires removed before the
  router, so that it routes every net from its global route as the route
  stage does. Its violations fell as the route stage's had (11,684, 2,318,
  1,498, 67, 9, 5, 5, 2 against 11,466, 2,108, 1,500, 35, 6, 6, 0), but two
  M3 spacing markers stayed from the 7th iteration to the 20th, again
  against a south tile's edge at y = 127.8 µm: ``_00789_`` (tile 15, at
  x = 21.6 and 27.2 µm), a net from the west strip along the spine's lower
  edge to the upsized ``_10429_``. The tile's abstract obstructs M1 to M5 up
  to its edge, and each marker is an M3 line end 13 nm from it.
* Fourth trial: the same, with a strip of M3 blockage one track (36 nm)
  wide along each tile edge that faces the spine during the route. The
  router was left with 13 M3 spacing markers from its 6th iteration to its
  10th and was stopped there.

The committed stage is the third trial's. Its route reaches GDS with the
two markers at tile 15, which ``signoff/pending`` listed under
``routing`` until the reroute stage below. Eco stage: 47 cells to SLVT
(setup -22.2 to +9.0 ps on the stage's extraction), finish setup +9.0 ps,
hold +12.8 ps, no cell pin over 320 ps. The ``RESULT`` section at the end
of the drv stage's log did not count in this run: the extraction there did
not replace the parasitics read at the start, so its slacks and slews were
those of the layout before the stage (-18.8 ps, 106.3 ps at the moved
split's input). The section now reads a SPEF written by its own
extraction session; run again on the unchanged route, the stage wrote a
byte-identical database and read setup -22.2 ps, hold +14.2 ps, no pin
over 320 ps and 11 over the stage's 280 ps target at SS (worst
``wire3274/A``, 304.0 ps, the ``ahb_hready`` net that has no relay).

Sign-off of the drv stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The electrical row was taken out of ``signoff/pending`` and a routing row
put in for the two markers. Whole run (``-j 8 --record``, alone):

.. code-block:: text

   PASS  electrical  13 of 13 items passed
           slew/func/SS pass 0 pins over; worst wire3274/A 0.304 ns (at most 0.32)
           slew/func/TT pass 0 pins over; worst wire3274/A 0.2853 ns (at most 0.32)
           slew/func/FF pass 0 pins over; worst wire3274/A 0.2762 ns (at most 0.32)
   PASS  slack       30 of 30 items passed
           setup/func/SS pass 0.008972 ns, u_lms.gen_group[0].tap_q[19]_reg/QN to u_lms.r2_tap_step[58]_reg/D
           hold/func/FF pass 0.004138 ns, adc_valid to u_input.gen_tile_valid[0].valid_copy_reg/D
   PASS  clocks      16 of 16 items passed
           port_skew/func/SS/lane_clk pass 0.028675 ns (at most 0.05), u_input.gen_tile_valid[2].valid_copy_reg/CLK at 0.4651, mean 0.4938
           slew/func/TT pass 56.563 ps (at most 60), tile_window[900]_reg/CLK; 0 of 1730 pins over
           port_skew/func/TT/lane_clk pass 0.02313 ns (at most 0.05)
           port_skew/func/FF/lane_clk pass 0.021212 ns (at most 0.05)
   OPEN  routing     5 of 6 items passed
           fail rules/Metal_Spacing/M3: 2 ..., _00789_ and inst:gen_tile[15].u_tile at 21.573 127.806 um, _00789_ and inst:gen_tile[15].u_tile at 27.225 127.806 um
   PASS  lvs         7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  ir          2 of 2 items passed
   OPEN  mutants     1 of 2 items passed
   figures: ... wire_length_um=4.9354e+05 power_mw=464.74 setup_slack_ns=0.008972 hold_slack_ns=0.004138 ...
   SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: mutants, routing

The deck passes on the windows that the command draws: the markers are
against the tile's abstract, whose obstruction reaches the tile's edge on
M1 to M5. The port registers' largest offset went from 46.4 to 28.7 ps at
SS. The record holds this run's figures.

Own checks after the drv stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the databases of the run above, after it ended: ``make scan-flush
SCAN_LANE_REQUIRED=1`` (tile 1 of 1, top 17 of 17 chains) and
``scan-flush-fault`` (chain 5 broken, fails alone as expected), ``make -k
-j 3 reports``, ``make -k -j 3 reports-fault``, ``make -k check-floorplan
check-floorplan-fault xcheck xcheck-fault``.

.. list-table::
   :header-rows: 1

   * - check
     - fifth run, west input gate in SLVT
     - through the drv stage
   * - flat setup, SS, func
     - +9.7 ps
     - +9.0 ps
   * - flat hold, FF, func and shift
     - +4.4 ps; tile to top +18.1 ps
     - +4.4 ps; tile to top +18.9 ps
   * - flat slew against each pin's limit, tiles' cells included
     - 24 pins over at SS (448.2 ps), checked once on these views
     - none over at SS or FF
   * - insertion at SS, tiles included
     - 549.5 ps
     - 531.9 ps (590 at most)
   * - skew at SS over both levels
     - 77.5 ps
     - 59.8 ps (100 at most)
   * - port registers against the mean
     - 45.6 ps at SS, 42.2 ps at TT
     - 30.3 ps at SS, 23.7 ps at TT, 39.8 ps at FF (50 at most)
   * - clock slew at TT
     - 99.4 ps at the far split's input, a miss (only the worst pin listed)
     - 84.8 ps at ``clkbuf_0_fabric_clk/A``, 23 pins over 60 ps, a miss
   * - flat setup, SS, shift
     - -4,148.4 ps on ``scan_en`` (the session's weakness)
     - -4,140.7 ps, the same path

The report lists the 20 slowest of the 23 clock pins over 60 ps at TT:
the fabric clock's root buffer and the delay buffer behind it (84.8,
83.8 ps); the first clock buffer of eight tiles (80.2 ps in tile 14 and
79.3 ps in tile 1, the two ends of the trunk's first quarter branch, then
65 to 70 ps); nine of the top flop tree's leaf buffers in the west strip
(61.8 to 67.4 ps), which hang on two branches of 45 to 80 µm from a
``BUFx12`` each; and a clock gate's delay buffer (61.6 ps). The other
three read between 60 and 61.6 ps. Sign-off reads the flops' clock pins
(56.6 ps at most) and passes. The fix belongs in the clock stage: relays on those branches and
the tree balanced again.

Routing repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every call of the router on the routed top takes up every net, so the two
markers of ``_00789_`` are mended by a stage of their own, ``reroute``
(``flow/reroute.tcl``), between drv and eco. It reads the nets named in
the drv stage's last router report, writes the routed top as DEF and turns
every other net into special wiring (``flow/hold_nets.py``: each wire,
patch and via as a flush-ended special path or via), so that a scratch
session (``flow/reroute_nets.tcl``, 8 threads) can route only the named
nets. Their new wires are read back into the database with ``read_def
-floorplan_initialize``, and the router's check is run over the new wires
and the old markers with 5 µm around them, once on the layout before the
stage (in a session of its own) and once after. A marker counts when it is
new or names a rerouted net.

Each marker is a via from the first M2 track beside the tile
(y = 127.827 µm) whose M3 landing reaches y = 127.813 µm, 13 nm from the
tile's obstruction. The router flags it and still keeps it.

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - scratch router's last count
     - on the routed top
   * - ``_00789_`` alone
     - 1
     - 2 (the same kind at x = 22.3 and 30.4 µm, from the 1st iteration to the 20th)
     - not spliced
   * - with an M3 strip of 18 nm outside each tile edge in the scratch session
     - 1
     - 4 (the same two, and each landing a short with the strip)
     - not spliced
   * - every signal net with a wire within 1.5 µm of a marker, M3 strip
     - 177
     - 22 (11 landings of 7 nets on the same edge track at tiles 14 and 15, each a spacing marker and a short with the strip)
     - not spliced
   * - the same 177 nets, an M2 strip of 30 nm over that track
     - 177
     - 0 from the 14th iteration
     - 36 new corner-spacing markers in the stage's check; ``signoff run --only routing``: 37 (34 on M3, 1 on M2, 2 on M5)
   * - ``_00789_`` alone, M2 strip (committed)
     - 1
     - 0 from the 3rd iteration
     - 0 new markers (14 in the area before, 12 after); ``signoff run --only routing`` passes

The scratch router reported none of the corner-spacing markers, so it
does not hold a new wire's convex corners to the held nets' special
wiring, and each rerouted net can break that rule against its
neighbours. The fewer nets are routed
again, the fewer neighbours. Apart from the two markers of ``_00789_``,
the area check found 12 markers before and after, on nets that the stage
does not touch (``_00821_``, ``net5343``, ``net6378``), and sign-off's routing check, which reads
the whole layout, does not report them. The committed stage took 62 s;
eco chose the same 47 Vt swaps, finish read setup +9.0 ps and hold
+12.8 ps, as before the stage.

Sign-off after the reroute stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing row was taken out of ``signoff/pending`` once ``signoff run
--only routing`` had passed on the stage's layout. Whole run (``-j 8
--record``, alone, 51 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 617 s
   PASS  electrical   13 of 13 items passed, 217 s
           slew/func/SS pass 0 pins over; worst wire3274/A 0.304 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 217 s
           setup/func/SS pass 0.008972 ns, u_lms.gen_group[0].tap_q[19]_reg/QN to u_lms.r2_tap_step[58]_reg/D
           hold/func/FF pass 0.004138 ns, adc_valid to u_input.gen_tile_valid[0].valid_copy_reg/D
   PASS  clocks       16 of 16 items passed, 299 s
           port_skew/func/SS/lane_clk pass 0.028675 ns (at most 0.05)
           slew/func/TT pass 56.563 ps (at most 60), tile_window[900]_reg/CLK; 0 of 1730 pins over
   PASS  lvs          7 of 7 items passed, 696 s
   PASS  ir           2 of 2 items passed, 797 s
           drop/VDD pass 1.075 % (at most 2.5); drop/VSS pass 1.4743 % (at most 2.5)
   OPEN  mutants      1 of 2 items passed, 1743 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 3059 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   SIGNOFF OPEN mlse_lane (not signed off): 28 passed; open: mutants

Every figure other than routing equals the drv stage's run: the stage
changed one net's wires. The record holds this run's figures.

Own checks after the reroute stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the databases of the run above, after it ended, the same commands as
after the drv stage (``make own-checks`` step by step, ``reports`` with
``-k``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - 17 of 17 top chains and the tile chain pass; the fault target fails on chain 5 alone
   * - flat setup, SS, func
     - +9.0 ps
   * - flat hold, FF, func and shift
     - +4.4 ps; tile to top +18.9 ps
   * - flat slew against each pin's limit
     - none over at SS or FF
   * - insertion and skew at SS, both levels
     - 531.9 ps and 59.8 ps
   * - port registers against the mean
     - 30.3 ps at SS, 23.7 ps at TT, 21.4 ps at FF (50 at most)
   * - clock slew at TT
     - 84.8 ps at ``clkbuf_0_fabric_clk/A``, 23 pins over 60 ps, a miss (``signoff/pending``, ``report-latency-TT``)
   * - flat setup, SS, shift
     - -4,140.7 ps on ``scan_en``, the session's weakness (``signoff/pending``, ``report-timing-SS-shift``)
   * - layout figures, floorplan checks, four-state reset simulation
     - pass
   * - fault targets
     - every one fails as expected

The table after the drv stage gives 39.8 ps for the port registers at FF;
this run reads 21.4 ps with the same SS and TT figures, on a layout in
which one data net changed. The difference was not traced. The two misses
of the project's own reports now stand in ``signoff/pending`` under keys
without a colon, which sign-off leaves to the project.
