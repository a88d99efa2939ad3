Design review
=============

The plan was reviewed twice by reading, against the requirements, before
the RTL was written. Each row below is a failing case that the review
showed, the fix that the specification now carries, and the test or run
that covers it. Outcomes are those of the bench, model and placement runs recorded in
``runs/``. Where the covering test has not run yet, the outcome says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - DR1
     - Lane reset held while valid is low: registers gated by valid get no
       edge, so the accumulators and counter leave reset with old contents,
       and a load while valid is low is lost yet acknowledged.
     - serious
     - Groups with a reset or a load enable their clock gate on valid OR
       reset OR load. Handshake registers are clocked every cycle.
     - Bench ``lane_reset`` (reset with valid held low, outputs and
       snapshot compared with the model); bench ``adapt`` (load while
       valid is low); four-state reset simulation. Outcome: passed.
   * - DR2
     - After a reset, word 0 uses tail, wrap and accumulator contents from
       before the reset, so taps and α differ from the model for good.
     - serious
     - ``tail_q``, ``wrap_eq``, ``wrap_sym`` reset to zero and the model
       starts there. The fill count gates the accumulators, the counter,
       the wrap registers and ``dec_valid``.
     - Bench ``lane_reset`` and ``workload`` (start-up), first output word
       compared. Outcome: passed.
   * - DR3
     - A one-sided reset clears a toggle and creates or completes a
       command that nobody issued.
     - serious
     - Four-phase handshakes with level request and acknowledge replace the
       toggles, so a reset of either side only returns its levels to zero,
       and the outcomes are listed in the interface.
     - Bench reset runs: each reset alone in every cycle of a command and
       a snapshot handshake, then an access in the first cycle after each
       reset. Outcome: passed.
   * - DR4
     - ``pipe_en`` registered at tile entry would slip the FFE window at
       every drop-out. Unregistered, it had no timing budget.
     - serious
     - ``pipe_en`` is the one unregistered tile input, from a replica at
       the tile's pin, with a 250 ps input budget into the clock gates.
     - Bench ``dropout`` and ``adapt`` with drop-outs; placed timing of the
       replica to clock gate paths. Outcome: bench passed; the placed tile, with
       ``pipe_en`` at 250 ps, has a worst path of -1.9 ps at SS.
   * - DR5
     - Two add-compare-select steps need about 1.2 ns at SS.
     - serious
     - One step a stage, with the next step's branch metrics computed a
       stage ahead.
     - Placed timing of the tile at SS with scan flops, clock gates, OCV
       and uncertainty. Outcome: -1.9 ps at SS, within 5 % of the period.
   * - DR6
     - The FFE in one stage and the 16-level slicer in one stage both
       exceed the cycle.
     - moderate
     - FFE in P1, P2 and F. Slicer in S1 and C. The tap loop is 9 advances.
     - Model test of the loop latency; placed timing. Outcome: passed, 9
       advances.
   * - DR7
     - The insertion split gave the tile too little.
     - moderate
     - 270 ps top and 290 ps tile, redone from the first tile tree.
     - Clock latency report at every corner (after clock tree synthesis).
       Outcome: the tile's tree, SLVT with its gated branches balanced,
       takes 210 ps at SS (sign-off, skew 26 ps). On the placed top the
       tile pins see about 268 ps and the tile flops 478 ps (estimate).
       The report across both levels has not run, since the top is not
       routed.
   * - DR8
     - Top flops padded with delay cells drift from the tiles between SS
       and FF.
     - moderate
     - Padding with the trunk's buffer type, 110 ps minimum input delay on
       the tile's inputs.
     - Flat hold timing at FF; sign-off clocks check. Outcome: the top's
       branches are brought to the tile flops' mean by SLVT buffers, the
       flavour of both trees. On the placed top its gated branches came
       out later than the tile flops (510 to 525 ps against 478 ps), so no
       branch needed padding. Flat hold at FF has not run.
   * - DR9
     - Register writes after a load change what the lane takes.
     - moderate
     - Fabric-side shadow held until the acknowledge falls.
     - Bench ``adapt``: load, then writes to every initial value, then a
       snapshot. Outcome: passed.
   * - DR10
     - The first symbol of every tile decodes with the previous word's
       neighbour symbol.
     - moderate
     - NB registers ``sym_prev`` and the own symbols are delayed to match.
     - Every bench run compares all 64 symbols. Outcome: passed.
   * - DR11
     - A zero-wait ERROR is not legal AHB-Lite.
     - minor
     - Two-cycle ERROR response.
     - Bench ``ahb`` and the bench's protocol checks. Outcome: passed. A
       COMMAND write takes one wait state, because its outcome depends on
       the written data.
   * - DR12
     - The tile estimate did not sit on the row and site grid.
     - minor
     - Tile outline on the grid from the synthesized area.
     - Floorplan check script in CI. Outcome: passed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - DR13
     - The slicer guesses the previous symbol from one sample. With α near
       0.5 several (symbol, previous symbol) pairs share a target, and the
       α statistic pulls α to a wrong value from most starting points.
     - serious
     - The α statistic comes from the trellis decisions, carried by
       register exchange beside the survivors. The tap statistic keeps the
       slicer, whose error is the same for pairs with equal targets.
     - Model tests: with taps held, a 1+0.25D channel and noise of 3
       codes, α converges from every start 0 to 63, and the old slicer
       statistic locks away from starts of 22 and above. Outcome: passed.
       Still open: at noise of 0.7 codes starts of 43 and above lock at
       48, and on the long-reach channel with taps adapting, α swings by
       about 8 codes and leaves a symbol error rate near 1e-3. Slower α
       steps (``MU_ALPHA`` 8 or 9) let the main tap collapse on some
       seeds. Listed as a weakness of the adaptation.
   * - DR14
     - The slicer error count counts ambiguous pairs on a perfect link.
     - moderate
     - None yet. The count compares the slicer symbol with the decision,
       which is ambiguous where targets coincide, so it is a relative link
       quality figure.
     - Listed as open.
   * - DR15
     - A reset of one side alone replays or loses a load, or blocks loads
       for good.
     - serious
     - Four-phase handshakes, as for DR3. A command in flight at a lane
       reset is performed after the reset, and never blocks.
     - Bench reset runs, as for DR3. Outcome: passed.
   * - DR16
     - The lane-reset indication, set asynchronously, is used as data by
       the AHB logic.
     - serious
     - It passes a two-flop fabric synchronizer before any use.
     - ``signoff run --only crossings,structure`` on the routed top: the
       lane reset's crossing into the fabric is taken by its own
       synchroniser entry (two-flop synchronizer
       ``u_fabric.u_lane_reset_sync``), 8 of 8 items. Outcome: passed.
       Bench reset runs passed.
   * - DR17
     - An AHB access just after fabric reset is answered OKAY and lost.
     - serious
     - Address-phase registers are not reset, and a pending transfer is
       held with ``ahb_hreadyout`` low until the internal reset ends.
     - Bench ``fabric_reset``: access in the first cycle after the reset.
       Outcome: passed.
   * - DR18
     - Lane handshake registers stop while valid is low, so snapshots
       hang.
     - serious
     - Handshake, synchronizer and snapshot registers are clocked every
       cycle.
     - Bench ``adapt``: snapshots and loads in pauses. Outcome: passed.
   * - DR19
     - ``wrap_eq`` and ``wrap_sym`` are overwritten by data from before the
       reset.
     - serious
     - The fill count holds them at zero until the first word reaches the
       stage that they read.
     - Bench ``lane_reset``: first output words after mid-traffic resets.
       Outcome: passed.

