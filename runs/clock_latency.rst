Clock latency report
====================

``make report-latency`` (``flow/reports/clock_latency.tcl``, one sta
session per corner on the flat design, tile netlists and both SPEFs,
without derates) writes one table per corner for the lane clock owner:

* ``build/reports/clock_latency/SS.txt``
* ``build/reports/clock_latency/TT.txt``
* ``build/reports/clock_latency/FF.txt``

Each is plain columns. Its first line names the corner and the lines after
it give the definitions and the md5 of every input. The first word of a
row names its kind: ``tile_pin`` (arrival and transition at each tile's
clock pin, with the tile's driver model beside it), ``tile`` (each tile's
pin arrival with its earliest, mean and latest flop), ``top_flop`` (every
top flop of ``lane_clk``, then of ``fabric_clk``), ``summary`` (insertion,
skew, port registers and clock slew, each with its limit and ``met`` or
``MISS`` at the corner that judges it) and ``slow_clock_pin``. Every row
gives its corner, and ``tile_tree`` says whether the figure holds the
tile's own tree. Times count from the clock's edge at the input of the
driving cell that the constraints put on the block pin.

A tile's clock pin is read at its first clock buffer, less the Elmore
delay of the tile's own wire from the pin to that buffer (3.9 ps at SS),
which a session of the tile alone gives. That session also gives the
transition that the tile was signed off with, from its constraints'
driving cell (``BUFx4``) on its own pin load.

Port registers
--------------

The report used to find port registers by walking from each port through
cells whose names start with ``BUF``, ``INV`` or ``HB``, at most 1,000
steps a port, and tile port registers from the tile pins the same way.
That set depends on the cells that the flow puts on the port paths, not on
the design: the walk stops at any logic cell, so it found 2 of the 16
``adc_valid`` copies and no register on an AHB path (its two on
``fabric_clk`` came from ``scan_in[16]`` and ``scan_out[16]``). The step
limit was not reached on these layouts. It now takes the registers on the paths of every port
that the loaded constraints give an input or output delay, traced through
every arc that the functional mode enables (``scan_en`` is constant, the
reset pins have no port delay). For the top these are the constraints of
the top, for each tile those of the tile, read in the tile's own session.
Offsets still count from the mean of every flop of the clock at its
level, as the port budgets do. On the current layout:

.. list-table::
   :header-rows: 1

   * - set
     - walk through buffers
     - constraints
     - sign-off
   * - top, ``lane_clk``
     - 584 registers, 30.3 / 23.7 / 21.4 ps
     - 600, 30.6 / 23.7 / 21.4 ps
     - 600, 28.7 / 23.1 / 21.2 ps
   * - top, ``fabric_clk``
     - 2 registers, 15.2 / 12.1 / 10.1 ps
     - 192, 19.1 / 14.9 / 12.7 ps
     - 192, 18.8 / 14.6 / 12.4 ps
   * - each tile
     - 311 registers, 10.0 / 7.3 / 5.6 ps
     - 311, 10.0 / 7.3 / 5.6 ps
     -

Offsets are the largest from the mean, at SS / TT / FF. The new set adds
``u_input.gen_tile_valid[2].valid_copy_reg``, the earliest top flop at SS.

The 39.8 ps at FF after the drv stage
-------------------------------------

The table after the drv stage read 39.8 ps at FF where the reroute stage's
layout reads 21.4 ps. The old report was run again on the earlier
databases, with the west input gate's SLVT swap of the eco stage applied
to the netlist:

.. list-table::
   :header-rows: 1

   * - layout
     - SS
     - FF
     - worst register at FF
   * - fifth run (route stage)
     - 45.6 ps, insertion 549.5, skew 77.5
     - 39.8 ps
     - ``filled_alpha_reg``
   * - drv stage
     - not run
     - 21.4 ps
     - ``dec_data[67]_reg``
   * - reroute stage (current)
     - 30.3 ps
     - 21.4 ps
     - ``dec_data[67]_reg``

The SS figures of the fifth run's column are met exactly, so the
39.8 ps belongs to the fifth run's layout, before the drv stage moved the
west input gate's far splits. The FF row of that table was read from the
databases of the fifth run, not from a register set that changed. The
table did not say which files it had read beyond their paths, so the mix
did not show. It now carries each input's md5.

Results on the fifth run's layout
---------------------------------

