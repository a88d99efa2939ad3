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
few dozen gates. A trial synthesis of another form of the same function
(the outer flags formed in S1 and kept in the S1 registers), not laid out,
gave 33,903 cells. The four-state reset simulation (17 checks) and the
power-up simulation (3 starts, 7 checks each) pass, and their faults fail.
