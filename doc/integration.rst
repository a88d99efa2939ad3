Socotra-MLSE integration notes
==============================

``mlse_lane`` is one lane's FFE and MLSE detector, hardened as a single
block with sixteen ``mlse_tile`` instances inside. The switch places it 144
times, once for each lane. Port behaviour and registers are in the
interface description, and the function in the specification.

The block is not signed off as a whole. Figures come from the current
databases in ``build/``: the tile's fourth routed run, which reads ``SIGNOFF
PASS`` (tile routing record, Fourth run), and the top's fifth run through
its drv, reroute, eco and finish stages, whose whole sign-off run reads
``SIGNOFF OPEN`` on mutants alone (top routing record, Sign-off after the
reroute stage). The project's own reports on those databases are in the same
record under Own checks after the reroute stage. Each figure below names its
source. The release run will replace them, and the lane's LEF and Liberty
views from ``make handoff`` are not in the current build yet.

Outline and pins
----------------

The outline is fixed at RTL freeze (specification, Floorplan). Tiles sit in
two rows of eight around a horizontal spine that holds the top's logic and
its clock trunk.

========================  =====================================================
item                      value
========================  =====================================================
die                       534.492 x 277.290 µm, 148,209 µm², origin at the
                          lower left corner
core                      the die less 0.27 µm at the north and south edges
tile rows                 north row y = 149.376 to 276.870 µm, south row
                          y = 0.306 to 127.800 µm (R180), spine between them
signal layers             M1 to M5 in the tiles, M1 to M7 at the top (routed
                          on M2 to M7)
supply layers             M8 and M9 mesh over the whole outline
========================  =====================================================

Every layer up to M9 is in use over the whole outline, so the chip routes
nothing across the block. Pins were read from ``build/mlse_lane/final.odb``
and are set by ``flow/pins.tcl`` with the pitches of
``flow/config/mlse_lane_floorplan.tcl``:

=====  =====  ===========================================  ==========================  ========
edge   layer  pins                                         span (µm)                   pitch
=====  =====  ===========================================  ==========================  ========
west   M4     ``adc_data`` (448), ``adc_valid``,           y = 51.852 to 225.420       0.384 µm
              ``lane_clk``, ``lane_rst_n``
east   M4     ``dec_data`` (128), ``dec_valid``            y = 113.676 to 163.596      0.384 µm
north  M7     ``fabric_clk``, ``fabric_rst_n``, the 86     x = 253.392 to 276.176      0.256 µm
              ``ahb_*`` bits
south  M7     ``scan_in`` (17), ``scan_out`` (17),         x = 38.800 to 499.472       pairs
              ``scan_en``
=====  =====  ===========================================  ==========================  ========

Side pins are 0.150 x 0.024 µm on M4 and cap pins 0.032 x 0.150 µm on M7,
each touching the die edge.

* ``lane_clk`` is at y = 138.636 µm on the west edge, the spine's centre,
  with ``adc_valid`` one pitch below and ``lane_rst_n`` one pitch above.
  ``adc_data[223]`` down to ``[0]`` run north from y = 139.788 µm and
  ``adc_data[224]`` to ``[447]`` run south from y = 137.484 µm, so the
  samples of the far tiles enter next to the spine.
* ``dec_valid`` is at y = 138.636 µm on the east edge. ``dec_data[0]`` to
  ``[63]`` run north from y = 139.404 µm and ``dec_data[127]`` down to
  ``[64]`` run south from y = 137.868 µm.
* ``fabric_clk`` is at x = 267.216 µm, the die's centre, on the north edge.
  The inputs run west from it, starting with ``fabric_rst_n``, and the
  outputs east, starting with ``ahb_hreadyout``.
* On the south edge ``scan_in[k]`` and ``scan_out[k]`` stand 0.256 µm
  apart below the column of tile k. ``scan_in[16]``, ``scan_en`` and
  ``scan_out[16]`` stand at x = 266.960, 267.216 and 267.472 µm.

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
``make bumps`` writes from the routed grid (``flow/bumps.tcl``):

==========  ===========================  =========================  =====  ============
rail        bump columns (x, µm)         bump rows (y, µm)          bumps  feed points
==========  ===========================  =========================  =====  ============
``VDD``     4.688 + 50k, k = 0 to 10     12.5 + 50j, j = 0 to 5     66     960
``VSS``     1.563 + 50k, k = 0 to 10     37.5 + 50j, j = 0 to 4     55     800
==========  ===========================  =========================  =====  ============

