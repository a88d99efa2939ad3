Runs
====

Timing is at SS with 5 % derates and uncertainty, ideal clocks and
placement parasitics, in the functional mode (``scan_en`` held at 0). Hold,
overflow and DRC have no figure until the clock tree and routing run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, ``NUM_TAPS`` 10
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - tile 34,500 cells, 4,597 µm²
     - trial synthesis
   * - trial synthesis, ``NUM_TAPS`` 8
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - tile 32,965 cells, 4,412 µm²; top 7,896 cells, 1,152 µm²
     - trial synthesis
   * - first tile placement, ``scan_en`` budget 450 ps
     - placement
     - -12 (from -785)
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - tile placement
   * - tile placement
     - placement
     - -1.9
     - -3.2
     - not run
     - not run
     - not run
     - 4,790 µm² in a 63.6 x 127.5 µm die, 58.7 %
     - tile placement
   * - top placement, 10.8 µm spine
     - global route trial
     - -1.3
     - -1.3
     - not run
     - 78,000
     - not run
     - die 530.5 x 266.5 µm, 93 % with the tiles
     - top placement
   * - top placement, 21.6 µm spine, density 0.35
     - placement, global route trial
     - +4.5
     - 0
     - not run
     - 0
     - not run
     - die 530.5 x 277.3 µm, 89 % with the tiles
     - top placement
   * - tile clock tree, SLVT, balanced branches
     - clock tree
     - +0.3
     - 0
     - +8.4 ps at FF, 2,843 hold buffers
     - not run
     - not run
     - 5,188 µm², 64 %
     - clock trees
   * - tile global route
     - global route
     - -3.1
     - -4.9
     - +9.2 ps at FF
     - 0
     - not run
     - 38.9 % of the routing resources in use
     - tile routing
   * - tile routed, 12 router iterations
     - GDS, whole ``signoff run``
     - +5.0 (sign-off: slack PASS in both modes at every corner)
     - 0
     - +6.9 ps at FF (sign-off: PASS)
     - 0
     - 14 router violations; sign-off ``routing`` and ``lvs`` fail on them
     - 5,154 µm² of cells
     - tile routing
   * - tile routed again: port buffer on ``scan_out``, 18 router iterations
     - GDS, whole ``signoff run``
     - +13.2 (sign-off: slack PASS in both modes at every corner)
     - 0
     - +7.6 ps at FF (sign-off: PASS)
     - 0
     - 9 router violations in one packed spot; ``routing`` and ``lvs`` open
     - 37,327 cells, 5,155 µm², 64 %
     - tile routing
   * - top global route trials: clock wires M6-M7, M5-M7, M4-M7
     - global route
     - -289 (M4-M7, no repair)
     - not run
     - not run
     - M6-M7 and M5-M7 still iterating after 30 min; M4-M7 95
     - not run
     - die 530.5 x 277.3 µm
     - clock trees
   * - top: M4-M7 clock wires, double-width trunk, repeaters every 100 µm, 8 µm west strip
     - GDS, whole ``signoff run``
     - -42.6 (finish); sign-off in the top routing record
     - -1,478
     - -10.4 ps at FF (finish)
     - 0
     - 82 router violations, 81 of them ``Rect Only`` on the double-width trunk's M4 and M5 wires
     - die 534.5 x 277.3 µm, 148,209 µm²
     - top routing
   * - tile routed a third time: hold margin 6 ps, hold buffers padded
     - GDS, whole ``signoff run``
     - +1.7 (sign-off: slack PASS in both modes at every corner)
     - 0
     - +2.6 ps at FF (sign-off: PASS)
     - 0
     - 0 router violations, deck clean; 7 pins of one net over the slew limit (``electrical`` open)
     - 2,412 hold buffers (2,949 before), 5,157 µm², 64 %
     - tile routing
   * - top: trunk with a spacing-only rule, repeaters every 90 µm, long leaves split, early feed, denser M6/M7 and M8/M9 grid
     - GDS, whole ``signoff run``
     - -83.7 (finish); sign-off in the top routing record
     - -1,387
     - -16.6 ps at FF (finish)
     - 0
     - 9 router violations, all M6/M7 spacing between a VSS strap at the die's north edge and the AHB pins there
     - die 534.5 x 277.3 µm
     - top routing

   * - tile routed a fourth time: 15 % slew margin in the global-route repair
     - GDS, whole ``signoff run``: ``SIGNOFF PASS``
     - +11.7 (sign-off: slack PASS in both modes at every corner)
     - 0
     - +4.4 ps at FF (sign-off: PASS)
     - 0
     - 0 router violations, deck clean, worst slew 273.5 ps at SS
     - 2,412 hold buffers, 5,158 µm², 64 %
     - tile routing
   * - top: M6 straps centred, 25 % slew margin, group registers halfway in, flop-only leaf split
     - GDS, whole ``signoff run``
     - -18.8 (finish and sign-off)
     - -202.6
     - +11.2 ps at FF (finish), +4.1 ps (sign-off)
     - 0
     - 0 router violations, deck clean; 3 pins over the slew limit at SS
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: group registers 0.8 of the way in, spine repeaters every 60 µm
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - still iterating at the 30th extra iteration
     - not run
     - 4,195 spine repeaters in 2,047 nets
     - top routing
   * - top trial: group registers 0.7 of the way in
     - global route, failed
     - not reached
     - not reached
     - not reached
     - incremental route after the timing repair ended with congestion (``GRT-0116``)
     - not run
     - die 534.5 x 277.3 µm
     - top routing
   * - top: fifth run's routed layout with 43 cells moved to SLVT, swaps chosen in the eco session
     - GDS, whole ``signoff run``
     - +9.7 (finish and sign-off)
     - 0
     - +11.2 ps at FF (finish), +4.1 ps (sign-off)
     - 0
     - 13,611 M2 minimum-area markers and more: the extraction dropped the router's patches; ``routing`` and ``drc`` fail
     - die 534.5 x 277.3 µm
     - top routing
   * - top: the same swaps chosen in a session of their own
     - GDS, ``signoff run --only routing,slack,lvs``
     - +9.7 (finish and sign-off)
     - 0
     - +11.2 ps at FF (finish), +4.1 ps (sign-off)
     - 0
     - routing and LVS pass; the deck not run
     - die 534.5 x 277.3 µm
     - top routing
   * - top: the same layout, whole run on commit 9567213
     - GDS, whole ``signoff run``
     - +9.7 (sign-off)
     - 0
     - +4.1 ps (sign-off)
     - 0
     - 0 (routing and ``drc`` pass); ``SIGNOFF OPEN`` on clocks, electrical, mutants
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: split-leaf relays, slew repair at the end of grt
     - global route, failed
     - not reached
     - not reached
     - not reached
     - incremental route after the slew repair ended with congestion (``GRT-0116``)
     - not run
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: the same, incremental routes allowed to leave congestion
     - global route, stopped
     - -129.4 (setup repair's first iteration after 23 minutes)
     - not reached
     - not reached
     - left by the incremental route
     - not run
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: the same, a full global route after each repair
     - global route
     - -24.9
     - -50.7
     - -19.7 ps at FF
     - 0
     - not run (detailed route stopped)
     - 9 pins over the slew limit on the estimate
     - top routing
   * - top trial: own global-route script, full route after the first slew repair only
     - global route, stopped in the second slew repair after 40 minutes
     - -38.4 (after the setup repair)
     - not reached
     - not reached
     - 0 after the full route
     - not run
     - 18 pins over the slew limit after the setup repair
     - top routing
   * - top: the same layout with the west input gate in SLVT (eco stage)
     - GDS, whole ``signoff run``
     - +9.7 (finish and sign-off)
     - 0
     - +12.7 ps at FF (finish), +4.4 ps (sign-off)
     - 0
     - 0 (routing and ``drc`` pass); port registers 46.4 ps at SS; ``SIGNOFF OPEN`` on electrical, mutants
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: drv stage, 36 slew relays, one far split moved, wires of the cut nets removed, 12 router iterations
     - GDS (finish)
     - +8.1 (finish, 44 cells to SLVT)
     - 0
     - +13.1 ps at FF (finish)
     - 0
     - 2 router markers (M3 spacing at tile 12's edge); port registers 31.6 ps at SS (own)
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: the same with nine weak drivers upsized, both far splits moved, 20 router iterations
     - detailed route, stopped on ``DRT-1231`` in its 2nd iteration
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - die 534.5 x 277.3 µm
     - top routing
   * - top: the same with every net's wires removed before the router (committed drv stage)
     - GDS, whole ``signoff run``
     - +9.0 (finish, 47 cells to SLVT)
     - 0
     - +12.8 ps at FF (finish)
     - 0
     - 2 router markers (M3 spacing at tile 15's edge), pending under ``routing``
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: the same with M3 blockage strips along the tile edges at the spine
     - detailed route, stopped at its 10th iteration
     - not reached
     - not reached
     - not reached
     - 0
     - 13 router markers (M3 spacing) from the 6th iteration
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: reroute stage, 177 nets within 1.5 µm of the markers routed again with every other net held, M2 strip at the tile edges
     - GDS, ``signoff run --only routing``
     - +9.0 (finish, 47 cells to SLVT)
     - 0
     - +14.4 ps at FF (eco)
     - 0
     - 37 corner-spacing markers (routing fails)
     - die 534.5 x 277.3 µm
     - top routing
   * - top: reroute stage with ``_00789_`` alone (committed)
     - GDS, whole ``signoff run``
     - +9.0 (finish, 47 cells to SLVT)
     - 0
     - +12.8 ps at FF (finish)
     - 0
     - 0 (``signoff run --only routing`` passes)
     - die 534.5 x 277.3 µm
     - top routing
   * - top trial: slew repair after the timing repairs, incremental global route
     - global route, stopped on ``GRT-0116``
     - +5.7 (estimate, before the added repair)
     - 0
     - -1.8 ps (estimate)
     - congested
     - not reached
     - die 534.5 x 277.3 µm
     - closure
   * - top trial: the same with whole global routes after each repair
     - global route
     - -75.8 (estimate)
     - -327.3
     - -8.6 ps (estimate)
     - 0
     - not reached
     - die 534.5 x 277.3 µm
     - closure
   * - top trials: rows in the fabric channel (four variants, 6 threads, scratch)
     - placement or clock tree, stopped on ``DPL-0036``, ``PSM-0069``
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - die 534.5 x 277.3 µm
     - closure
   * - top, sixth run: tile views with input limits, M2 strips at the tile edges, tile clock pin buffers, far leaf groups placed ahead (committed)
     - GDS, whole ``signoff run``: ``SIGNOFF PASS``
     - +7.0 (sign-off, 58 cells to SLVT)
     - 0
     - +0.3 ps at FF (sign-off)
     - 0
     - 0 router violations from the route stage on; deck passes
     - die 534.5 x 277.3 µm, 2,496 µm² of top cells
     - closure
   * - release 1.0: ``make -j2 signoff`` from a clean checkout on commit 428b595, both levels from synthesis
     - GDS, whole ``signoff run`` at both levels: ``SIGNOFF PASS``; the tile also at the release bars
     - tile +11.7, top +7.0 (sign-off)
     - 0
     - tile +4.4 ps, top +0.3 ps at FF (sign-off)
     - 0
     - 0 router violations at both levels; deck passes
     - the same databases as the tile's fourth run and the top's sixth run
     - release record
   * - 1.1 tile, first run: shared branch-metric subtraction, xp cells, 1,077 x 431 sites
     - GDS, whole ``signoff run``: ``SIGNOFF FAIL`` on routing alone
     - -4.2 placed; +5.3 (sign-off, 12 cells to SLVT)
     - 0
     - +2.5 ps at FF (sign-off)
     - 0
     - 1 router marker (M3 spacing, VSS via to a clock net); deck passes
     - tile 58.2 x 116.7 µm, 4,321 µm² of logic
     - Release 1.1 outline: first runs
   * - 1.1 top, first run: north strip, west-strip tap, 1.08 µm channels, 23.22 µm spine
     - detailed route; the drv stage's reroute stopped in its third iteration
     - -31.8 on the global route (``scan_in[7]`` to tile 7)
     - -78.8 on the global route
     - +16.0 ps on the global route
     - 0 after 16 extra iterations
     - 160 router markers after the route stage, along the south row's edge
     - die 482.3 x 261.1 µm
     - Release 1.1 outline: first runs
   * - 1.1 top on the second grid (M6 straps clear of the spine edges, 23.76 µm spine; 8 threads, scratch)
     - detailed route
     - -84.7 on the global route (``adc_valid`` to tile 7's valid copy)
     - -564.0 on the global route
     - +18.5 ps on the global route
     - 0
     - 0 router violations at the eighth iteration
     - die 482.3 x 261.6 µm
     - Release 1.1 outline: first runs
   * - 1.1 tile, second run: route stage mends its last marker (commit 7f86c0e)
     - GDS, whole ``signoff run``: ``SIGNOFF PASS``
     - +5.4 (sign-off, 12 cells to SLVT)
     - 0
     - +2.5 ps at FF (sign-off)
     - 0
     - 0 router violations after the second route; deck passes
     - tile 58.2 x 116.7 µm, 4,321 µm² of logic
     - Release 1.1 outline: first runs
   * - 1.1 top, first run of the whole flow (commit 0cff394, 8 threads)
     - GDS, whole ``signoff run``: ``SIGNOFF FAIL`` on routing, LVS and IR
     - +8.5 (sign-off); +10.8 on the global route in the flow's two-corner session
     - 0 (sign-off)
     - +15.8 ps at FF (sign-off)
     - 0 after 16 extra iterations
     - route stage 0; 82 sign-off markers and 3 LVS shorts, all on the hold stage's nets; deck passes
     - die 482.3 x 261.6 µm, 126,180 µm²
     - Release 1.1 outline: first runs
   * - 1.1 top, hold stage again with every net routed again (first run's eco database, 8 threads)
     - GDS; ``signoff run --only routing,lvs`` and ``--only slack,clocks,electrical``: all pass
     - +9.3 (sign-off)
     - 0 (sign-off)
     - +15.0 ps at FF (sign-off)
     - not rerun (first run's global route)
     - hold stage's router 0 violations after 45 min 46 s; sign-off routing and LVS pass; deck not run
     - die 482.3 x 261.6 µm
     - Release 1.1 outline: first runs
   * - 1.1 top, trial 1 of the second run (quarter repeaters, BUFx24 fabric root, fabric balance, far groups at 50 µm; 8 threads, scratch)
     - detailed route, stopped
     - -36.7 on the global route (two-corner session; -28.6 one-corner), valid copies of tiles 6 to 9
     - -96.7 (global route)
     - +17.4 ps (global route)
     - 0
     - not reached
     - die 482.3 x 261.6 µm
     - Release 1.1 outline: first runs
   * - 1.1 top, trial 2 (as 1, with the clock stage's late valid copies; 8 threads, scratch)
     - drv stage, stopped
     - +16.6 on the global route
     - not read
     - +8.6 ps (global route)
     - 0
     - route stage 0; the fabric root's wire 119 µm on M5
     - die 482.3 x 261.6 µm
     - Release 1.1 outline: first runs
   * - 1.1 top, second run of the whole flow (trial 3: as 2, with the north channels and the drv stage's late copies; 8 threads, scratch)
     - GDS, whole ``signoff run``: ``SIGNOFF FAIL`` on clocks (output registers' leaf clock), and on levels and record (scratch folder)
     - +7.0 (sign-off); -19.8 on the global route (two-corner session)
     - 0 (sign-off)
     - +12.8 ps at FF (sign-off)
     - 0 after 14 extra iterations
     - route, drv and hold stages 0; sign-off routing, LVS and DRC pass
     - die 482.3 x 261.6 µm
     - Release 1.1 outline: first runs
   * - 1.1 top, far leaf groups from 80 µm again (clock stage and global route only, 3 threads, scratch)
     - global route
     - not read
     - not read
     - not read
     - 0 after 14 extra iterations
     - not reached
     - die 482.3 x 261.6 µm
     - Release 1.1 outline: first runs (Top, far leaf groups from 80 µm again)
   * - release 1.1 tile (commit 606e7a3, clean ``make -j2 signoff``, 8 threads)
     - GDS, whole ``signoff run``: ``SIGNOFF PASS``; ``SIGNOFF PASS`` at the release bars
     - +5.4 (sign-off)
     - 0 (sign-off)
     - +2.5 ps at FF (sign-off)
     - 0
     - sign-off routing, LVS and DRC pass
     - die 58.158 x 116.694 µm
     - release record, Release 1.1 run
   * - release 1.1 top (commit 606e7a3, clean ``make -j2 signoff``, 8 threads)
     - GDS, whole ``signoff run``: ``SIGNOFF OPEN`` on mutants alone; own checks miss only the clock latency report at TT (2 pins, 67.4 ps)
     - +10.6 (sign-off)
     - 0 (sign-off)
     - +14.9 ps at FF (sign-off)
     - 0 after 14 extra iterations
     - route, drv and hold stages 0; sign-off routing, LVS and DRC pass
     - die 482.3 x 261.6 µm
     - release record, Release 1.1 run
   * - 1.2 items, ``scan_en`` timed in the shift mode on release 1.1's databases (sign-off timing checks, 3 threads, scratch)
     - sign-off timing checks only: tile pass; top fails shift hold at one ``SE`` pin and crossings (before the reset crossing entry listed the shift mode)
     - tile shift +3,920; top shift +734.1
     - 0
     - top shift -0.5 to -2.1 ps; flat -8.2 ps at FF
     - not run
     - not run
     - release 1.1's
     - release 1.2 closure runs (``scan_en`` in the shift mode)
   * - 1.2 items, drv and hold stages with only the changed nets routed, on release 1.1's route database (8 threads, scratch)
     - GDS; sign-off routing and LVS only: pass
     - +5.8 (finish stage)
     - not read
     - +14.3 ps (finish stage)
     - not run
     - drv and hold routes 0
     - release 1.1's
     - release 1.2 closure runs (drv and hold stages)
   * - 1.2 items, leaf driver moved, from release 1.1's placement (clock stage and global route, 8 threads, scratch)
     - global route; latency report on the estimate: split inputs under 40 ps at TT
     - +10.5
     - not read
     - +8.6 ps (flow)
     - 0 after 18 extra iterations
     - not reached
     - die 482.3 x 261.6 µm
     - release 1.2 closure runs (clock slew at TT)
   * - 1.2 items, rebuild from the floorplan with ``scan_en``'s earliest arrival in the flow (commit e6d38f2, 8 threads, scratch; stopped)
     - global route; latency report on the estimate fails (126.7 ps at TT, port registers 83.5 ps at SS)
     - -14.9
     - -69.8
     - +12.8 ps (flow)
     - 0 after 19 extra iterations
     - not reached
     - die 482.3 x 261.6 µm
     - release 1.2 closure runs (``scan_en`` in the shift mode)
   * - 1.2 items, whole top flow from release 1.1's placement with the moved leaf driver, changed-net routes and ``scan_en``'s hold in the hold stage (8 threads, scratch, tile of release 1.1)
     - GDS; sign-off timing, clock and constraint checks pass (nine checks), routing and LVS pass; latency report passes at SS, TT and FF
     - +6.6 (sign-off)
     - 0 (sign-off)
     - +16.0 ps at FF (sign-off, both modes)
     - 0 after 18 extra iterations
     - route, drv and hold stages 0
     - die 482.3 x 261.6 µm
     - release 1.2 closure runs (whole top flow)
   * - design-fault change, second run of the whole flow (tile with its
       marker moved)
     - sign-off of both levels
     - +5.3 (top), +5.1 (tile)
     - 0
     - +15.4 ps top, +3.7 ps tile at FF
     - 0
     - 0 (sign-off)
     - tile 33,157 cells, top 8,609 cells after synthesis
     - design fault runs
   * - adaptation and clock slew change, first tile route
     - tile routed; sign-off's electrical check fails one net (342.6 ps at SS)
     - +5.3 (tile, flow)
     - 0
     - +2.0 ps tile at FF (flow)
     - 0
     - 0
     - tile 34,144 cells after synthesis
     - adaptation and clock slew runs
   * - adaptation and clock slew change, second tile route (slew repaired again at grt, LVT drivers of slow loads to SLVT)
     - tile routed, views written; the top's run on them started
     - +5.1 (tile, flow)
     - 0
     - +1.0 ps tile at FF (flow)
     - 0
     - 0 (route, marker nets routed again)
     - tile 34,144 cells after synthesis
     - adaptation and clock slew runs
   * - adaptation and clock slew change, top on the second tile (14 threads)
     - GDS; sign-off fails ``electrical`` on one net (382.2 ps at SS); latency report misses at TT on one pin (80.6 ps)
     - +6.4 (flow, finish)
     - 0
     - +14.8 ps at FF (flow, finish)
     - 0 after extra iterations
     - route, drv and hold stages 0
     - top 8,609 cells after synthesis
     - adaptation and clock slew runs