Review of the sixth top run
---------------------------

The floorplan and clock changes of the sixth top run were reviewed by
reading, after the run, against the specification (Clock tree, Floorplan,
Timing budgets), the interface and the locked limits. Outcomes are that
run's figures from sign-off, the flat timing and the clock latency report
on its databases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - DR20
     - With a buffer in front of each tile clock pin, the tile pins arrive
       304.5 to 319.3 ps after the block pin at SS, against 270 ps for that
       part of the tree (specification, Clock tree). On the fifth top run
       they arrived at 286.7 to 307.6 ps. The total holds only because the
       tiles' own trees take about 214 ps of their 290 ps.
     - moderate
     - None. The split of the 590 ps is not redone, and the insertion rests
       on the short tile trees.
     - Sixth top run, clock latency report at SS: insertion 548.8 ps
       against 590, met. No check judges the 270 ps line. Release 1.1 run:
       the tile pins arrive 275.4 to 299.1 ps and the tile flops 194.9 to
       222.8 ps after the tile pin at SS, and the specification's split now
       follows those trees (310 ps to the tile pins, 240 ps inside the tile,
       40 ps reserve; specification, Clock tree). Closed by the
       specification; the latency report judges only the total.
   * - DR21
     - The tile was signed off with a ``BUFx4_ASAP7_75t_L`` on its clock
       pin (28.7 ps at the pin and 30.6 ps at its first buffer at SS). On
       the fifth top run the quarter branches delivered 56.9 to 83.7 ps at
       that buffer, and the top's sign-off passed, since its clock slew item
       reads the 1,730 top flop clock pins and the views gave ``lane_clk``
       no limit (now the 320 ps of every input).
     - moderate
     - A ``BUFx8`` SLVT 1.5 µm into the spine in front of each tile clock
       pin, driven by the quarter branch.
     - Sixth top run, clock latency report: 21.8 to 22.7 ps at SS, at
       least 7.9 ps under the tile's model at SS and 1.2 ps at FF.
       Outcome: met. The report prints the difference without a limit, so
       only the 60 ps clock slew target at TT would catch a slower edge.
   * - DR22
     - Top flops against tile flops have 30 ps of the 100 ps skew
       (specification, Clock tree). At SS ten top flops stand more than
       30 ps from the tile flops' mean of 516.2 ps:
       ``u_input.valid_west_reg`` at 481.7 ps (-34.5) and three more early,
       and the six registers behind the west input gate's far group buffer
       (``u_input.fill``, ``filled_taps_reg``) at 546.8 to 548.8 ps (+30.7
       to +32.6), which also set the insertion.
     - minor
     - None. The latency report prints each top flop's offset but holds it
       to no limit.
     - Sixth top run, clock latency report at SS: skew 67.1 ps against
       100, met. The 30 ps line is missed by up to 4.5 ps and judged by no
       check. Open.
   * - DR23
     - Hold at FF keeps 0.3 ps on the LMS scan hop from
       ``u_lms.gen_group[3].tap_q[44]_reg`` to
       ``u_lms.gen_tap_acc[2].tap_acc[3]_reg/SI``, in both modes. The global
       route's hold repair gave up at that endpoint (``RSZ-0064``) and the
       stage ended at -1.8 ps on its estimate. No later stage repairs hold,
       so a shift of a few ps between two LMS branches on a later layout
       fails it. Paths between tiles and top keep more margin.
     - moderate
     - None. Open.
     - Sixth top run, sign-off slack: hold +0.3 ps at FF in both modes,
       passed. Flat hold at FF: tile to top +14.0 ps, top to tile
       +65.2 ps, tile to tile +115.5 ps, passed. Listed in the README's
       open items.
   * - DR24
     - The tile views' input limits do not carry the tile's constraints.
       OpenSTA checks capacitance limits at output pins only, so the
       184.32 fF ``max_capacitance`` on each tile input is never compared,
       and a limit on the pin's load would not bound the driver that the
       constraints assume (``BUFx4_ASAP7_75t_L``). The 320 ps
       ``max_transition`` applies at the pin, while the tile's own input
       wire still lies ahead of its first cell. The views' input and clock
       arcs are scalar and made without a driving cell, so the top's
       sign-off timing does not see an input's slew. The 320 ps is the
       first library's ``default_max_transition`` in reading order (the
       SIMPLE libraries give 4000 ps).
     - minor
     - None for the views. The flat timing reads the tile netlists, holds
       every pin of both levels to its Liberty limit and times the real
       slews.
     - Sixth top run, sign-off electrical: worst slew 304.9 ps against 320,
       passed. Flat timing at SS: no pin over its limit, top to tile setup
       +39.9 ps, passed. The capacitance limit is not covered. Open.
   * - DR25
     - A far group's buffer point is tested against the tiles' outlines
       only. A point in a 2 µm channel, in a halo or between a tile and the
       die edge has no row within the legaliser's reach of 27 µm. A driver
       in the spine at (200, 138) µm and a group in the west strip at
       (4, 40) µm give (72.6, 74.3) µm, in the channel between tiles 15 and
       14, 54 µm from the spine rows. Where all three candidate points fall
       on tiles, the buffer goes to the group's middle unchecked.
     - minor
     - None. On this layout only the west input gate's two far groups
       qualified, and their ``BUFx8`` buffers stand in the spine 65 % of
       the way, at (161.1, 142.6) and (157.1, 141.2) µm.
     - Sixth top run, routed database: both buffers on spine rows, passed.
       The buffer of ``u_input.fill`` and ``filled_taps_reg`` reads 60.9 ps
       at its input at TT, one of the 12 pins of the pending row
       ``report-latency-TT``. No check covers the placement
       rule. Open.
   * - DR26
     - With nothing to mend, the drv stage keeps the routed layout and
       copies the route stage's marker report as its own. That report is
       current, since the route stage writes it on every run (empty with no
       markers). The stage's antenna report is not written on that path,
       so an earlier run's stays beside the new database.
     - minor
     - After release 1.0: ``flow/drv_eco.tcl`` runs ``check_antennas`` on
       the kept layout as well. No stage reads the antenna report.
     - Scratch run of the drv stage (4 threads) on the sixth run's drv
       database as its routed input, with a planted earlier antenna
       report: 0 relays and 0 resized cells ("the routed layout is kept"),
       the database written unchanged in size, the marker report copied
       empty, and the planted antenna report left in place. The finding
       held. Fixed after commit 428b595 (the release run's): that path now
       runs the antenna check and writes its report. Run again in scratch
       with the same planted report: the layout kept, and the report
       written new with 0 net and 0 pin violations. Closed; release 1.0's
       flow has the old path.

No failing case was found for the M2 strips or for the scan-mode clocking.
The tiles' signal pins are on M4 at their side edges and on M5 at the
spine edge, the nearest rows' rails stand about 0.3 µm or more from the
strips, and the sixth run's route ended without violations, with routing,
DRC and IR drop passing in sign-off. The new clock buffers serve both
modes alike, and the flat shift sessions time all 62,466 scan hops (setup
+366.7 ps at SS, hold +0.3 ps at FF).

Release 1.1 review
------------------

The plan's area recovery was reviewed by reading against the requirements
before the work (DR27 to DR30). The new floorplan and clock structure were
then reviewed by reading against the specification (Floorplan, Clock tree)
and the locked limits, together with the first global routes of the top on
the new outline (DR31 to DR36). Where the release run has not been made,
the outcome names the run that was made and says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - DR27
     - 15 % off 148,209 µm² leaves 125,978 µm². At the 1.0 height of
       277.29 µm that is 454.3 µm wide, 1.64:1, outside "about 2:1", and
       holding 1.8:1 at that height saves at most 6.6 %. At about 1.92:1
       the die is about 493 x 256 µm, 21 µm off the lane pitch, while the
       plan said every port stays.
     - serious
     - Both sides scale. The die height, 261.63 µm, is the lane pitch that
       integration takes with 1.1 (integration notes). Pin sides and order
       stay.
     - Floorplan check of the tile in CI (outline, ratio 2.01) and of the
       top on its placed database (second grid, scratch: tile ring,
       channels 1.122 µm at most with no cell inside, pin sides, routing
       layers, scan flops and 17 chains pass); integration notes, Release
       1.1 outline. Outcome: die 482.274 x 261.630 µm,
       1.84:1, 14.9 % under 1.0 (15.0 % before the spine took two rows
       for DR39).
   * - DR28
     - Registers that hold the same value would first find the sixteen
       ``pipe_en`` valid copies at the tile pins. Merged, one flop would
       drive tiles 7 and 8 about 420 µm away in the same cycle.
     - moderate
     - Copies kept for fanout or placement carry ``keep`` and synthesis
       checks their count. Only duplicates inside a unit are candidates,
       and synthesis already keeps one register for equal bits.
     - Area record, Registers: no register group removed. Placed timing
       of the ``pipe_en`` paths at SS and FF on the 1.1 layout: on the
       first top run's global route, setup at least +365.3 ps at SS and hold
       at least +107.9 ps at FF into all sixteen pins. Release 1.1 run
       (release record): on the routed top with its extraction, one corner
       a session (``flow/reports/pipe_en.tcl``), setup at least +403.1 ps at
       SS and hold at least +145.1 ps at FF into all sixteen ``pipe_en``
       pins, and sign-off's slack check passes in both modes and every
       corner. Closed.
   * - DR29
     - The fabric landing has no site: the north edge's centre falls on
       the channel between tiles 3 and 4, the north tiles leave 0.27 µm of
       die above them, and any landing's output still crosses a tile row
       to the spine.
     - moderate
     - A north strip of 14 rows along the whole north edge holds the
       fabric clock's first buffer at the pin and the AHB port buffers,
       with its own rails, taps and a VDD and VSS strap of the M6 grid.
     - Clock latency report at TT on the 1.1 layout, sign-off electrical
       and AHB port budgets: not run on the 1.1 layout yet. In the same
       session on the second grid's routed top as DR35, the tree's root
       buffer reads 15.9 ps, but the strip buffer ``clkfabric_root`` stood
       at (232.0, 139.9) µm in the spine from the clock stage on, not at the
       pin, and its input read 97.6 ps. The tree builder moves the driver
       of a net that it is given towards the net's sinks (to y = 195 µm,
       over the north tiles), and the legalizer then put it in the spine.
       The buffer is now fixed on a site of its strip row before the tree
       builder runs; the clock stage in scratch on the second grid keeps
       it at (241.164, 259.470) µm, with setup +13.0 ps and hold +19.9 ps
       after its repair. First run of the whole 1.1 flow (run record, Top,
       first run of the whole 1.1 flow): the project's clock latency report
       at TT reads the root's two loads in the spine at 61.1 and 60.5 ps
       (1.0: 80.5 ps at the root), against 60 ps, since the root still
       drives a tile row's height of wire; in a scratch route of the same
       flow that wire ran 97 µm on M5 down the channel under the pin and
       read 82.9 ps. The same report reads the fabric port register
       ``u_fabric.phase_write_reg`` 59.0 ps from its clock's mean (50 at
       most). Sign-off's clock and timing checks pass on that layout.
       Second run (run record, Top, second run of the whole 1.1 flow):
       the root is a BUFx24 with one load, the channels between the north
       tiles hold no vertical M3 and M5 global routes, and the clock stage
       balances the fabric's free and gated branches. The root's wire
       then runs 122.5 µm on M7 and its load reads 47.1 ps at TT on the
       route stage's extraction; the fabric's port registers lie within
       6.6 ps of their mean at TT. The report still misses on the output
       registers' gated clock (4 pins over 60 ps, up to 107.4 ps at a
       split buffer's input on a leaf net routed on M2 and M3, and
       ``dec_data[30]_reg`` 55.1 ps after the port registers' mean), and
       sign-off's clock check failed on the same registers. That split
       buffer stood in the spine centre's dense logic, where the global
       route took its input net 77 µm along M2 and M3; far leaf groups
       from 80 µm again keep it at its group (run record, Top, far leaf
       groups from 80 µm again). Release 1.1 run (release record):
       sign-off's clock check passes (port registers within 40.8 ps of
       their mean at SS, clock slew at the flops 42.5 ps at TT), the fabric
       root and the fabric port registers pass the report, and the report
       at TT reads 2 of 97,328 clock pins over 60 ps, the two split
       buffers' inputs of one output-register leaf (67.4 and 67.2 ps),
       whose groups stand about 70 µm from the leaf's driver. Open for
       those two pins.
   * - DR30
     - Removing flops shortens the scan chains, so a flush with fixed
       chain lengths fails.
     - minor
     - The scan flush takes each chain's length and polarity from the
       database it flushes (scan flush notes), as in 1.0.
     - Scan flush of every chain on the 1.1 netlists: the tile's chain of
       3,796 flops passes on its final netlist (first 1.1 tile run), and
       the lane's 17 chains pass on the final netlists of the first run of
       the whole 1.1 flow (3,887 or 3,888 flops through each tile chain,
       3,796 of them in the tile, and 270 on ``fabric_clk``). Closed.
   * - DR31
     - With the xp cells allowed, ``buffer_ports`` takes the smallest
       buffer, a hold cell (HB3xp67). The tile's outputs then left through
       it at 388 ps of slew, and a top trial with those views read
       -103.3 ps on a tile-to-tile path, since the top buffered the
       neighbour net from the spine.
     - serious
     - Port buffers are named (``BUFx2``) at both levels.
     - Tile placement and the top's global route with the new views
       (-52.1 ps worst, on a scan input, on provisional tile views).
       Closed for the buffer cell.
   * - DR32
     - The clock trunk keyed tile columns by the rounded x of each tile's
       centre. The macro placer aligns each orientation's pins to the
       tracks, so the north and south tiles of a column stood 6 nm apart
       and, at 34.503 and 34.497 µm, fell on two keys ("expected eight
       tile columns, found 9").
     - minor
     - Columns are taken from the tile index (tile c and tile 15 - c).
     - Top clock stage on the 1.1 outline. Closed.
   * - DR33
     - An east strip narrower than the M5 strap pitch (3.24 µm) plus the
       halo may hold rows with only one of the two supply straps, and one
       under ``row_min_width`` loses its rows.
     - minor
     - The east strip stays 4 µm; only the west strip shrinks (5.4 µm).
     - Top power grid check in the pdn stage (both nets connected). Closed.
   * - DR34
     - On the narrower die the spine's east-west tracks shrink with its
       length while the wires crossing its middle stay. At 21.6 µm the
       first global route kept 402 overflowing gcell edges after three
       extra iterations, all at x 200 to 245 µm, and the router was still
       removing overflow at its 34th.
     - moderate
     - The spine takes six rows more, 23.22 µm (23.76 µm with DR39).
     - Top global route on the 1.1 outline: no overflow after 14 extra
       iterations (1.0 took 15). Closed.
   * - DR35
     - Without a blockage the placer drew snapshot registers into the
       north strip, 120 µm from the rest of their clock branch. Their
       leaves arrived 213 ps after the counters that feed them, and the
       clock stage's hold repair stopped at its buffer limit (RSZ-0060).
     - serious
     - The strip is closed to other cells during global placement. The
       timing-driven incremental placement does not keep the blockage, and
       the legalizer took the cells it left over the north tiles into the
       strip's rows, so every cell over the north tiles' columns above the
       spine, other than the port buffers, now goes to the spine's top row
       before legalization; cells of the west and east strips stay in their
       strips. Leaves that spread further in y than in x are split along
       y.
     - Top clock stage on the 1.1 outline: hold +19.7 ps and setup
       +19.8 ps after its repair. The timing-driven incremental placement
       does not keep the blockage, and 29 flops still stand in the strip
       after placement. On the second grid's routed top (scratch, its drv
       stage's extraction, TT, no derates, read in a session of its own)
       17 fabric snapshot registers in the strip read up to 236.6 ps of
       clock slew, 21 clock pins over 60 ps in all. With the move to the
       spine (placement and clock stage in scratch, second grid): 1,253
       cells moved, the strip holds only the 66 port buffers after
       placement, and the fabric root and 34 repair buffers after the clock
       stage, whose repair ends at setup +15.4 ps and hold +11.2 ps. Its
       global route was still removing overflow at the 27th extra
       iteration when stopped (14 and 16 before the move): the move had
       also taken the west and east strips' cells above the spine (319 of
       the 1,253) into the spine. With the move kept to the tiles' columns
       (934 cells) the global route converged at its 16th extra iteration,
       and the strip then held the 65 port buffers, 58 repeaters of the
       AHB nets, the fabric root and one other buffer, no register (third
       placement of the second grid, scratch). Release 1.1 run (release
       record): the top's whole sign-off passes its slack (setup +10.6 ps,
       hold +14.9 ps), clocks and electrical checks on that placement flow.
       Closed.
   * - DR36
     - The west strip's ADC registers hung on the first quarter's tap,
       whose tree put the drivers of their leaf buffers in the spine (1.0:
       nine leaf inputs over 60 ps at TT).
     - moderate
     - A tap of its own in the strip at the spine's height, so the tree
       builder puts the whole tree there.
     - Top clock stage: every buffer of the tap's tree stands in the
       strip. In the session of DR35 every clock pin of the tap's tree
       reads 21.8 ps or less at TT. The clock latency report at TT on the
       first run of the whole 1.1 flow lists no pin of the tap's tree over
       60 ps; the four pins over it are a trunk quarter buffer's input
       (``clktopquarter_0/A``, 65.3 ps), the fabric root's two loads and
       one split buffer of the output registers' gate (60.0 ps). Closed
       for the west strip; the report's misses stay under DR29.
   * - DR37
     - The 1.1 tile's router ends with one M3 spacing marker between a VSS
       strap via and the clock net of the trellis window's gate at
       (50.075, 70.470) µm, which sign-off's routing check reports. The
       routing repair that mends the top's markers, with every other net
       held as special wiring, left that marker and added a short to a VDD
       via on M4, which sign-off's LVS check found.
     - moderate
     - The route stage mends the router's last markers: each signal net
       that a marker names loses its non-default rule (here the tree
       builder's double spacing) and its wires, and the router runs again
       on the routed design in a session of its own
       (``flow/route_markers.tcl``). A repair with the nets within 3 µm
       held as fixed regular wiring had added 18 markers and was not kept
       (run record, Release 1.1 outline: first runs).
     - Tile route stage: 1 marker after the 18th iteration, 0 after the
       second route's third iteration (9 min 47 s at 8 threads), no
       antenna violation; eco stage setup +5.4 ps, hold +2.5 ps on the
       extraction. Whole sign-off run of that tile (commit 7f86c0e):
       ``SIGNOFF PASS``, 27 checks, routing among them. Closed.
   * - DR38
     - With the xp cells allowed, the tile's hold repair takes the kit's
       ``HB4xp67`` delay cells, about 80 ps each at SS. Three of them on
       the scan entry raise the setup that the tile's view asks at
       ``scan_in`` from -6.4 to 10.9 ps (1.0) to 22.8 to 39.1 ps, and the
       top's path from ``scan_in[7]`` across the south tile and the spine
       to tile 7 reads -31.8 ps on its global route in the flow's session,
       which loads both corners.
     - moderate
     - None. Keeping the xp delay cells out of the tile's hold repair
       brought the view's ``scan_in`` setup to -30.9 to 1.1 ps, but with
       2,455 plain hold buffers the tile read -84.1 ps of setup on its
       global route, so it was not taken (run record, Release 1.1 outline:
       first runs). A session with the slow corner alone, as sign-off
       times, reads the path at +53.7 ps on the third placement's global
       route: the input budget counts from the register nearest the mean
       clock arrival, which the two-corner session chooses differently.
     - Third placement's global route, one-corner session: +53.7 ps at
       SS. Release 1.1 run (release record): the top's sign-off setup in
       the functional mode passes at every corner (+10.6 ps at SS, on an
       LMS path, not on the scan entry). The flow's two-corner sessions
       still read the budgets differently (README, Open items). Closed for
       the sign-off figure.
   * - DR39
     - The M6 straps were laid from the north strip alone, and their pitch
       put a VSS strap across the south tile row's spine edge (116.892 to
       117.180 µm against the edge at 117.000 µm), where the top's wires
       reach the tiles' M5 pins. The first 1.1 top route ended its twelfth
       iteration with 160 markers, all along that edge (M5 spacing and
       shorts, M6 shorts to VSS).
     - serious
     - ``flow/pdn.tcl`` searches the M6 offset on the site grid for the
       largest clearance from both spine edges that still keeps a VDD and
       a VSS strap in the north strip, and stops below 0.6 µm. With the
       spine at 23.22 µm no offset gave more than 0.16 µm, so the spine
       takes two rows more (23.76 µm) and the die grows to 261.63 µm.
     - Power grid stage on the new outline in scratch: straps from
       1.458 µm, 0.684 µm clear of both spine edges, the pair in the strip
       at 258.084 and 260.784 µm, grid check clean. The scratch top routed
       on that grid with no router violation at its eighth iteration.
       First run of the whole 1.1 flow on that grid: route stage 0
       violations after its seventh iteration, and sign-off's routing
       markers all lie on the hold stage's nets (DR40). Closed for the
       grid.
   * - DR40
     - The hold stage routed its buffers' nets in a design cut to the
       nets within 3 µm of their guides. On the 1.1 top the router took
       wires through nets that the cut had left out; the splice brought
       100 markers new or on a routed net (71 shorts), and sign-off's
       routing check failed on them and its LVS check on three shorts.
     - serious
     - As in the drv stage, every signal net loses its wires after the
       hold buffers' nets get new global routes, and the router routes
       the whole top from the global routes in a session of its own.
       Keeping the routed wires did not converge (below).
     - First run of the whole 1.1 flow: the failure (run record). A
       whole-top route that kept the routed wires (6 threads, scratch)
       ended its first iteration after 19 min 51 s with 267 markers and
       read 260 at 60 % of its second when stopped. The stage as it now
       stands, on the same eco database (run record, Top, hold stage with
       every net routed again): 9 hold buffers, 0 router violations after
       45 min 46 s at 8 threads; sign-off's routing and LVS checks pass,
       and its slack (setup +9.27 ps, hold +14.99 ps at FF), clocks and
       electrical checks. Second run of the whole 1.1 flow: the stage's
       route is clean (8 hold buffers), and the whole sign-off run passes
       routing, LVS and DRC. Closed.
   * - DR41
     - Each tile's copy of the ADC valid takes ``adc_valid`` from the west
       pin along the spine, up to 440 µm of wire and repeaters, against
       the 450 ps input budget. With the 1.1 clock changes the copies of
       tiles 6 to 9 missed setup at SS on the global route (-28.6 ps in a
       one-corner session; data path 459 ps against 367 ps on the first
       run, as the route's layers changed), while their paths into the
       tiles kept over 330 ps.
     - moderate
     - Useful skew on the copies alone: the clock stage puts two delay
       buffers ahead of a copy's clock pin where its setup slack on the
       placement estimate is under 60 ps, and the drv stage up to three
       more where its slack on the routed layout is under 15 ps. The
       input's budget at the pin does not change, and the copies stay
       under the port registers' 50 ps from their mean (latency report).
     - Second run of the whole 1.1 flow (run record): the clock stage
       delayed the copies of tiles 6 to 9, the drv stage those of tiles 7
       and 8 by one more buffer; the copies lie within 15.5 ps of the port
       registers' mean at TT, and sign-off's slack check passes (setup +7.05 ps, hold +12.78 ps at FF).
       Release 1.1 run (release record): the clock stage delayed the copies
       of tiles 6 to 9, the drv stage none; sign-off's slack check passes
       (setup +10.6 ps, hold +14.9 ps at FF) and its clock check reads the
       lane clock's 600 port registers within 40.8 ps of their mean at SS.
       Closed.

   * - DR42
     - The top's mutant run leaves five survivors (25 of 30 with the
       ``scan_gates`` bench, 24 by the design's own bench), and sign-off's
       own analysis of mutants that change no output did not run on the
       lane ("the design is too large"), so the survivors' arguments rested
       on reading alone. Survivor 2's argument also needs the step-1
       compare to work on unsaturated distances.
     - moderate
     - Each data-path survivor (2, 3, 5) is proved equal to the RTL on the
       smallest module that holds its argument, from a patch under
       ``tests/cases/mutants``, with the argument's input range stated as
       an assumption. Survivors 9 and 18 (8 and 17 since the design-fault
       change) are argued in the verification plan with the bench runs
       that exercise their logic. The pending row starts with ``tool:``.
     - ``make check-mutants``: the three proofs pass (SAT, no model
       found); ``make check-mutants-fault``: each proof fails on a mutant
       of the same module that shows. Both run in CI. Survivor 18 changes
       only the ``CMD_BUSY`` bit on ``ahb_hrdata`` in the first cycle of a
       fabric reset, where a transfer has no effect and its read data no
       meaning (verification plan, Mutants). The row stays open as a fault
       of the tool.
   * - DR43
     - The project's latency report read two clock pins at 67.4 ps at TT on
       release 1.1: the inputs of the group buffers of the output
       registers' leaf ``clknet_4_2__leaf_u_output.output_clk``, whose
       driver stood 20 µm from its parent and 67 and 73 µm from both group
       buffers. Far groups from 50 µm mended those pins in an earlier run
       but put another leaf's far buffer in the spine centre.
     - moderate
     - The clock stage moves a leaf driver that stands over 40 µm from
       every one of its loads, all on one side, to the middle between its
       parent and its nearest load. Only that leaf matches. A relay was
       rejected because it delays the latest port registers by 11 ps.
     - Scratch clock stage and global route from release 1.1's placement
       (release 1.2 closure runs): the two inputs fall from 44.7 ps to
       under 40 ps at TT on the estimate, port registers 29.6/35.5 ps from
       their mean at TT/SS (32.1/40.7 before). Scratch run of the whole
       top flow on it: 35.7/35.3 ps after the route stage, no clock pin
       over 60 ps at TT on the final layout, latency report passes at SS,
       TT and FF (port registers 30.4/36.3/27.5 ps at TT/SS/FF), sign-off's
       clocks check passes (port registers 36.4 ps). A scratch rebuild with changed constraints sent the
       east leaf net of ``clknet_4_5`` over the north tiles at its global
       route (126.7 ps at TT on the estimate), so the spine centre's
       congestion stays a hazard for any change to the top's placement.
       Open.
   * - DR44
     - Both modes held ``scan_en`` by case analysis, so its tree to every
       ``SE`` pin (up to 1.89 ns at SS) was timed by no check, and the
       integration notes asked for stopped clocks around a change.
     - moderate
     - The shift mode leaves ``scan_en`` free: a ``lane_clk`` input within
       the port's 4.0 ns, both shift clocks from one source in phase so
       that chain 16's enable is timed too, the tile's shift budget for it
       derived from the top's tree, and the flat shift sessions time every
       ``SE`` pin (``make report-scan-enable-fault``). The top's hold stage
       gives ``scan_en`` the shift mode's earliest arrival, so that its
       nearest loads get hold buffers on the routed layout.
     - Sign-off's timing checks on release 1.1's databases (release 1.2
       closure runs): tile all pass (shift setup 3.92 ns); top shift hold
       missed by 0.5 to 2.1 ps at one ``SE`` pin, flat -8.2 ps, before the
       hold stage's change. Scratch run of the whole top flow with it: the
       hold stage mends the ``SE`` pins (4 buffers), and sign-off's slack
       check passes in both modes with ``scan_en`` timed (shift setup
       +710.5 ps at SS, hold +16.0 ps at FF). The release run is still to
       confirm it. Open until then.
   * - DR45
     - The drv and hold stages removed every net's wires and routed the
       whole top again for a handful of changed nets (45 min each in the
       release 1.1 run).
     - minor
     - Only the nets that the edits touched lose their wires; the router
       routes them around every other net's wires, with a new attempt
       where it stops on ``DRT-1231``.
     - On release 1.1's databases with the same edits: 38 min a stage
       against 45, 244 and 164 nets rewired against about 13,600, 0
       router violations, sign-off's routing and LVS pass (release 1.2
       closure runs). On the scratch route of the moved leaf driver the
       drv stage took 48 min (its route 46 min 13 s, the first two
       iterations 15 min 48 s and 17 min 15 s), so no time saving is
       established: the router still visits every worker in its first two
       iterations. The stages keep the change because it leaves the route
       stage's other wires in place. The ``DRT-1231`` retry has met no
       real case. Open for the time.