Each rail has a bump every 50 µm in both directions, and ``VSS`` sits half
a pitch north of ``VDD``. A bump is a 16 µm pad that feeds every M9 strap
of its rail under it at points 4 µm apart. The model holds every feed point
at the supply, so the drop from the chip's supply to the bumps is outside
the block's figures. A chip bump pattern that is coarser or not aligned
with these columns needs the drop checked again with a bump model of its
own.

Static drop
~~~~~~~~~~~

The requirements allow 3 % per rail. It is shared out between the levels,
since their drops add, and each share is a sign-off limit of its level:

==========  =====  ====================================  ======================================
level       share  measured                              run
==========  =====  ====================================  ======================================
tile        0.5 %  0.092 % (0.65 mV) at 27.8 mW          tile's fourth routed run, sign-off
top         2.5 %  ``VDD`` 1.075 %, ``VSS`` 1.474 %      top sign-off after the reroute stage
                   (10.3 mV)
==========  =====  ====================================  ======================================

The top's figure is taken with each tile's current fed into its M5 pins, so
the worst drop at a tile cell is the sum, about 1.57 % on ``VSS``.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check uses the TT Liberty and the activity of the bench's
``workload`` run (2,101 ns):

=============================  ==========  ======================================
part                           power       run
=============================  ==========  ======================================
one tile                       27.8 mW     tile's fourth routed run, sign-off
sixteen tiles                  445.3 mW    top sign-off after the reroute stage
top's own cells                19.5 mW     the same (3.5 mW of it in the clock
                                           tree, 0.05 mW leakage)
lane                           464.7 mW    the same
144 lanes                      66.9 W      the lane's figure times 144
=============================  ==========  ======================================

Vt mix
~~~~~~

SLVT is held to 32 % of the cells at each level for the lane leakage
budget, and LVT is the main flavour. Counts are of the final netlists
(``flow/vt_share.tcl``, and the layout figures of ``make reports`` on the
same databases), without tap, filler and decap cells:

=========================  ================  ===============  ============  ========
netlist                    LVT               SLVT             RVT           cells
=========================  ================  ===============  ============  ========
tile                       32,681 (88.8 %)   4,082 (11.1 %)   37 (0.1 %)    36,800
top's own cells            15,014 (93.6 %)   1,008 (6.3 %)    25 (0.2 %)    16,047
lane, sixteen tiles        537,910 (88.9 %)  66,320 (11.0 %)  617 (0.1 %)   604,847
=========================  ================  ===============  ============  ========

The RVT cells are the clock gates, which the ``mlse_clock_gate`` wrapper
takes as the kit's RVT ``ICGx1``. The eco stage moved the top's west input
gate to its SLVT twin, so the top has 25 of its 26 in RVT. The synthesized
netlists read 9.6 % and 4.2 % SLVT (trial synthesis record).

Clocks
------

``lane_clk`` (1.0 GHz) enters on the west edge and ``fabric_clk`` (400
MHz) on the north edge. They are asynchronous to each other. In the shift
mode both run at 100 MHz.

Latency
~~~~~~~

The table gives arrivals after the rising edge at the block's clock pin,
which the constraints' driving cell drives, with propagated clocks and
without derates. It comes from the flat latency report of ``make reports``
on the top's fifth run after its reroute stage
(``build/reports/clock_latency``, top routing record, Own checks after the
reroute stage). The report is being reworked, and the release run's report
will replace these figures.

=====================================  =======================  =======================  =======================
figure (ps)                            SS                       TT                       FF
=====================================  =======================  =======================  =======================
tile clock pins, first clock cell      290.6 to 311.6           244.5 to 264.6           220.8 to 240.3
``lane_clk`` flops, both levels        472.1, mean 507.5,       381.5, mean 410.5,       331.4, mean 358.4,
                                       531.9                    432.0                    379.9
tile flops, mean of each tile          498.0 to 521.9           401.5 to 424.1           349.8 to 371.5
top's ``lane_clk`` flops (1,460)       472.1, mean 502.7,       381.5, mean 405.2,       331.4, mean 352.7,
                                       524.3                    427.0                    374.6
``fabric_clk`` flops (270)             201.2, mean 220.3,       152.0, mean 166.9,       125.1, mean 137.9,
                                       236.7                    180.3                    149.3