The fifth top run after its reroute stage (top netlist md5 ``6d19364a``),
``make -j 3 report-latency``, then ``make report-latency-fault``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``lane_clk`` insertion, tiles included (590 at SS)
     - 531.9 ps
     - 432.0 ps
     - 379.9 ps
   * - skew over both levels (100 at SS)
     - 59.8 ps
     - 50.6 ps
     - 48.6 ps
   * - tile clock pins, arrival
     - 286.7 to 307.6 ps
     - 240.5 to 260.6 ps
     - 216.6 to 236.1 ps
   * - tile clock pins, transition at the first buffer
     - 56.9 to 83.7 ps
     - 51.4 to 80.2 ps
     - 49.5 to 79.4 ps
   * - the tile's driver model, at the pin and at the first buffer
     - 28.7 and 30.6 ps
     - 19.6 and 22.3 ps
     - 14.7 and 18.5 ps
   * - top port registers, ``lane_clk`` (50)
     - 30.6 ps
     - 23.7 ps
     - 21.4 ps
   * - tile port registers (50)
     - 10.0 ps
     - 7.3 ps
     - 5.6 ps
   * - ``fabric_clk`` insertion and skew
     - 236.7 and 35.6 ps
     - 180.3 and 28.2 ps
     - 149.3 and 24.2 ps
   * - top port registers, ``fabric_clk`` (50)
     - 19.1 ps
     - 14.9 ps
     - 12.7 ps
   * - clock slew at every clock pin (60 at TT)
     - 102.8 ps
     - 84.8 ps, 23 pins over, MISS
     - 79.4 ps

The TT session fails on the clock slew alone, the miss that stands in
``signoff/pending`` (``report-latency-TT``). The fault target fails as
expected::

   FAIL lane_clk skew at SS: 189.9 ps (100 at most)
   tile 5 clock pin 439.7 ps, earliest other tile 286.7 ps
   report-latency-fault: the check failed as expected

Every tile receives a slower clock edge than it was signed off with: 26 to
53 ps more at its first buffer at SS, most at tiles 14 and 1 at the ends of
the trunk's first quarter branch. The flat timing reads the tiles with the
delivered edge. The tile clock pins arrive 287 to 308 ps after the block
pin at SS, over the specification's 270 ps for that part of the tree,
which the tiles' own trees (at most 224 ps from pin to flop) make up.

Results on the sixth run's layout
---------------------------------

The sixth top run (closure record), with a buffer in front of each tile
clock pin, ``make -k -j 2 reports`` after its sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``lane_clk`` insertion, tiles included (590 at SS)
     - 548.8 ps
     - 447.1 ps
     - 392.2 ps
   * - skew over both levels (100 at SS)
     - 67.1 ps
     - 57.1 ps
     - 51.3 ps
   * - tile clock pins, arrival
     - 304.5 to 319.3 ps
     - 253.2 to 266.6 ps
     - 226.3 to 238.7 ps
   * - tile clock pins, transition at the first buffer
     - 21.8 to 22.7 ps
     - 17.8 to 18.6 ps
     - 16.5 to 17.3 ps
   * - top port registers, ``lane_clk`` (50)
     - 34.5 ps
     - 25.0 ps
     - 20.4 ps
   * - tile port registers (50)
     - 9.9 ps
     - 7.3 ps
     - 5.6 ps
   * - ``fabric_clk`` insertion and skew
     - 242.8 and 43.5 ps
     - 185.0 and 34.7 ps
     - 153.2 and 30.0 ps
   * - top port registers, ``fabric_clk`` (50)
     - 22.5 ps
     - 17.3 ps
     - 15.2 ps
   * - clock slew at every clock pin (60 at TT)
     - 98.4 ps, 15 pins over 60
     - 80.5 ps, 12 pins over, MISS
     - 72.6 ps, 11 pins over 60

The tiles now receive a faster edge than their driver model (7.9 ps less
at SS). Their pins arrive 304.5 to 319.3 ps after the block pin at SS, 12
ps later than before and further over the specification's 270 ps for that
part of the tree; the insertion stays within 590 ps.

Release 1.0
-----------

The release run (commit 428b595, release record) rebuilt the sixth run's
databases, and its own checks and ``make handoff`` wrote the latency
tables again: every row is the same as in the sixth run's tables above,
with the miss at TT (80.5 ps at ``clkbuf_0_fabric_clk/A``, 12 pins over);
only the SPEF checksums in the tables' headers differ, since the SPEF files
carry the time they were written.
