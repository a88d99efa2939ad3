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

Fourth run
----------

The third run's ``build/`` again, on commit 583c85b, so that only the
stages whose inputs changed ran: the tile from its eco stage, the top from
its floorplan. Tile 8 threads, top 14.

A first edit of the eco stage's marker session (not committed) moved, for
each of the three M3 markers, the cell of the marker's signal net whose pin
lay nearest the marker by one site away from it, pushing up to six abutting
cells, since no row near the markers had a free site: seven cells moved, 19
nets routed again (3,219 s for the stage; the router's check found 531
markers on the whole database before, and its first iterations went from
177 to 31 to 2). Two markers stayed on the same rails' stacks: M3 spacing
between VDD and ``u_trellis.g_step[1].u_acs_stage.samples_in[92]`` at
(49.158, 69.643) and between VSS and ``_26593_`` at (50.073, 70.993), the
other side of the same VSS stack. The markers are where a signal wire runs
on the M3 track beside the landing of an M2-to-M5 via stack, whose M3 pad
(90 by 34 nm) sits within the strap's width but off the M3 track grid, in
the tile's densest region; moving cells only shifts the wire to the stack's
other side.

Commit 583c85b removes the one via stack (V2 cuts, M3 pad, V3 and V4 cuts)
that each such marker meets, where its rail keeps two other stacks at least
(each kept 47), and routes nothing again. The router's own check then runs
in a session of its own on the database before and after the removals: 531
markers before (348 end-of-line keep-out, 81 metal spacing, 50 corner
spacing, 35 end-of-line spacing, 16 minimum width, the route stage's short;
the same check on wires that the route stage reported clean), 528 after,
none new, and none of the route stage's three. A copy of the session with
the stacks' removal left out, run once in a scratch folder on the same
routed tile, read 531 markers before and after and reported the route
stage's three markers as left, which the eco stage counts as router
violations. The router's check took about 28 GB a session: two earlier tries
of that copy beside the top's route stage were stopped by the kernel's
out-of-memory killer.

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
tile eco     279 s               3 via stacks removed; 0 router markers left;
                                 16 cells to SLVT
tile finish  80 s, 6 s (GDS)
tile views   22, 18, 18 s        SS, TT, FF
===========  ==================  =============================================

Tile sign-off (``signoff run -j 4 --record signoff/mlse_tile.toml``,
2,149 s, beside the top's first stages): ``SIGNOFF PASS``, 27 checks, with
``drc``, ``routing``, ``lvs``, ``grid`` and ``ir`` among them. Setup
+6.7 ps, hold +3.8 ps, 24.3 mW, IR drop 0.10 % on VDD and 0.08 % on VSS,
33,794 cells after synthesis. ``make check-floorplan`` on the tile's and
the top's placements of this run: every item passes, the tile at 59.8 % at
the floorplan (58 ± 2) and 60.5 % placed; ``make check-floorplan-fault``
fails on each of its three faults as it must.

Top of the fourth run (``make lane-finish`` on the tile views above; the
top's synthesis and power grid skipped, their inputs unchanged):

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
floorplan,   6 s, 22 s
place
cts          114 s               nine delay buffers further than 40 µm from
                                 their drivers (42.0 to 50.0 µm) moved
                                 halfway towards them
grt          707 s               setup -21.9 ps, hold +18.8 ps on the
                                 flow's two-corner estimate
route        3,104 s             0 violations
drv          2,473 s             one relay (BUFx12f, net ``_00907_``, loads
                                 27.5 µm from ``tile_window[53]_reg``), no
                                 driver upsized and no buffer beside a
                                 driver; attempt 1 of its changed-net route
                                 stopped on ``DRT-1231`` after 713 s, the
                                 second ended with 0 violations
reroute      1 s                 nothing to route
eco          40 s
hold         1,563 s             one hold buffer; its route 0 violations
finish       137 s, 11 s (GDS)   setup +5.5 ps, hold +16.3 ps on the finish
                                 extraction (functional mode)
===========  ==================  =============================================

Clock latency report (``make report-latency``, this layout):

========  ===========  ========  ==========  ==============  ============
corner    clock slew   pins      lane clock  top port regs   tile port
          (limit 60    over 60   insertion,  from mean       regs from
          ps at TT)    ps        skew        (limit 50 ps)   mean
========  ===========  ========  ==========  ==============  ============
TT        57.6 ps      0         434.5, 63.1 26.3 ps         7.3 ps
SS        60.4 ps      4         540.3, 75.9 34.6 ps         10.0 ps
FF        57.8 ps      0         377.3, 55.6 22.3 ps         5.8 ps
========  ===========  ========  ==========  ==============  ============

The worst clock pin at TT and SS is ``u_lms.r2_tap[55]_reg/CLK``. The
architecture sets clock slew at the typical corner; the report lists SS and
FF and judges TT, so the four SS pins over 60 ps are no miss of a target,
and they are listed here. The tile clock pins' transition stays under the
tile's driver model at every corner (9.0 ps under at SS, 4.0 at TT,
1.1 at FF).

``make scan-flush``: the tile's chain of 3,864 flops and the top's 17 chains
(3,957 flops through each tile, 270 on ``fabric_clk``) pass on the final
netlists; ``make scan-flush-fault`` fails on the broken chain 5 alone, as it
must.

Top sign-off (``signoff run -j 8 --record signoff/mlse_lane.toml``, 2,868
s, run alone apart from the latency report's sessions and the scan flush):
``SIGNOFF OPEN`` on ``mutants`` alone (25 of 30, the open row of
``signoff/pending``), 28 checks pass, ``electrical``, ``clocks``,
``levels``, ``drc``, ``lvs``, ``routing`` and ``ir`` among them. Setup
+5.5 ps at SS, shift +818.5 ps, hold +16.4 ps in both modes; worst slew
261.9 ps at SS (``gen_tile[0].u_tile/ovl_left[23]``); clock slew at the
top's flops 57.6 ps at TT; lane port registers within 32.5 ps of their mean
at SS, 24.9 at TT, 22.3 at FF; IR drop 0.87 % on VDD and 1.38 % on VSS from
the bump model; 408.2 mW.

Own checks on the same databases: ``make report-timing`` (flat: setup +5.5
ps at SS, shift +818.5 ps, hold +3.8 ps at FF in both modes, tile to top
+14.4 ps; 63,582 scan inputs and 64,199 SE pins timed; no pin over its
slew limit), ``make report-layout`` (SLVT 22.5 % in the tile, 6.6 % in the
top; channels 1.074 to 1.122 µm), ``make report-latency`` (table above),
``make scan-flush`` and ``make check-floorplan`` (above) pass. After sign-off,
``make -k -j 2 reports-fault`` failed on each of its seven faults (timing,
slew, annotation, scan hop, scan enable, layout, latency) as it must, and
``make handoff-fault`` stopped on the empty FF view as it must. The four-state reset and power-up simulations ran on the
RTL in the third run and were not run again (their inputs did not change).
Short excerpts of both sign-off runs, the latency summary at TT and the
eco stage's marker repair are in ``runs/adaptation_clock_fourth_run.txt``;
the pictures are ``runs/mlse_tile_adaptation_clock.png`` and
``runs/mlse_lane_adaptation_clock.png`` (M2 to M7 of each GDS).
