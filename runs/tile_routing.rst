Tile routing
============

Two routed runs are recorded here. The first decided the router's stop and
found the missing buffer at ``scan_out``; the second, with both fixed, is
the tile that the top uses.

First routed run
----------------

The tile was taken from its clock tree through global route, detailed
route, fill, extraction and GDS with ``make tile-views`` (OpenROAD, 8
threads), and then judged by a whole ``signoff run
signoff/mlse_tile.toml -j 4``.

Global route
~~~~~~~~~~~~

Global routing on M2 to M5 needed its extra iterations and ended with no
overflow. M2 and M3 carry most of the wiring, and M5, where the supply
straps stand every 1.2 µm, has room to spare.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        196540   110256     56.10 %   0
   M3        227772   122897     53.96 %   0
   M4        192264    44732     23.27 %   0
   M5        154512    21757     14.08 %   0

Repair on the global route's parasitics left -3.1 ps of setup at SS and
+9.2 ps of hold at FF in the flow's own mode.

Detailed route
~~~~~~~~~~~~~~

The first full run of the router reached 3 violations by its 17th
iteration and kept them through the 25th at two minutes an iteration, when
it was stopped. The router now stops at its 12th iteration, where the tile
had 14 violations. Routing the nets of those violations again in a second
session ran over the whole design and stood at 25 violations after six
iterations, so that repair was dropped and the violations are left. All
of them lie in two small areas, around (58 µm, 79 µm) and near the bottom
edge, and several are between a signal and the VDD or VSS rail on M3.
A first run also lost its result when the filler step stopped on the RVT
clock gates (``DPL-0050 No fillers found for RVTN``); the database is now
written before any fill, and fill takes fillers of all three flavours.

Sign-off
~~~~~~~~

