Adaptation and clock slew runs
==============================

This change takes the main tap's statistic from the outermost slicer pairs
alone (tile RTL), splits every tile clock buffer that drives more than
eight buffers, and places the far group buffer of a top clock leaf split
along y halfway from its parent (design review DR53, DR54). The outline,
the pins and the lane pitch stay. Both levels were laid out again on this
machine in one ``make -j2 lane`` from commit 1bec70e, with the design-fault
run's folder as ``build/``, so every stage whose inputs changed ran again:
the tile from synthesis, the top from its floorplan. 8 threads a stage, as
the Makefile pins them.

Tile
----

Synthesis gave 34,144 cells, 21.4 % SLVT (design-fault run: 33,157 and
23.3 %); the main tap's gating adds one flop and a few gates, and the rest
of the difference is the synthesis of the same logic.

First route
~~~~~~~~~~~

From commit 1bec70e:

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
synth        87 s
floorplan    9 s
pdn          19 s
place        90 s                61 % utilization after placement
cts          109 s               six buffers split (trellis gates of steps
                                 7 to 11, ``s1_clk``); balance target
                                 237.5 ps (232.6 ps before); setup +6.3 ps,
                                 hold +5.3 ps on the estimate
grt          214 s               no overflow, setup +5.8 ps, hold +6.0 ps
route        2,913 s             0 violations
eco          66 s                36 cells to SLVT, setup -40.5 to +5.3 ps on
                                 the routed extraction; no router marker
finish, gds  96 s
views        77 s                three corners, one session each
===========  ==================  =============================================

Sign-off's electrical check failed it on one net, the other checks that
had run when it was stopped passing:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 82 s
           fail slew/func/SS: 19 pins over; worst _53373_/A 0.3426 ns (at most 0.32), _53460_/A 0.3426 ns (at most 0.32)

An ``INVx1`` drove 18 loads, two of them hold buffers. A fresh global
route of the grt stage's database read 293.8 ps at that net's slowest
load, over the stage's own target of 272 ps, because the timing repairs
ran after the slew repair; it read no other one- or two-finger inverter
or buffer over 230 ps. An ECO of the routed tile that upsized the driver
and routed its two nets again stopped four times on ``DRT-1231`` at scan
pins of nets it had not touched, in the router's repair of about 400
markers that its own check finds on the routed database, so the ECO was
dropped and the tile's grt stage repairs slew once more after its timing
repairs (commit 50f9c18).

Second route
~~~~~~~~~~~~

From commit 50f9c18, the stages before grt skipped:

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
grt          159 s               the second slew repair resized one cell;
                                 setup +5.8 ps, hold +6.0 ps
route        3,367 s, failed     first detailed route: 1 marker from about
                                 the 12th iteration to the 18th (M3 spacing,
                                 net ``_26908_`` to VDD); its marker session
                                 stopped on ``DRT-1231``
route,       2,078 s             commit 4b10ca6, by hand, see below: 0
marker nets                      violations, 0 antenna violations
eco          74 s                30 cells to SLVT, setup -43.3 to +5.1 ps on
                                 the routed extraction
finish, gds  98 s                setup +5.1 ps, hold +1.0 ps on the finish
                                 extraction
views        77 s
===========  ==================  =============================================

The marker session stopped at the D pin of
``u_trellis.g_step[10].u_acs_stage.g_next.metric_register[44]_reg``, in the
router's repair of about 300 markers that its own check finds on the
routed database (``drt::check_drc`` on the first route's database, run on
the side, listed 563, 379 of them end-of-line keep-out, on nets that the
first route had left clean). Commit 4b10ca6 sends the marker nets through
the changed-net route of the ECO stages, which starts again from the same
database with the failing pin's net unwired. That session was run by hand
(``openroad -threads 8 flow/route_markers.tcl``) on the failed stage's
first-route database, whose detailed route those scripts leave as it was,
and the stage's input record was then written with the hash that
``flow/stage.sh`` computes, so that ``make`` took the result as the route
stage's. Its first attempt stopped at the same pin, the second ended with
0 violations after 1,258 s. ``make`` from an empty ``build/`` runs the
whole stage in one go.

The tile's mean clock insertion at SS is 212.9 ps over its 3,864 flops
(203.4 to 227.3 ps), against 208.1 ps in the design-fault run; 66 %
utilization after fill.

An estimate on a fresh global route at TT (every clock pin of the tile's
cells; a scratch script, not committed) read 81.5 ps and 10 pins over
60 ps on the design-fault run's tile grt database and 34.3 ps with none
over on the first route's.

