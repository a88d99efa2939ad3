Socotra-MLSE integration notes
==============================

``mlse_lane`` is one lane's FFE and MLSE detector, hardened as a single
block with sixteen ``mlse_tile`` instances inside. The switch places it 144
times, once for each lane. Port behaviour and registers are in the
interface description, and the function in the specification.

Figures come from release 1.1 (commit 606e7a3, release record, Release 1.1
run): one ``make signoff`` from a clean checkout with an empty ``build/``
built both levels, ran both whole sign-off runs and the project's own
checks. The tile reads ``SIGNOFF PASS``. The top reads ``SIGNOFF OPEN`` on
its mutants alone, the one row of ``signoff/pending``, and its other 28
checks pass. The project's own clock latency report misses its clock slew
limit at TT on 2 clock pins, at up to 67.4 ps (README, Open items), so the
block is not signed off as a whole. Each figure below names its source, and
figures of release 1.0 (commit 428b595) are marked as 1.0's.

``make handoff`` has written the views of both levels from the release
databases. The lane's are in ``build/handoff/mlse_lane``: GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, the SDC of the functional and the shift
mode, the clock latency tables, and a ``MANIFEST`` with each file's size and
SHA-256. The tile's are beside them in ``build/handoff/mlse_tile``.

Release 1.1 outline
-------------------

Release 1.1 takes 14.9 % off the block's area with the same ports, the
same function cycle for cycle and the same limits. Its outline, and so its
lane pitch, differs from 1.0, and integration takes the pitch with the
release. The outline is fixed at RTL freeze (specification, Floorplan).
Tiles sit in two rows of eight around a horizontal spine that holds the
top's logic and its clock trunk, and a north strip above the north row
holds the fabric clock's root and the AHB port buffers. The 1.1 figures are
those of the release's final DEF (``build/mlse_lane/final.def``), which
agrees with the lane's LEF (``SIZE 482.274 BY 261.63``) and with the layout
figures of ``make report-layout`` (``build/reports/layout_figures.log``).
The 1.0 column is given for comparison.

========================  =====================================  =====================================
item                      1.0                                    1.1
========================  =====================================  =====================================
die                       534.492 x 277.290 µm, 148,209 µm²      482.274 x 261.630 µm, 126,177 µm²
lane pitch (die height)   277.290 µm                             261.630 µm
core                      the die less 0.27 µm at the north      the same
                          and south edges
tile                      63.558 x 127.494 µm                    58.158 x 116.694 µm
south tile row            y = 0.306 to 127.800 µm (R180)         y = 0.306 to 117.000 µm (R180)
spine                     21.6 µm                                23.7 µm, y = 117.000 to 140.736 µm
north tile row            y = 149.376 to 276.870 µm              y = 140.736 to 257.430 µm
north strip               none                                   y = 257.430 to 261.360 µm
west strip, east strip    8.0 µm, 4.0 µm                         5.4 µm, 4.0 µm
channels                  2.0 µm                                 1.074 to 1.122 µm
========================  =====================================  =====================================

The origin is at the die's lower left corner. The tiles use M1 to M5 for
signals and the top M1 to M7 (routed on M2 to M7), and an M8/M9 supply mesh
covers the whole outline. Every layer up to M9 is in use over the whole
outline, so the chip routes nothing across the block (the LEF obstructs M1
to M9 over it).

Pin sides, order and layers are those of 1.0. The side pins keep their
0.384 µm pitch and the cap pins their 0.256 µm pitch, and each group stays
centred where it was: on the die's half height, inside the spine, for the
west and east edges, on the die's centre for the north edge, and below its
tile column for the scan pins. The pins are set by ``flow/pins.tcl`` with the pitches of
``flow/config/mlse_lane_floorplan.tcl``. The positions below were read from
the release's final DEF and agree with the lane's LEF,
``build/handoff/mlse_lane/mlse_lane.lef``, which is written from
``build/mlse_lane/final.odb``:

=====  =====  ===========================================  ==========================  ========
edge   layer  pins                                         span (µm)                   pitch
=====  =====  ===========================================  ==========================  ========
west   M4     ``adc_data`` (448), ``adc_valid``,           y = 44.028 to 217.596       0.384 µm
              ``lane_clk``, ``lane_rst_n``