``lane_clk`` skew, both levels         59.8                     50.6                     48.6
port registers, offset from mean       30.3                     23.7                     21.4
worst clock slew                       102.8                    84.8                     79.4
=====================================  =======================  =======================  =======================

The limits are an insertion of 590 ps and a skew of 100 ps at SS, port
registers within 50 ps of their level's mean at every corner, and 60 ps of
clock slew at TT. The slew limit is missed at 23 clock pins, 84.8 ps at the
fabric clock's root buffer, which the ``fabric_clk`` pin feeds over 130 µm
of wire across the north tiles (README, Open items). Sign-off, which reads
the flops' clock pins, passes at 56.6 ps, and reads the port registers
28.7, 23.1 and 21.2 ps from their mean at SS, TT and FF.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the top's own registers,
not from the clock pin (``at_mean_arrival`` in ``constraints/mlse_lane.sdc``).
The whole sign-off run after the reroute stage measured that mean at:

==============  ========  ========  ========
clock           SS        TT        FF
==============  ========  ========  ========
``lane_clk``    493.8 ps  398.6 ps  347.2 ps
``fabric_clk``  215.8 ps  163.8 ps  135.5 ps
==============  ========  ========  ========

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
``BUFx4_ASAP7_75t_L``, and every output as loaded with 5 fF. A weaker or
slower driver on ``fabric_clk`` adds to the slew miss above, and a heavier
load on an output eats into its budget.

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
holds an inverter. The lengths are those of the scan flush on the final
netlists (``make scan-flush``, top routing record, Own checks after the
reroute stage), which passed on every chain:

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
and 4.0 ns of budget on every port. The whole sign-off run after the reroute
stage passes it with +363.3 ps of setup at SS and +4.1 ps of hold at FF.
Capture edges run with ``scan_en`` at 0, which is the functional mode. No
capture procedure or pattern set has been simulated, and the scan flush
checks shift only.

``scan_en`` changes only between shift and capture, while both clocks are
stopped. No timing check covers the change: both sign-off modes hold
``scan_en`` constant, and the flow gives it a settled arrival a full period
either side of the edge, so no timing repair has worked on its tree, only
the slew and load repairs. Its tree was
measured for this note on the same final netlists and SPEF with OpenSTA,
one session for each corner (flat design as ``make reports`` reads it,
shift-mode constraints with the case analysis on ``scan_en`` lifted and a
zero input delay, derates removed, scratch script not kept). Arrivals are
after a change at the input of the port's driver model, over both edges, at
all 63,084 ``SE`` pins (62,466 scan flops and 618 clock gates):

=============================  ===================  ===================  ===================
loads                          SS                   TT                   FF
=============================  ===================  ===================  ===================
top's scan flops (1,730)       96.9 to 750.1 ps     76.4 to 622.0 ps     66.1 to 556.7 ps
top's clock gates (26)         185.1 to 506.9 ps    153.5 to 418.6 ps    139.4 to 384.7 ps
tiles' scan flops (60,736)     194.5 to 1,779.9 ps  152.7 to 1,517.8 ps  131.7 to 1,386.7 ps
tiles' clock gates (592)       250.2 to 1,422.2 ps  194.8 to 1,208.5 ps  166.7 to 1,102.0 ps
=============================  ===================  ===================  ===================

The latest load at every corner is a trellis register of tile 3, reached
through 9 buffers at the top and 15 inside the tile, and the latest edge is
the falling one, from shift to capture. SS sets the bounds. Taking the first
load (96.9 ps after the pin) against the latest flop's clock (531.9 ps,
clock latency table), the change must come at least 0.44 ns after the last
rising edge at either clock pin, plus the hold time. Taking the last load
(1.78 ns) against the earliest flop's clock (201.2 ps, a ``fabric_clk``
flop), the next rising edge must come at least 1.58 ns after the change,
plus the setup time. We ask for both clocks stopped for a whole shift
period (10 ns) on each side of a change, which covers every corner with
room.

Open items for integration
--------------------------

* The lane's LEF and Liberty views are written by ``make handoff`` and are
  not in the current build. Until they are, the outline and pins above come
  from the routed database.
* Every figure here is from the fifth top run and the fourth tile run. The
  release run's sign-off, latency report and scan flush replace them.
* The clock slew at TT misses at 23 clock pins (``signoff/pending``,
  ``report-latency-TT``), and sign-off is open on top mutants (25 of 30).
* The chip's own bump pattern has not been run through the drop check.