Sign-off of the tile
~~~~~~~~~~~~~~~~~~~~

``signoff run -j 5 --record signoff/mlse_tile.toml --out
build/signoff/mlse_tile`` on the second route's layout, beside the top's
run:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 tile                design-fault run
=====================================  ==================  ==================
setup, func, SS                        +5.5 ps             +5.1 ps
setup, shift, SS                       +3.71 ns            +3.75 ns
hold, FF, both modes                   +2.5 ps             +3.7 ps
clock latency, SS                      211.3 ps            207.0 ps
skew of the tile's registers, SS       23.1 ps             26.7 ps
port registers from their mean         14.2 ps             15.7 ps
clock slew at the flops                24.4 ps             23.5 ps
static IR drop                         0.103 %             0.099 %
power at the workload                  24.28 mW            24.06 mW
coverage, lines and branches           100 %, 100 %        100 %, 100 %
mutants                                30 of 30            30 of 30
cells after synthesis                  34,144              33,157
=====================================  ==================  ==================

The first sign-off run of this tile, before the SLVT move of one driver,
failed ``electrical`` on that driver's net (321.7 ps against 320 ps at
SS); two runs started into one folder were stopped and not counted.

Own checks on the tile
~~~~~~~~~~~~~~~~~~~~~~

``make -k check-floorplan check-floorplan-fault xcheck xcheck-fault
power-up power-up-fault``, with the top's placement of this run:

.. code-block:: text

   FAIL utilization: 60.2 % at the floorplan (58 +- 2), 60.9 % placed