east   M4     ``dec_data`` (128), ``dec_valid``            y = 105.852 to 155.772      0.384 µm
north  M7     ``fabric_clk``, ``fabric_rst_n``, the 86     x = 227.344 to 250.128      0.256 µm
              ``ahb_*`` bits
south  M7     ``scan_in`` (17), ``scan_out`` (17),         x = 33.488 to 449.936       pairs
              ``scan_en``
=====  =====  ===========================================  ==========================  ========

Side pins are 0.150 x 0.024 µm on M4 and cap pins 0.032 x 0.150 µm on M7,
each touching the die edge. The LEF gives every signal pin ``USE SIGNAL``,
the two clock pins included, and the Liberty views mark ``lane_clk`` and
``fabric_clk`` as clocks.

* ``lane_clk`` is at y = 130.812 µm on the west edge, the die's half
  height, with ``adc_valid`` one pitch below and ``lane_rst_n`` one pitch
  above.
  ``adc_data[223]`` down to ``[0]`` run north from y = 131.964 µm and
  ``adc_data[224]`` to ``[447]`` run south from y = 129.660 µm, so the
  samples of the far tiles enter next to the spine.
* ``dec_valid`` is at y = 130.812 µm on the east edge. ``dec_data[0]`` to
  ``[63]`` run north from y = 131.580 µm and ``dec_data[127]`` down to
  ``[64]`` run south from y = 130.044 µm.
* ``fabric_clk`` is at x = 241.168 µm, the die's centre, on the north edge.
  The inputs run west from it, starting with ``fabric_rst_n`` at
  240.656 µm, and the outputs east, starting with ``ahb_hreadyout`` at
  241.680 µm.
* On the south edge ``scan_in[k]`` and ``scan_out[k]`` stand 0.256 µm
  apart below the column of tile k. ``scan_in[16]``, ``scan_en`` and
  ``scan_out[16]`` stand at x = 240.912, 241.168 and 241.424 µm.
  ``scan_in[0]`` is at x = 33.488 µm and ``scan_in[7]`` at x = 448.144 µm.

In 1.0 the same groups were centred on y = 138.636 µm (west and east
edges) and x = 267.216 µm (north and south edges), with the west pins at
y = 51.852 to 225.420 µm and the scan pins at x = 38.800 to 499.472 µm.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with no other domain. The top's
grid (``flow/pdn.tcl``) has M1 and M2 rails, M5 straps in the spine and the
strips, M6 straps at 5.4 µm that land on the tiles' M5 straps, M7 straps at
5.4 µm, and an M8/M9 mesh of 1.92 µm straps at 6.25 µm for each rail, with
the ``VDD`` and ``VSS`` straps 3.125 µm apart. The database also carries
``VDD`` and ``VSS`` pins where the M1 and M2 rails and the M6 and M8 straps
meet the west and east edges.

Supply is meant to come from bumps on the M9 straps. The static drop
figures assume the bump pattern of ``signoff/mlse_lane_bumps.toml``, which
``make bumps`` writes from the routed grid (``flow/bumps.tcl``). The
release's sign-off read it as 725 feed points for each rail:

==========  ===========================  =========================  =====  ============
rail        bump columns (x, µm)         bump rows (y, µm)          bumps  feed points
==========  ===========================  =========================  =====  ============
``VDD``     4.688 + 50k, k = 0 to 9      12.5 + 50j, j = 0 to 4     50     725
``VSS``     1.563 + 50k, k = 0 to 9      37.5 + 50j, j = 0 to 4     50     725
==========  ===========================  =========================  =====  ============

Each rail has a bump every 50 µm in both directions, and ``VSS`` sits half
a pitch north of ``VDD``. A bump is a 16 µm pad that feeds every M9 strap
of its rail under it (three, two in the first column) at points 4 µm apart.
The model holds every feed point at the supply, so the drop from the chip's
supply to the bumps is outside the block's figures. A chip bump pattern
that is coarser or not aligned with these columns needs the drop checked
again with a bump model of its own.