Design faults after release 1.1
-------------------------------

Six faults of release 1.1's design and one of its CI were found after the
release, each with a failing input. The RTL, specification, interface and
model were changed together, and the design was laid out again in one run
of the whole flow (design fault runs). Each row names the
test that fails before the change and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - DR46
     - With ``MU_TAP`` or ``MU_ALPHA`` above 10 the arithmetic shift of the
       step rounded toward minus infinity, so a statistic that averages
       zero raised every tap and lowered α. At 15, on a 1+0.25D stream that
       the reset taps and ``a`` = 16 match, the taps stood at 4, 51, 1, 4
       after 12,000 words, with wrong symbols.
     - serious
     - Steps round toward zero. A round bit beside each step register
       enters the accumulator adder as its carry (specification,
       Adaptation).
     - Model tests "step rounding" and "slowest steps"; bench ``adapt``,
       whose steps from 11 to 15 fail on RTL that rounds toward minus
       infinity (seen on a scratch copy). Outcome: passed.
   * - DR47
     - Tile i decoded ``b[4i]`` with the neighbour's decision of position
       4i-1. Near ``a`` = 64, pairs with equal ``s(b) + s(p)`` share a
       target, and the two windows could choose different paths of equal
       metric. On a noiseless 1+D stream at α 63, 1,401 of 149,440 symbols
       were wrong, all at positions 4i.
     - serious
     - The trellis keeps a fifth survivor slot for position 4i-1, and DEC
       takes both symbols of every sum from the tile's own path. NB, the
       tile ports ``sym_last`` and ``sym_prev`` and the top's ``wrap_sym``
       are gone.
     - Model test "decoding across tiles" (0 wrong, 1,442 before); bench
       ``tile_boundary`` at both levels, where the neighbour's symbol
       would change 131 of 17,856 expected symbols. Outcome: passed.
   * - DR48
     - At the reset ``MU_ALPHA`` of 6 one advance moved α by up to a whole
       code, so the 22-advance α loop limit-cycled (``a`` from 20 to 43 on a
       matched noiseless 1+0.5D stream) and the taps followed it into wrong
       decisions, also on the channel that the reset values match.
     - serious
     - ``CTRL`` resets to ``MU_TAP`` 9 and ``MU_ALPHA`` 8 (0x890). The
       slower α step bounds the overshoot, and the slower tap step keeps
       the main tap from shrinking on the long-reach channel before α has
       settled.
     - Adaptation study in the verification plan (16 seeds, ``NUM_TAPS``
       8): no wrong symbol after word 300 on the matched 1+0.25D and 1+0.5D
       streams and the long-reach channel (7/6: 16 seeds with 40 to 328).
       Bench cases regenerated from the model with the new reset values.
       Outcome: passed in the model. The wrong locks at 0.9 of the
       long-reach gain are DR53's.
   * - DR49
     - Noise alone drove every tap to 0 and α to 63, where ``y = 0`` is a
       target and every slicer error is 0, so the lane never recovered when
       the signal returned. From the reset values, a 1+0.75D stream could
       lock with the main tap shrunk and α near 40.
     - serious
     - Only live words, with a sample outside -16 to 15, update the
       accumulators (specification, Adaptation). The wrong lock on 1+0.75D
       is DR53's.
     - Model tests "live flag" and "silence, then signal"; bench ``adapt``
       with quiet words and one live sample at every position. Outcome: 300
       and 1,000 silent words then 1+0.25D, no wrong symbol on 16 seeds.
   * - DR50
     - ``LANE_RESET`` read 0 after a fabric reset while the lane was still
       in reset, because the fabric reset cleared its synchronizer, and a
       ``LOAD`` held across the fabric reset was accepted.
     - moderate
     - The synchronizer of ``lane_rst_n`` has no reset and samples the pin
       through the fabric reset.
     - Bench ``both_reset``: fabric released 17 cycles before the lane,
       STATUS and a ``LOAD`` at the first served edge. Outcome: passed.
   * - DR51
     - The address-phase registers have no reset and a pending transfer
       held ``ahb_hreadyout`` low through the fabric reset, so a power-up
       state holding a transfer kept ``ahb_hready`` low on a bus where it is
       the slave's own ``ahb_hreadyout``, and a transfer that no master
       issued completed after the reset.
     - serious
     - The slave is ready through its reset and answers a transfer whose
       data phase begins in it with OKAY and no effect, so the registers
       reload from the bus. The first address phase after the reset, at
       edge 2 after the pin rises, is served (DR17).
     - ``make power-up`` from three forced start states, with a fault that
       restores the hold; bench ``fabric_reset`` and ``both_reset`` around
       each reset edge. Outcome: passed.
   * - DR52
     - CI's floorplan check judged only the tile. With no placed top it
       printed a note and passed, so a wrong pin edge, tile orientation or
       channel width of the top would land green.
     - moderate
     - CI builds the top's floorplan, grid and placement in a folder of its
       own from views of the placed tile and judges the top there. A
       missing database fails the check, as it does in the scan flush and
       the view report.
     - ``make check-floorplan-fault`` with a pin on the wrong edge, two
       14 µm channels and a missing database. Outcome: passed.