``signoff run`` on the routed tile (``build/signoff/mlse_tile``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        5 of 5 items passed
   FAIL  routing      4 of 11 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 2 shorts: _03186_ to net884, net62 to the inside of u_trellis...sample[0]_reg
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
   SIGNOFF FAIL mlse_tile (not signed off): 23 passed; failed: routing, lvs, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - sign-off
   * - setup slack
     - 0
     - +5.0 ps
   * - hold slack
     - 0
     - +7.7 ps
   * - clock latency at SS
     - 290 ps (the plan's tile share)
     - 210 ps
   * - clock skew
     - 40 ps (the plan's tile share)
     - 26 ps
   * - port registers against the mean
     - 50 ps
     - 11 ps
   * - clock slew at TT
     - 60 ps
     - 42 ps
   * - static drop
     - 0.5 %
     - 0.093 % at 28 mW
   * - cells
     - 50,000 (locked)
     - 32,965 synthesized

The failures have three causes. The router's 14 violations show as
``routing`` items and as the two shorts in ``lvs``. The ``scan_out`` port
has no buffer: the finish stage removes the port buffer and tie that the
RTL's tied-low output left behind after the chain took the port (the scan
flush found them as a second driver of the port), and the chain's last
flop now drives the port directly. The fix is a buffer on that port in the
placement stage's scan stitch, which sends the tile through placement
again. ``record`` wanted the run's figures in ``runs/signoff.csv``. A second
whole run with ``--record`` (``build/signoff/mlse_tile_record``) wrote them,
with the same verdict on every other check.

The project's scan flush (``make scan-flush-tile``) passes on the final
netlist: 3,796 flops in one chain, the pattern through in 83 s.


Second routed run
-----------------

Two changes sent the tile through placement again (``make tile-views``, 8
threads, about 70 minutes from placement to the views):

* The scan stitch keeps the port buffer that ``buffer_ports`` put ahead of
  ``scan_out``: the buffer's input moves to the chain's last flop and the
  RTL's tie goes. The finish stage found no stale driver to remove.
* The router stops at its 18th iteration instead of its 12th.

Global route ended without overflow, and repair on its parasitics left
+5.9 ps of setup at SS and +9.8 ps of hold at FF in the flow's own mode
(64 % utilization). The router took 53 minutes. Its violations by
iteration:

.. code-block:: text

   iteration   0     1     2    3    4    5    6    7    8    9   10  11  12  13  14  15  16  17  18
   violations  12753 3545  3131 608  378  216  202  190  142  142  104 90  80  54  54  54  11  11  9

All nine left lie in one spot of about 4 x 4 µm, 57 to 61 µm across and 76
to 80 µm up, near the tile's east edge and its neighbour pins (spacing
between a signal and a VDD or VSS via stack on M3 and M4, one end-of-line
keep-out on M4, and one M3 short between ``_13000_`` and VDD). The first
run's violations were around the same spot. A count of the final database
over 6 x 5 µm there gives 265 cells with 34.6 µm² of area, 109 of them
``BUFx2``, so the rows are packed to about full. 104 of those are hold
buffers: 27 on the ``ovl_right`` inputs from the east neighbour and 76
behind flops (traced back through buffers to their first driver). The cause
to work on is that packing, not the router's settings: the hold delay of
that spot taken by fewer, slower cells, or the buffers spread beyond it.

A second routing session was tried on a copy: the wires of the violating
nets were removed and ``detailed_route`` run again. It went over the whole
tile in its first pass and stood at 214 violations at 70 % of that pass,
when it was stopped; a repair stage is not in the flow.

Sign-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mlse_tile.toml -j 3 --record``
(``build/signoff/mlse_tile``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      1 of 1 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mlse_tile:electrical: remove the row
   SIGNOFF FAIL mlse_tile (not signed off): 23 passed; failed: electrical; open: routing, lvs

``electrical`` now passes every item of its own; it failed only on the
pending row for the port buffer, which the run showed to be stale, and the
row is removed. A second whole run with ``--record`` and the outline goal
(``signoff run signoff/mlse_tile.toml -j 4 --record``) gave the same
figures and:

.. code-block:: text

   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN mlse_tile (not signed off): 25 passed; open: routing, lvs

``routing`` (9 violations) and ``lvs`` (the one short) stay open under
their pending rows.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - first run
     - second run
   * - setup slack
     - 0
     - +5.0 ps
     - +13.2 ps
   * - hold slack
     - 0
     - +7.7 ps
     - +7.6 ps
   * - clock latency at SS
     - 290 ps (the plan's tile share)
     - 210 ps
     - 209 ps
   * - clock skew
     - 40 ps (the plan's tile share)
     - 26 ps
     - 26 ps
   * - port registers against the mean
     - 50 ps
     - 11 ps
     - 10 ps
   * - clock slew at TT
     - 60 ps
     - 42 ps
     - 38 ps
   * - static drop
     - 0.5 %
     - 0.093 % at 28 mW
     - 0.093 % at 28 mW
   * - router violations
     - 0
     - 14
     - 9
   * - cells
     - 50,000 (locked)
     - 5,154 µm² of cells
     - 37,327 placed, 5,155 µm², 64 % of the core

Third run: hold buffers spread
------------------------------

Diagnosis, read from the second run's database: the 9 violations (spacing
to the strap vias on M3 and M4, one short) lay where 10 by 10 µm bins
near the east edge held 185 to 211 hold buffers each and cells covered 86
to 88 % of the area, against 65 to 70 % elsewhere. The tile held 2,949 hold
buffers (``hold*``), 1,510 of them behind another hold buffer; 958 chains
ended on a scan input (``SI``) and 211 on a ``D`` pin. At the east edge
flops of several gated branches interleave (``g_sample`` registers of
trellis steps 1 to 8), and a hop between branches saw up to 29 ps of skew
(launch 117 ps, capture 146 ps at FF) on top of the constraints' 10 ps of
hold uncertainty and the flow's 10 ps margin; after repair such hops kept
12 to 21 ps of slack, a whole buffer more than needed.

Changes: the tile's hold margin from 10 to 6 ps (flat timing reads 4 to 6
ps worse inside a block than the block's own run), and a site of padding
on each side of every hold buffer before the detailed placement that
follows each hold repair (``flow/cts.tcl``, ``flow/grt.tcl``). A trial of the
padding on the second run's database moved cells by 0.2 µm on average
(at most 10.3 µm) and added 5 % of HPWL.

``make tile-views`` (8 threads): the tree stage inserted 2,359 hold
buffers (2,843 before) and the global-route stage 53 (106); 2,412 remain in
the final tile. The densest bins near the east edge hold 138 to 147 of
them at 75 to 85 % of the area. The router's count by iteration:

.. code-block:: text

   13032 3614 3149 674 262 184 95 12 11 11 8 8 0

``router violations left: 0`` (``flow/eco.tcl``). Finish: setup +1.7 ps,
hold +1.2 ps, 5,157 µm² (64 % of the core); 7 pins over the slew limit at
SS, all on one net (below).

Sign-off of the third run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/mlse_tile.toml --out build/signoff/mlse_tile
--record``, then with the routing and LVS rows removed and an electrical
row added, ``-j 4`` again:

.. code-block:: text

   PASS  routing      (first run: fail pending/*: nothing fails under the pending row mlse_tile:routing: remove the row)
   PASS  lvs          (first run: fail pending/*: nothing fails under the pending row mlse_tile:lvs: remove the row)
   OPEN  electrical   11 of 13 items passed
           slew/func/SS 7 pins over; worst _37708_/A 0.3429 ns (at most 0.32)
   SIGNOFF OPEN mlse_tile (not signed off): 26 passed; open: electrical

All other checks pass: slack (setup +1.74 ps, hold +2.6 ps in both modes at
every corner), clocks (latency 208.8 ps, skew 20.5 ps, slew 40.9 ps at TT,
port registers 11.5 ps), drc, ir (0.092 % at 27.8 mW), gatesim, mutants 30
of 30, equiv, the outline goal.

The 7 pins are the ten loads of net ``_28827_``, an ``INVx1`` whose loads
span 22 by 48 µm; the global-route repair left it within the limit and the
routed wire took it to 343 ps. ``repair_design`` on the routed tile with
its extracted parasitics finds this one net and inserts two buffers. An ECO
session that then ran ``global_route -start_incremental`` /
``-end_incremental`` and ``detailed_route`` on the routed database did not
route incrementally: it assigned tracks for every net, reported 1.26
million violations at the end of its first pass and stopped on a
connectivity error (``checkConnectivity break, net alpha_in[3]``). The
electrical row stays open until either a working ECO stage or a slew
margin in the global-route repair (``repair_design -slew_margin``), which
reruns the tile from global route and, through its views, the top.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - second run
     - third run
   * - setup slack
     - 0
     - +13.2 ps
     - +1.7 ps
   * - hold slack
     - 0
     - +7.6 ps
     - +2.6 ps
   * - router violations
     - 0
     - 9
     - 0
   * - hold buffers
     - none set
     - 2,949
     - 2,412
   * - pins over the slew limit at SS
     - 0
     - 0
     - 7 (one net)
   * - clock skew
     - 40 ps (the plan's tile share)
     - 26 ps
     - 20.5 ps

Fourth run: slew margin in the global-route repair
---------------------------------------------------

The global-route repair now aims below the slew limit by a margin
(``repair_design -slew_margin``, 15 % in the tile, ``flow/grt.tcl``). The
tile ran again from global route with its placement and tree unchanged
(``make tile-views``, 8 threads): the repair found 4 nets over the reduced
limit and inserted 8 buffers, and 53 hold buffers went in as before (2,412
in the final tile). The router's count by iteration:

.. code-block:: text

   13384 3571 3068 457 200 179 102 83 43 6 5 5 0

``router violations left: 0``. Finish: setup +11.7 ps, hold +2.8 ps,
5,158 µm² (64 % of the core).

``signoff run -j 4 signoff/mlse_tile.toml --out build/signoff/mlse_tile``
failed only on the electrical row, which no longer had anything under it.
With the row removed, the same command with ``--record``:

.. code-block:: text

   PASS  electrical   14 of 14 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - third run
     - fourth run
   * - setup slack (sign-off)
     - 0
     - +1.7 ps
     - +11.7 ps
   * - hold slack (sign-off)
     - 0
     - +2.6 ps
     - +4.4 ps
   * - worst slew at SS
     - 320 ps
     - 342.9 ps (7 pins over)
     - 273.5 ps
   * - router violations
     - 0
     - 0
     - 0
   * - clock latency, skew, slew at TT
     - 590, 40, 60 ps
     - 208.8, 20.5, 40.9 ps
     - 208.9, 19.7, 37.5 ps
   * - port registers against the mean
     - 50 ps
     - 11.5 ps
     - 10.5 ps
   * - static drop
     - 0.5 %
     - 0.092 %
     - 0.092 % at 27.8 mW

The record (``runs/signoff.csv``) holds the fourth run's figures. The
``record`` check compares the next run against them.