Static drop
~~~~~~~~~~~

The requirements allow 3 % per rail. It is shared out between the levels,
since their drops add, and each share is a sign-off limit of its level.
The measured figures are those of the release run's sign-off (``ir``
check):

==========  =====  ====================================
level       share  measured
==========  =====  ====================================
tile        0.5 %  ``VDD`` 0.087 % (0.611 mV),
                   ``VSS`` 0.091 % (0.634 mV) at 23.6 mW
top         2.5 %  ``VDD`` 0.849 % (5.94 mV),
                   ``VSS`` 1.340 % (9.38 mV)
==========  =====  ====================================

The top's figure is taken with each tile's current fed into its M5 pins, so
the worst drop at a tile cell is the sum, about 1.43 % on ``VSS``. The
top's worst points lie in tile 2 (``VDD``) and tile 8 (``VSS``). Release
1.0 read 0.092 % in the tile and 1.075 % (``VDD``) and 1.474 % (``VSS``) at
the top, about 1.57 % in all.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check uses the TT Liberty and the activity of the bench's
``workload`` run (2,101 ns). The top's run counts each tile at the 23.58 mW
of the tile's own run, and its split is taken from the figures of its
report (``build/signoff/mlse_lane/report.json``):

=============================  ==========  ======================================
part                           power       source
=============================  ==========  ======================================
one tile                       23.6 mW     tile sign-off, release run
sixteen tiles                  377.4 mW    top sign-off, release run
top's own cells                19.4 mW     the same (3.9 mW of it in the clock
                                           tree, 0.05 mW leakage)
lane                           396.8 mW    the same
144 lanes                      57.1 W      the lane's figure times 144
=============================  ==========  ======================================

Release 1.0 read 27.8 mW a tile and 465.5 mW a lane (67.0 W for 144
lanes), so the lane's power at the workload is 14.8 % lower.

Vt mix
~~~~~~

SLVT is held to 32 % of the cells at each level for the lane leakage
budget, and LVT is the main flavour. Counts are of the release's final
netlists (the rule of ``flow/vt_share.tcl`` on ``build/mlse_tile/final.v``
and ``build/mlse_lane/final.v``), without tap, filler and decap cells. The
layout figures of ``make report-layout`` on the same databases
(``build/reports/layout_figures.log``) give the same SLVT counts, 8,583 of
35,564 cells (24.1 %) for the tile and 1,012 of 16,743 (6.0 %) for the
top:

=========================  ================  ================  ============  ========
netlist                    LVT               SLVT              RVT           cells
=========================  ================  ================  ============  ========
tile                       26,944 (75.8 %)   8,583 (24.1 %)    37 (0.1 %)    35,564
top's own cells            15,706 (93.8 %)   1,012 (6.0 %)     25 (0.1 %)    16,743
lane, sixteen tiles        446,810 (76.3 %)  138,340 (23.6 %)  617 (0.1 %)   585,767
=========================  ================  ================  ============  ========

The RVT cells are the clock gates, which the ``mlse_clock_gate`` wrapper
takes as the kit's RVT ``ICGx1``. The top's west input gate
(``u_input.u_west_gate``) is the SLVT twin, so the top has 25 of its 26 in
RVT. The synthesized netlists of the release read 23.5 % and 4.2 % SLVT
(1.0: 9.6 % and 4.2 %), and the final ones 24.1 % and 6.0 % (1.0: 11.1 %
and 5.8 %).

Clocks
------

``lane_clk`` (1.0 GHz) enters on the west edge and ``fabric_clk`` (400
MHz) on the north edge. They are asynchronous to each other. In the shift
mode both run at 100 MHz.

Latency
~~~~~~~

The table gives arrivals after the rising edge at the input of the driving
cell that the constraints put on the block's clock pin, with propagated
clocks and without derates. It comes from the clock latency report
(``make report-latency``, run again by ``make handoff``) on the release
databases, ``build/reports/clock_latency/SS.txt``, ``TT.txt`` and ``FF.txt``,
which the hand-off copies to ``build/handoff/mlse_lane/clock_latency``. The
tables' format is described in the clock latency report record. A tile
clock pin's arrival is read at the tile's first clock buffer, less the
tile's own wire to it (4.4 ps at SS), so it excludes the tile's own tree. A
flop's arrival includes it.