Every other floorplan item passes at both levels (outline as frozen, 14
channels up to 1.122 µm, pins on their edges, 3,864 scan flops in one tile
chain, 17 top chains), and the fault fails on its three cases. The
utilization is a miss: the outline is frozen, and the tile's synthesis gave
987 cells more than the design-fault run's for a change of one flop and a
few dozen gates. Trial syntheses of other forms of the same function, not
laid out, gave 33,903 cells (the outer flags formed in S1 and kept in its
registers), 33,182 (the gating formed after the select, with an unused
signal left in) and 33,794 (the same without it, 59.8 % at the floorplan,
now main's slicer; bench 16 of 16). The count moves by hundreds of cells
with edits that leave the function as it is, so the margin to 60 % is the
synthesis's, not the form's. The four-state reset simulation (17 checks) and the
power-up simulation (3 starts, 7 checks each) pass, and their faults fail.

Top
---

``make -j2 lane`` went on from the tile's views at 14 threads a stage
(commit 4b10ca6 for the stages up to drv, 008a5f3 from eco on; the tile's
SLVT move left its views byte for byte the same).

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
floorplan    7 s
pdn          99 s
place        66 s
cts          95 s                4,322 hold buffers; the west strip's leaf 7
                                 split along y, its far group's BUFx8 halfway
                                 from the parent
grt          698 s               overflow removed by extra iterations; setup
                                 -2.2 ps, hold +20.0 ps
route        2,955 s             0 violations
drv          1,718 s             one driver upsized, no relay; changed-net
                                 route 1,659 s, 0 violations
eco          54 s                62 cells to SLVT, setup -31.6 to +4.1 ps on
                                 the routed extraction
===========  ==================  =============================================

The drv stage's report lists five clock nets with a load over 50 ps at SS,
left to the clock stage; the slowest is the input of the first delay
buffer ahead of the LMS ``r2`` clock gate (86.7 ps), which stands 54 µm
west of the BUFx12 that drives it and three loads east of it.

The project's latency report at TT, run on the route stage's layout (its
netlist written from ``6_route.odb`` and the drv stage's extraction of it,
with the tile's final views) before the drv and hold stages:

.. code-block:: text

   summary  TT      both        clock_slew                      yes        80.5   60     MISS    clkdelay_1_1_u_lms_u_r2_gate_u_icg2352/A
   summary  TT      both        clock_pins_over_slew_limit      yes        1      -      -       -

No tile clock pin and no pin of the west strip is over 60 ps any more
(design-fault run: 113 pins). The one pin left is that delay buffer's
input, a cause of its own: the branch balance puts a gate's delay buffers
at the gate, whatever the distance from their driver.

hold and finish
~~~~~~~~~~~~~~~

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
hold         1,726 s             2 hold buffers (hold +10.3 ps against the
                                 15 ps margin); changed-net route 1,672 s,
                                 0 violations
finish, gds  176 s               setup +6.4 ps, hold +14.8 ps on the finish
                                 extraction
===========  ==================  =============================================

Own checks on the top
~~~~~~~~~~~~~~~~~~~~~

``make -k -j 3 report-latency`` on the final databases of both levels:

.. code-block:: text

   summary  SS      lane_clk    insertion                       yes        531.8  590    met     u_input.gen_tile_valid[8].valid_copy_reg/CLK
   summary  SS      lane_clk    skew                            yes        64.8   100    met     -
   summary  SS      lane_clk    top_port_register_offset        no         39.1   50     met     u_input.gen_tile_valid[8].valid_copy_reg/CLK
   summary  TT      both        clock_slew                      yes        80.6   60     MISS    clkdelay_1_1_u_lms_u_r2_gate_u_icg2352/A
   summary  TT      both        clock_pins_over_slew_limit      yes        1      -      -       -
   summary  FF      lane_clk    top_port_register_offset        no         22.5   50     met     u_input.gen_tile_valid[0].valid_copy_reg/CLK

SS and FF pass, TT misses on that one pin (80.6 ps; 86.7 ps at SS and
77.8 ps at FF, where the report judges no slew). The port registers lie
within 39.1, 26.2 and 22.5 ps of their mean at SS, TT and FF. The scan
flush, the flat timing sessions and the layout figures were not run on
this layout.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 --record signoff/mlse_lane.toml --out
build/signoff/mlse_lane``. Its ``electrical`` check fails:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 72 s
           fail slew/func/SS: 4 pins over; worst u_fabric.phase_error_reg/SI 0.3822 ns (at most 0.32), _09790_/C 0.3755 ns (at most 0.32)

The four pins are the loads and the output of the net that the QN of
``u_fabric.phase_word[7]_reg`` drives. The drv stage's log names it: its
slow loads lie within 14.5 µm of the flop, under the 20 µm from which the
stage adds a relay, and its upsizing takes only inverters and buffers.

Its ``mutants`` check reads 25 of 30 caught, open on the pending row with
the same five survivors, and ``levels`` fails because the tile's slicer was
changed in the checkout (design review DR55) after the tile's sign-off:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mlse_tile: build/signoff/mlse_tile/report.json says PASS, but changed since: rtl/mlse_slicer.sv
   SIGNOFF FAIL mlse_lane (not signed off): 26 passed; failed: electrical, levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The other 26 checks pass, DRC and LVS among them.

After this run
--------------

Main's slicer forms the main tap's gating after the select (design review
DR55), which the tile's floorplan check needs; ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` on it, in a scratch checkout:
tile bench 14 of 14, 118 of 118 lines, 34 of 34 branches, 30 of 30 mutants;
top bench 16 of 16, coverage passes, 25 of 30 mutants with the same
survivors. Neither level has been laid out with it. The next run of the
whole flow takes that slicer and has to mend the clock slew at the LMS
``r2`` gate's delay buffer (DR54) and the top's slow flop net (DR56).

Third run
---------

``make tile`` and then ``make lane`` from an empty ``build/`` on commit
703a202 (main's slicer of DR55; the top's far delay buffers moved halfway
towards their drivers, DR54; the drv stage's buffer beside a slow net's
driver that is no inverter or buffer, DR56). Tile 8 threads, top 14.

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
tile synth   66 s                33,794 cells; 60 % at the floorplan
tile place,  76 s, 102 s, 205 s  grt: setup +5.8 ps, hold +6.0 ps
cts, grt
tile route   7,993 s             first route 26 markers; the marker session's
                                 second attempt (after ``DRT-1231``) ended
                                 with 3 M3 markers, signal wires against the
                                 via landings of a power strap at rails
                                 (x 48.9 to 50.0 µm, y 68.3 to 71.0 µm)
tile eco     failed after 10 s   ``flow/marker_moves.tcl`` moves a cell only
                                 where a marker has two cells at it; these
                                 had four to six
===========  ==================  =============================================

A trial edit of ``flow/marker_moves.tcl``, not committed, took up the wires
of every signal net within 1.0 µm of each such marker on its layer or the
next (263 nets) and routed them again: 3,366 s, and the route ended with 91
violations, so the tile of this run is not clean and the trial was dropped.
``make lane`` then ran on that tile's views (floorplan 7 s, pdn 107 s, place
33 s, cts 102 s with nine delay buffers moved towards their drivers, grt
925 s, route 3,000 s, drv 1,963 s with three relays or buffers, eco 39 s,
hold 1,631 s, finish 168 s: setup +6.5 ps, hold +13.8 ps on the finish
extraction). Neither level was signed off, and the own checks other than the
four-state reset simulation (17 of 17) and the power-up simulation (3 starts,
7 of 7 each; both faults fail as they must) were not run on this layout.
