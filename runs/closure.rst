Closure run
===========

The sixth top run takes every cause fix that held up at the clock stage and
the global route, on the tile's fourth routed run with new Liberty views.
Trials that did not hold up are recorded below with their figures; none of
them is in the flow.

Changes
-------

* Tile views (``flow/abstract.tcl``): every signal input of the tile's
  Liberty views now carries ``max_transition`` (the kit's 320 ps) and
  ``max_capacitance`` (184.32 fF, the ``BUFx4_ASAP7_75t_L`` output that the
  tile's constraints drive each input with), so that the top's sign-off
  checks the slew into each tile. Before, the limits existed only in the
  project's flat timing. On the fifth run's routed top with the new views,
  ``signoff run --only electrical`` passed (worst 304.0 ps at SS).
* Tile edges (``flow/floorplan.tcl``): an M2 strip 30 nm wide outside each
  tile's north and south edge covers the first M2 track there. A via onto
  that track puts its M3 landing 13 nm from the tile's obstruction, and the
  router kept two such markers at tile 15 to its last iteration in the fifth
  run. The reroute stage's scratch session had the same strips; it now
  reads them from the DEF.
* Tile clock pins (``flow/clock_trunk.tcl``): a ``BUFx8`` SLVT 1.5 µm into
  the spine in front of each tile's clock pin, driven by the quarter
  branch. Eight tiles' first clock buffers read 65 to 80 ps at TT at the
  ends of the long quarter branches.
* Far leaf groups (``flow/clock_trunk.tcl``): a split leaf group more than
  80 µm from its driver gets a ``BUFx8`` SLVT 65 % of the way towards it,
  off the tiles. This replaces the drv stage's move of the west input gate's
  two far split buffers, which that stage found by name.
* The drv stage keeps the routed layout when it finds no slow net, and
  hands the route stage's markers to the reroute stage.

Slew repair after the timing repairs
------------------------------------

A top-only global-route script (``flow/grt_lane.tcl``, sourcing the
shared ``flow/grt.tcl`` first, so that the tile's stage is untouched) added
a slew repair after the timing repairs, then setup and hold again. Both
trials ran in the committed build folder at 12 threads.

With the tile views' new limits, the shared script's repairs ended at
+5.7 ps setup and -1.8 ps hold on the global route's estimate, with 16 pins
over 320 ps::

   wire1672/A                            320.00  651.67 -331.67 (VIOLATED)
   gen_tile[12].u_tile/x_in[16]          320.00  648.10 -328.10 (VIOLATED)
   gen_tile[11].u_tile/x_in[53]          320.00  624.53 -304.53 (VIOLATED)

* First trial: ``repair_design`` inserted 30 buffers in 24 nets, and the
  incremental global route that followed stopped::

     [ERROR GRT-0116] Global routing finished with congestion.

  An incremental route has no overflow iterations of its own.
* Second trial: whole global routes after the slew repair and after the
  timing repairs. The whole route changed the clock wires too, and one
  quarter's gate branch (``clkbuf_1_1_0_clktopquarter_1_net``, 55.7 fF)
  slowed the snapshot gate's first delay buffer to 102.8 ps. Setup ended at
  -75.8 ps (TNS -327.3 ps) and hold at -8.6 ps on the estimate.

Neither is taken. The drv stage stays as the repair of the routed layout's
slow nets, tile inputs included.

Fabric clock root in the channel
--------------------------------

The fabric clock's root buffer and its delay buffer read 84.8 ps at TT,
because the port's driver model feeds them from the north-edge pin over
127 µm of tile. The channel between the two middle north tiles (2 µm, 25
sites between the halos, under the pin) was to hold a buffer at the pin's
end and a repeater halfway down, both ``BUFx12`` SLVT. Each trial ran in a
scratch copy at 6 threads and was not kept.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - rows along the whole channel (471 rows, a tap each) from the floorplan
     - placement stopped on ``DPL-0036``: global placement took the rows as
       room and put 13 fabric flops over tiles 3 and 4 (y 218 to 256 µm),
       where the detailed placer found no site
   * - the same under a soft, then a hard placement blockage
     - ``DPL-0036`` again (14, then 139 cells)
   * - rows for the power grid only, removed after it and put in again at
       the clock stage
     - the clock stage passed, but its legaliser moved the movable repeater
       68.5 µm down into the spine, because 64 long-net repeaters of the AHB
       nets filled the channel's middle; with both buffers fixed, the global
       route stage's first legalisation failed on four repeaters
   * - two short rows, a tap and the buffer each
     - the grid left their VDD rails unconnected (``PSM-0069``); with whole
       rows for the grid and the two short rows from the clock stage, the
       clock stage's legalisation failed on 65 long-net repeaters
       (``DPL-0036``)

In the third trial the pin buffer drove the 127 µm wire with 23.4 ps of
slew at its output at SS on the placement estimate; the slew at the far
end was not measured, since the repeater had moved. The fabric clock's
root stays fed from the pin, a row of ``signoff/pending``.

Sixth top run
-------------

``make lane-finish`` at 12 threads, from the floorplan (the tile views and
the floorplan changed), on commit 27b4eca's flow:

==========  ==========  ===========================================================
stage       duration    result
==========  ==========  ===========================================================
floorplan   5 s
pdn         85 s
place       36 s
cts         53 s        tile flops' mean arrival 543.3 ps on the estimate (529.2 in
                        the fifth run, the pin buffers add about 14 ps)
grt         512 s       +5.7 ps setup, -1.8 ps hold on the estimate
route       2,191 s     0 router violations (the fifth run kept two M3 spacing
                        markers at tile 15 to its last iteration)
drv         2,300 s     14 nets over 280 ps at SS, 11 relays, 2 drivers upsized,
                        every net routed again to 0 violations; after it, the
                        worst load reads 304.9 ps at SS against 320
reroute     1 s         no marker left, the layout is kept
eco         40 s        58 cells to SLVT in three rounds: setup -17.7 to +7.0 ps,
                        hold +0.3 ps
finish      142 s
gds         9 s
==========  ==========  ===========================================================

Three AHB nets from the north edge (``ahb_htrans[1]``, ``ahb_hsel``,
``ahb_haddr[4]``) kept loads between 280 and 305 ps at SS: every point
halfway along them lies on a tile, so the drv stage gives them no relay.
The clock loads over 50 ps at SS that the drv stage lists are the fabric
clock's root (98.4 ps), the west strip's leaf buffers of the top flop tree
(up to 69.1 ps), the trunk's repeaters (up to 55.6 ps) and a few split
leaves; no tile clock pin is among them.

Sign-off of the sixth run
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's whole run was repeated first (``signoff run -j 4
signoff/mlse_tile.toml --record``, commit 0e8f5c5, beside the top's route):
``SIGNOFF PASS``, 27 checks, every recorded figure as before. Then the top's
(``signoff run -j 8 signoff/mlse_lane.toml --record``, commit 38a19e0,
51 minutes)::

   PASS  slack        30 of 30 items passed
           setup/func/SS 0.006983 ns, u_lms.gen_group[0].tap_q[31]_reg/QN to u_lms.r2_tap_step[93]_reg/D
           hold/func/FF 0.000288 ns, u_lms.gen_group[3].tap_q[44]_reg/QN to u_lms.gen_tap_acc[2].tap_acc[3]_reg/SI
   PASS  electrical   13 of 13 items passed
           slew/func/SS 0 pins over; worst wire3621/A 0.3049 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/lane_clk 0.032507 ns (at most 0.05)
           slew/func/TT 50.154 ps (at most 60), filled_taps_reg/CLK; 0 of 1730 pins over
   PASS  ir           drop/VDD 1.0751 %, drop/VSS 1.4743 % (at most 2.5)
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2830 s
   SIGNOFF PASS mlse_lane: 29 passed

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run, after the reroute stage
     - sixth run
   * - setup at SS (sign-off)
     - +9.0 ps
     - +7.0 ps
   * - hold at FF (sign-off)
     - +4.1 ps
     - +0.3 ps
   * - worst slew at SS (sign-off)
     - 304.0 ps
     - 304.9 ps, tile inputs now limited
   * - port registers at SS (sign-off)
     - 28.7 ps
     - 32.5 ps
   * - router violations after the route stage
     - 2 (tile 15's edge)
     - 0
   * - drv stage relays
     - 36
     - 11
   * - insertion and skew at SS (flat)
     - 531.9 and 59.8 ps
     - 548.8 and 67.1 ps
   * - tile clock pin transition at SS (flat)
     - 56.9 to 83.7 ps at the first buffer
     - 21.8 to 22.7 ps
   * - clock pins over 60 ps at TT (flat)
     - 23, worst 84.8 ps
     - 12, worst 80.5 ps
   * - top mutants
     - 25 of 30
     - 26 of 30

Own checks
~~~~~~~~~~

On the same databases after the sign-off run (``make scan-flush
SCAN_LANE_REQUIRED=1``, ``scan-flush-fault``, ``make -k -j 2 reports``,
``reports-fault``, ``check-floorplan``, ``check-floorplan-fault``,
``xcheck``, ``xcheck-fault``): the scan flush passes all 17 chains and
fails on chain 5 alone under its fault; flat setup +7.0 ps (func) and
+366.7 ps (shift) at SS, hold +0.3 ps at FF in both modes, tile to top
+14.0 ps, all 62,466 scan hops timed, no pin over its slew limit; layout
figures, floorplan checks and the four-state reset simulation pass; every
fault target fails as expected. The clock latency report passes at SS and
FF and misses at TT (80.5 ps at ``clkbuf_0_fabric_clk/A``, 12 pins over),
the row ``report-latency-TT`` of ``signoff/pending``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` on the same databases took 18.5 minutes, most of it the
three latency sessions: ``build/handoff/mlse_tile`` with 9 files and
``build/handoff/mlse_lane`` with 12 (GDS, LEF, Liberty at SS, TT and FF with
input pin limits, netlist, SPEF, an SDC for each mode, the latency tables,
``MANIFEST``). ``make handoff-fault`` fails on an empty lane Liberty as
expected.

Not run
~~~~~~~

At the time of the sixth run: a clean ``make signoff`` from one commit,
``make handoff`` after it, and a whole tile run after commit 3ca4b09's
testbench change. All three ran later, in the release run on commit 428b595
(release record), which rebuilt the same databases. The fabric clock's
root and the west strip's leaf buffers have no fix in the flow.

Inner buffers of the top flop tree (trial)
------------------------------------------

Cause: the nine slow leaf buffers of the top flop tree in the west strip
are driven by two of the tree builder's ``BUFx12`` buffers that stand side
by side at (33.5, 141) µm in the spine, each driving eight or ten
``BUFx8`` leaf buffers spread over 35 to 50 µm of the strip north or
south of it (read from the sixth run's routed database). The tree builder
left them at the tap instead of in their own half of the strip.

Trial (scratch copy of the sixth run's placed database, the clock stage at
3 threads, not in the flow): after the tree builder, every inner buffer
whose loads are all leaf buffers (the tree builder's dummy loads aside) was
moved 75 % of the way to the middle of its loads, its dummy loads with it,
before the leaf splits and the balance. Five buffers moved, four of them
in the top flop tree (up to 25 µm). Clock pin slew at SS on the first
global route, same stage script and thread count for both:

==========================================  ==========  ==========
pin                                         as built    trial
==========================================  ==========  ==========
west strip leaf buffers (worst)             64.8 ps     under 55 ps
moved buffers' inputs (worst)               not moved   69.0 ps
``clktrunk_3/A``                            79.7 ps     91.0 ps
``u_fabric.u_snapshot_gate.u_icg/CLK``      62.8 ps     69.2 ps
pins over 80 ps                             2           3
==========================================  ==========  ==========

The timing repair after the global route then stopped on ``GRT-0183``
(heap underflow in the maze router) on ``clknet_0_u_lms.gen_group_0_``'s
net, a net the trial did not move; the same step passed as built.

A second pass (6 threads) took the tree builder's own spacing rules off
its 76 nets before the global route (sign-off's help names that as the
cure for ``GRT-0183``; the trunk's own rule stayed). The repair then
finished, but setup read -30.8 ps on the estimate (+5.7 ps as built), and
two delay buffers in front of clock gates read 89 ps at SS (75 ps as
built), while the moved buffers' inputs read 57 to 66 ps and
``clktrunk_3/A`` 63.7 ps. The trial clears the leaf buffers but slows other
clock inputs, and with the router's stop cured it loses setup. It was not
taken into the release run; the pending row keeps the leaf buffers.

Timing views, one corner a session
----------------------------------

Sign-off's help (version 1.6d) now says to write a hardened block's timing
view with one corner loaded per session, since with several corners the
fast view gets the slow clock-to-output and hides hold misses at the top.
``make tile-views`` already runs ``flow/abstract.tcl`` once per corner, and
the lane's hand-off views are made the same way. On the sixth run's tile
views the clock-to-output of ``scan_out`` at the smallest load reads
306.2 ps at SS, 226.1 ps at TT and 180.7 ps at FF, so each view carries its
own corner.