=======================================  ===================  ===================  ===================
figure (ps)                              SS                   TT                   FF
=======================================  ===================  ===================  ===================
tile clock pins, arrival                 275.4 to 299.1       226.5 to 247.5       201.1 to 220.5
tile clock pins, transition              22.7 to 24.9         18.7 to 20.8         17.3 to 19.5
``lane_clk`` insertion, latest flop      537.7                430.4                372.9
``lane_clk`` earliest flop               459.9                366.1                315.5
``lane_clk`` skew, both levels           77.9                 64.2                 57.3
tile flops, mean of each tile            478.1 to 502.3       380.9 to 402.2       328.8 to 348.6
top's ``lane_clk`` flops (1,460), mean   496.1                397.0                343.7
``fabric_clk`` insertion (270 flops)     229.4                177.3                149.6
``fabric_clk`` earliest flop             214.7                165.5                137.9
``fabric_clk`` skew                      14.7                 11.8                 11.7
``fabric_clk`` flops, mean               222.0                171.8                143.8
port registers from their level's mean:
top on ``lane_clk`` (600)                41.7                 33.4                 28.4
top on ``fabric_clk`` (192)              7.4                  5.9                  5.8
each tile (311)                          12.6                 9.1                  7.8
worst clock slew                         71.9                 67.4                 65.4
clock pins over 60 ps (of 97,328)        82                   2                    50
=======================================  ===================  ===================  ===================

The earliest and the latest ``lane_clk`` flop are both top flops, and every
tile flop lies between them. The earliest is ``dec_data[2]_reg`` at SS and
``dec_data[51]_reg`` at TT and FF, and the latest ``dec_data[106]_reg`` at
SS and TT and ``filled_taps_reg`` at FF. Each tile receives an edge at its
first buffer no slower than the driver model that it was signed off with
(31.6, 23.3 and 19.5 ps at SS, TT and FF), and only tile 3 at FF reaches
the model's figure. At SS the tile clock pins arrive 275.4 to 299.1 ps
after the block pin and the tiles' own trees take 194.9 to 222.8 ps to a
flop, within the 310 ps and 240 ps that the specification now gives those
parts of the tree (specification, Clock tree). Release 1.0 read an
insertion of 548.8 ps and a skew of 67.1 ps at SS, with the tile clock pins
at 304.5 to 319.3 ps.

The limits are an insertion of 590 ps and a skew of 100 ps at SS, port
registers within 50 ps of their level's mean at every corner, and 60 ps of
clock slew at TT. The slew limit is missed at 2 clock pins (README, Open
items): the inputs of the two split buffers on the output registers' leaf
net ``clknet_4_2__leaf_u_output.output_clk`` read 67.4 and 67.2 ps. The
buffers' groups stand about 70 µm east of the leaf's driver, with the input
net on M4. Every other clock pin reads 60 ps or less at TT. Release 1.0
missed at 12 pins, up to 80.5 ps at the fabric clock's root, and in 1.1
that root is a ``BUFx24`` in the north strip with its wire on M7 and the
west strip's leaves have a clock tap of their own (README, Open items).
Sign-off, which reads the flops' clock pins, passes at 42.5 ps
(``dec_data[99]_reg``), and reads the lane clock's port registers 40.8,
32.8 and 28.1 ps from their mean at SS, TT and FF (clocks check of the
release run's sign-off).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the top's own registers,
not from the clock pin (``at_mean_arrival`` in ``constraints/mlse_lane.sdc``).
The release run's sign-off measured that mean at the following arrivals
(the means of the ``port_skew/func`` items of its clocks check, in
``build/signoff/mlse_lane/report.json``):

==============  ========  ========  ========
clock           SS        TT        FF
==============  ========  ========  ========
``lane_clk``    487.4 ps  390.5 ps  338.4 ps
``fabric_clk``  217.3 ps  168.7 ps  141.6 ps
==============  ========  ========  ========

These are the reference for the budgets (1.0: ``lane_clk`` 507.3, 408.4 and
354.9 ps, ``fabric_clk`` 217.3, 164.5 and 135.7 ps). The flat latency
report's means of the top's flops (Latency) read 2 to 9 ps later, and that
difference has not been traced. The hand-off SDC writes each port delay
against one register's clock pin (``-reference_pin``). In the functional
mode (``mlse_lane_func.sdc``) these are ``dec_data[27]_reg`` for
``lane_clk`` and ``u_fabric.snap_count[3]_reg`` for ``fabric_clk``, and the
shift mode's file names two other registers (``tile_window[675]_reg`` and
``u_fabric.u_snap_ack_sync.stage1_reg``).