Findings on the design-fault layout
-----------------------------------

Two faults remained after the design-fault runs, each with a failing input.
The RTL, specification, model and flow were changed together and the design
was laid out again in one run of the whole flow (adaptation and clock slew
runs), which showed the last four rows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - DR53
     - From both resets with no register write, the long-reach channel at
       0.9 of its gain (σ 1) locked on 5 of 8 seeds with 10,749 to 21,821
       of 96,000 judged symbols wrong and the main tap near 41, and stayed
       there; at 0.85 on 4 of 4. 1+0.75D stayed for
       thousands of words with the main tap at 44 (8,255 wrong on one seed
       of 48). While ``a`` is below the channel's value the slicer's outer
       targets sit inside the constellation, the main tap shrinks first,
       and the smaller constellation fits another labelling of the targets.
     - serious
     - The main tap's statistic counts only positions whose slicer pair is
       (0, 0) or (3, 3), the lowest and highest targets for every ``a``
       (specification, Slicer and tap statistics; Adaptation). The other
       taps and α are unchanged.
     - Model test "acquisition from the reset settings": the long-reach
       channel at 0.9 (8 seeds) and 0.85 (4), 1+0.75D (16, with the 4 that
       failed), 1+0.25D at σ 1.5 and noiseless 1+0.5D from ``a`` = 32 (4
       each), no wrong symbol allowed; it fails on the model before the
       change. Adaptation study at both tap counts; bench cases regenerated,
       16 of 16 bench runs bit exact. Outcome: passed.
   * - DR54
     - The project's latency report read 92.2 ps of clock slew at TT at the
       input of the far group buffer of the west strip's leaf 7, which hung
       54 µm from its parent, and 67.2 ps at the inputs of the 16 BUFx12
       that the root buffer of the trellis gate of step 8 drove alone in
       every tile: 113 clock pins over 60 ps (release 1.1: 67.4 ps, 2 pins).
     - moderate
     - Top: a group of a leaf split along y counts its distance from the
       parent whose net it hangs on, and a far one gets a BUFx8 halfway
       there. Tile: no clock buffer drives more than eight buffers; wider
       ones have their loads split in two halves behind a BUFx12 each,
       before the branch balance. Top, after that run showed the LMS ``r2``
       gate's delay buffer: a delay buffer further than the leaf span
       (40 µm) from its driver moves halfway towards it (nine on the
       top's placement, 42 to 56 µm; the tile's stand within 28 µm).
     - ``make report-latency`` on the adaptation and clock slew run's
       layout: no tile clock pin and no west-strip pin over 60 ps, but
       80.6 ps at TT at the input of the delay buffer that the branch
       balance put at the LMS ``r2`` clock gate, 54 µm from its driver. On
       the fourth run's layout, with the delay buffers moved: 57.6 ps at
       TT, 0 of 98,559 clock pins over 60 ps (run record, Fourth run).
       Outcome: passed.
   * - DR55
     - The tile's synthesis after DR53 gave 34,144 cells against 33,157, so
       with the frozen outline the tile started at 60.2 % utilization
       against the requirements' 58 % (``make check-floorplan``, 2 points
       allowed).
     - moderate
     - The slicer forms the main tap's gating after the select of the
       least error instead of beside it, the same function.
     - Synthesis alone: 33,794 cells, 59.8 % at the floorplan; bench 16 of
       16 bit exact. Outcome: not laid out yet.
   * - DR56
     - On the adaptation and clock slew run's top the QN of
       ``u_fabric.phase_word[7]_reg`` drove its net's four pins at up to
       382.2 ps at SS (sign-off ``electrical``, 320 ps). The drv stage adds
       relays only for loads 20 µm or more from the driver and upsizes only
       inverters and buffers.
     - moderate
     - The drv stage puts a BUFx4 beside the driver of a slow net whose
       slow loads all lie within 20 µm of it, where the driver is no
       inverter or buffer that the stage upsizes, and the buffer drives
       every load.
     - Third run of the change (run record, Third run): the drv stage added
       three relays or buffers; that top was not signed off. Fourth run
       (run record, Fourth run): no pin of the top reads over 320 ps, the
       drv stage added one relay elsewhere and no buffer beside a driver, and
       sign-off ``electrical`` passes at the top. The buffer beside a driver
       has not been exercised on a layout. Outcome: passed.
   * - DR57
     - The third run's tile route kept three M3 markers (a short, two
       spacings) between signal wires and the M3 landings of M2-to-M5 via
       stacks where an M5 strap crosses an M2 rail, in the tile's densest
       region. The router's second route and a move of the nearest cell of
       each signal net, with a new route of its nets, left them or two of
       them on the same stacks.
     - moderate
     - The tile's eco stage removes the one via stack that such a marker
       meets, where its rail keeps two other stacks at least (each kept
       47), and routes nothing again; the router's own check runs before
       and after the removals and its new markers count as left.
     - Fourth run of the change (run record, Fourth run): 0 markers left,
       none new in the router's check; tile sign-off ``drc``, ``routing``,
       ``lvs``, ``grid`` and ``ir`` pass (0.10 % drop). Outcome: passed.