The requirements balance the ADC deserializer and the FEC decoder against
the lane's insertion. For the budgets below to hold as written, their
registers must be clocked at this mean arrival. A later clock at the
deserializer comes out of the 450 ps input budget, and an earlier one out
of the hold margin, which is 0.

=================================  ==============  ===============  ===========  ===========
ports                              clock           func, maximum    func, min    shift
=================================  ==============  ===============  ===========  ===========
``adc_data``, ``adc_valid``        ``lane_clk``    450 ps input     0            4.0 ns
``dec_data``, ``dec_valid``        ``lane_clk``    400 ps output    0            4.0 ns
``ahb_*`` inputs                   ``fabric_clk``  1.25 ns input    0            4.0 ns
``ahb_*`` outputs                  ``fabric_clk``  1.25 ns output   0            4.0 ns
``scan_in[15:0]``                  ``lane_clk``    450 ps input     0            4.0 ns
``scan_out[15:0]``                 ``lane_clk``    400 ps output    0            4.0 ns
``scan_in[16]``                    ``fabric_clk``  450 ps input     0            4.0 ns
``scan_out[16]``                   ``fabric_clk``  400 ps output    0            4.0 ns
``scan_en``                        ``lane_clk``    constant 0                    constant 1
``lane_rst_n``, ``fabric_rst_n``   asynchronous    1.0 ns to the    no check     1.0 ns
                                                   first stage
=================================  ==============  ===============  ===========  ===========

The reset bound runs from the pin to the first synchronizer stage without
clock latency.

An input's maximum is the time after the clock edge at that mean by which
the chip must have the data at the pin, and its minimum of 0 means the chip
must hold the data at the pin until that edge. An output's maximum is the
time that the chip's receiving register needs before its next edge, and
its minimum of 0 means that register's hold requirement must be met with
no help from the lane. The lane clock has 30 ps of setup and 10 ps of hold
uncertainty, the fabric clock 75 ps and 10 ps, and 5 % OCV applies on both
sides.

Every input, clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_L``, and every output as loaded with 5 fF. The lane's
Liberty views give every input pin a ``max_transition`` of 320 ps (the
kit's limit) and a ``max_capacitance`` of 184.32 fF (that buffer's output
limit), so the chip's timing checks the slew into the lane. A weaker or
slower driver on ``fabric_clk`` adds to the clock slew at its root, and a
heavier load on an output eats into its budget. The clock pins present 2.74
fF (``fabric_clk``) and 2.82 fF (``lane_clk``) in the lane's TT Liberty of
the hand-off (``mlse_lane_TT.lib``), against 21.1 fF at ``fabric_clk`` in
1.0.

Resets
------

Both resets are active low and asynchronous at the pin, and each passes a
two-flop synchronizer in its own domain (specification, Resets):

================  ====================================  ==========================================
reset             minimum low time                      clocks while it is low
================  ====================================  ==========================================
``lane_rst_n``    10 ``lane_clk`` cycles (10 ns)        both running
``fabric_rst_n``  4 ``fabric_clk`` cycles (10 ns)       both running
================  ====================================  ==========================================

No order is required between the two. Either can be applied alone, and
both together act as each alone. The chip must keep both clocks running
from before a reset falls until after it has risen. Words offered at the
first two ``lane_clk`` edges after ``lane_rst_n`` rises are ignored, and
edge 3 takes the first. Software repeats a ``LOAD`` after a lane
reset (interface description, Requests that meet).

At power-up the chip holds both resets low, each for at least its minimum length
with both clocks running, before the first word or AHB transfer. The same
holds after test, since a shift overwrites every flop (interface
description, Test mode).

Scan
----

The flow replaces every flop with ``SDFHx1`` and stitches the chains after
placement. ``SDFHx1`` has only ``QN``, so each flop inverts, and no chain
holds an inverter. The release run's scan flush (``make scan-flush``,
release record, Own checks) passed on the tile's chain of 3,796 flops and
on all 17 lane chains, 16 of 3,887 or 3,888 flops and the fabric chain of
270. The split by chain in the table is that of release 1.0 (scan flush on
the sixth run's final netlists, closure record, Own checks). It has not
been read for 1.1, and since the chains are stitched after placement it
can differ:

==========================  ==============  =====  ========  ==================================
chains                      clock           flops  polarity  contents
==========================  ==============  =====  ========  ==================================
0, 1, 3 to 8, 10, 12 to 14  ``lane_clk``    3,887  inverted  tile k's chain of 3,796 and 91 of
                                                             the top's lane flops
2, 9, 11, 15                ``lane_clk``    3,888  true      tile k's chain and 92 top flops
16                          ``fabric_clk``  270    true      the fabric flops
==========================  ==============  =====  ========  ==================================

A full load of the longest chain takes 3,888 shifts, 38.9 µs at 100 MHz.
Chain 16 is shorter and shifts on its own clock.

Shift and capture
~~~~~~~~~~~~~~~~~

In the shift mode both clocks run at 100 MHz with ``scan_en`` held at 1
and 4.0 ns of budget on every port. The release run's sign-off passes it
with +341.3 ps of setup at SS and +14.9 ps of hold at FF (1.0: +366.7 ps
and +0.3 ps).
Capture edges run with ``scan_en`` at 0, which is the functional mode. No
capture procedure or pattern set has been simulated, and the scan flush
checks shift only.

``scan_en`` changes only between shift and capture, while both clocks are
stopped. No timing check covers the change: both sign-off modes hold
``scan_en`` constant, and the flow gives it a settled arrival a full period
either side of the edge, so no timing repair has worked on its tree, only
the slew and load repairs. Its tree was measured for this note on release
1.0's final netlists and SPEF (sixth run) with
OpenSTA, one session for each corner on one thread (flat design as ``make
reports`` reads it, shift-mode constraints with the case analysis on
``scan_en`` lifted and a zero input delay, derates removed, with a scratch
script that is not in the repository). Arrivals are after a change at the
input of the port's driver model, over both edges, at all 63,084 ``SE``
pins (62,466 scan flops and 618 clock gates):

=============================  ===================  ===================  ===================
loads                          SS                   TT                   FF
=============================  ===================  ===================  ===================
top's scan flops (1,730)       102.1 to 830.9 ps    77.1 to 693.1 ps     64.2 to 624.0 ps
top's clock gates (26)         197.3 to 558.5 ps    157.0 to 455.1 ps    137.0 to 402.0 ps
tiles' scan flops (60,736)     195.8 to 1,781.7 ps  149.3 to 1,504.0 ps  125.4 to 1,368.8 ps
tiles' clock gates (592)       251.5 to 1,424.0 ps  191.5 to 1,194.7 ps  160.4 to 1,084.2 ps
=============================  ===================  ===================  ===================

The latest loads are trellis registers of tile 0 at SS and of tile 8 at TT
and FF. The path to them passes 11 buffers at the top at SS (9 at TT and
FF) and 15 inside the tile, and the latest edge is the falling one, from
shift to capture. SS sets the bounds. Taking the first load (102.1 ps after
the pin) against 1.0's latest flop clock (548.8 ps at SS), the change must
come at least 0.45 ns after the last rising edge at either clock pin, plus
the hold time. Taking the last load (1.78 ns) against 1.0's earliest flop
clock (199.3 ps, a ``fabric_clk`` flop), the next rising edge must come at
least 1.58 ns after the change, plus the setup time. The tree has not been
measured on release 1.1, so these bounds are 1.0's. We ask for both clocks
stopped for a whole shift period (10 ns) on each side of a change, which
leaves several nanoseconds over them.

The constraints after release 1.1 time ``scan_en`` in the shift mode, as a
``lane_clk`` input within the port's 4.0 ns, with both clocks from one
source and in phase at the pins (specification, Timing budgets). Timed so
on release 1.1's final netlists and SPEF (release 1.2 closure runs), its
tree reaches the top's loads 91.9 to 823.3 ps and the tiles' 174.0 to
1,891.9 ps after the change at SS, every ``SE`` pin meets setup (+3.93 ns
at SS), and one top register's ``SE`` pin misses hold at FF by 8.2 ps
(``tile_window[897]_reg``), which the top's hold stage now mends on the
routed layout. Release 1.1 therefore keeps the stopped clocks around a
change; a release built with those constraints replaces them with the
timed figure.

Changes on main after release 1.1
---------------------------------

Main changes the function in ways that software and the bus see, with
the same ports, outline and lane pitch (interface description):

* ``CTRL`` resets to 0x0000_0890 (``MU_TAP`` 9, ``MU_ALPHA`` 8), and the
  lane's own reset step sizes are the same. Software that wrote 0x670 to
  get the reset behaviour writes 0x890.
* During a fabric reset the AHB slave keeps ``ahb_hreadyout`` high, and a
  transfer whose data phase begins in the reset gets OKAY with no effect.
  The first transfer served is the one whose address phase is sampled at
  the second ``fabric_clk`` edge after ``fabric_rst_n`` rises. A master in
  the same reset domain needs no change.
* ``LANE_RESET`` shows the lane's reset pin from the first transfer after a
  fabric reset, so the two resets still need no order.
* Taps and α hold while words carry no signal (every sample between -16
  and 15), so a lane whose link partner falls silent keeps its settings.
* The decisions change wherever neighbouring tiles took different paths
  (near α = 63) and wherever step sizes above 10 are used.
* The main tap adapts from the positions sliced to the lowest or highest
  target alone, so the lane acquires the long-reach channel at 0.85 and 0.9
  of its gain and 1+0.75D from its reset settings, where it locked wrong
  before (verification plan, Adaptation study). Taps and α take other
  paths during acquisition than before.

Main was laid out again with these changes, the same outline and pins
(adaptation and clock slew runs, Fourth run; commit 583c85b). On that
layout the tile reads ``SIGNOFF PASS`` and the top ``SIGNOFF OPEN`` on its
mutants alone, as 1.1 does. Its clock latency report reads, at SS, TT and
FF: ``lane_clk`` insertion 540.3, 434.5 and 377.3 ps, skew over both
levels 75.9, 63.1 and 55.6 ps, top port registers within 34.6, 26.3 and
22.3 ps of their mean, tile port registers within 10.0, 7.3 and 5.8 ps,
and worst clock slew 60.4, 57.6 and 57.8 ps at ``u_lms.r2_tap[55]_reg/CLK``
(4, 0 and 0 clock pins over 60 ps; the limit stands at TT). The transition
at the tile clock pins stays 9.0, 4.0 and 1.1 ps under the tile's driver
model. No
release and no hand-off views have been built from main, so the tables
above stay 1.1's.

Open items for integration
--------------------------

* Every figure here is from release 1.1 (commit 606e7a3) unless it is
  marked as 1.0's, and ``make handoff`` built the views in
  ``build/handoff`` from the release run's databases.
* The top reads ``SIGNOFF OPEN`` on its mutants (25 of 30 caught, at least
  85 % asked), the one row of ``signoff/pending``.
* The clock slew at TT misses at 2 clock pins, 67.4 and 67.2 ps at the
  inputs of one output-register leaf's split buffers (README, Open items).
* The scan chains' split by chain is 1.0's and has not been read on 1.1.
  The ``scan_en`` tree was timed on release 1.1's databases only with the
  later constraints (Shift and capture).
* The chip's own bump pattern has not been run through the drop check.
