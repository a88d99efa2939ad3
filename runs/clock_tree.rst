Clock trees
===========

Both trees are built by ``make tile-cts`` and ``make lane-cts``
(``flow/cts.tcl``, 8 threads for the tile, 4 for the top trials). Figures
are at SS with placement parasitics and the clock wires estimated on M5
(tile) or M6 (top), unless a line says otherwise.

Tile
----

The stock tree builder makes the tree of ``lane_clk`` to the 37 clock gates
and the trees behind each gate. Its own latency balancing puts delay
buffers on the root's branches from a poor estimate, and the branches
behind the gates came out from 237 to 278 ps in LVT. Removing its delay
buffers, changing the clustering or the level balancing left a spread of
80 to 100 ps between the earliest and the latest flop (five trials). The
large trellis groups (about 240 flops) and the small FFE groups traded
places as the latest, so no setting of the builder served.

The flow therefore balances the branches itself (``flow/clock_balance.tcl``).
The mean arrival behind each clock gate is measured, and buffers are put
ahead of the gate of every early branch until its mean is within half a
buffer's delay of the latest branch. Ahead of the gate each buffer drives
one pin next to it, so every buffer adds the same delay. A first attempt
put the buffers after the gate, where they drive the branch's wire, and
their delay varied so much that the target rose by a buffer every round.

With SLVT clock buffers in place of LVT the tree is about 37 ps shorter.

.. list-table::
   :header-rows: 1

   * - run
     - branch means (ps)
     - flop latency (ps)
     - skew (ps)
     - hold buffers
     - WNS after repair (ps)
   * - LVT, builder alone
     - 237 to 278
     - 186 to 282
     - 97
     - 3,487
     - -247 (output budget 200 ps after the clock)
   * - LVT, balanced
     - 262 to 286
     - 227 to 292
     - 65
     - not repaired
     - -36
   * - SLVT, balanced, final settings
     - 226 to 246
     - 197 to 253
     - 56
     - 2,843
     - +0.3

Skew here is the latest late arrival against the earliest early one, so
it holds the 5 % derates (about 22 ps at this latency). The balanced
means lie within 20 ps.

The first tree showed that the tile's output budget, 200 ps after the
clock at the pin, could not hold a tree of 250 ps. The budgets now count
from the clock at the tile pin with the tree included: outputs by 470 ps
(output delay 500 ps), inputs 550 ps, ``pipe_en`` 400 ps. The flow's
``scan_en`` was timed from the clock edge, which asked hold repair to delay
its tree to every scan flop. It is now given a settled arrival a period
either side of the edge in the flow's own mode, and the hold buffers fell
from 3,487 to 2,843. Most of the rest sit on the 204 input ports, whose
110 ps minimum against a tree of 150 ps at FF is the designed margin, and
on 217 scan-in paths.

Top
---

The top's tree is built by ``flow/clock_trunk.tcl``. A buffer at the west
pin and one repeater take ``lane_clk`` to the spine's centre. Two half and
four quarter buffers split it into equal branches, and each quarter
buffer drives the four tile pins of its two columns. A copy of the half
and quarter buffers at the same places feeds the top's own sinks, split by
quarter into its clock gates and a tap buffer for its plain flops, whose
trees the tree builder makes. The top's branches are then balanced to the
tile flops' mean arrival, the tile pins' mean arrival plus the tile's mean
insertion from its view at SS.

Trials on a placed top with tile views from the routed tile's global-route
database (``build`` trial folder, not kept):

.. list-table::
   :header-rows: 1

   * - trial
     - tile pins (ps)
     - top branches (ps)
     - result
   * - one tree for all top flops from a tap at the centre
     - 457
     - 434 to 459 before the tap moved
     - the top's tree alone took 438 ps across the die
   * - quarter taps, two pad buffers at the centre
     - 284
     - 461 to 605
     - top flops 40 ps after the tile flops before any pad
   * - quarter taps, gates and flop taps balanced
     - 286
     - 518 to 533, tile flops at 516
     - setup +4.0 ps and hold +9.5 ps after repair

The first trial also showed that the top's constraints must be read again
once the tree is built: before that, the ADC and decision budgets counted
from an ideal clock and showed -383 ps of setup and -338 ps of hold.

With the routed tile's views (``make lane-cts``, 12 threads), the tile
flops' mean arrival is 478 ps at SS: the tile pins at about 268 ps and the
tile's own mean insertion of 210 ps. The top's gated branches spread from
323 to 525 ps after the tree builder and from 510 to 525 ps after four
rounds of balance buffers, so they end up to 47 ps later than the tile
flops, and no branch needed padding. Repair then gave +5.2 ps of setup in
the functional mode and +9.6 ps of hold, with 2,621 hold buffers. The
top's global route, with clock wires on M6 and M7, was still removing
overflow at its 43rd extra iteration of 50 and was stopped there. A trial
with clock wires from M4 up had cleared its overflow, with the trunk's
centre and half branches at 120 and 165 ps a stage.

Top: clock layers and trunk rule
--------------------------------

The stopped global route above was followed by three global routes of the
same placed top (first tile views, 15 extra iterations each, no repair,
``build`` trial folder, not kept), differing only in the clock nets'
lowest layer:

.. list-table::
   :header-rows: 1

   * - clock layers
     - result
   * - M6 and M7
     - at its 8th extra iteration after about 30 minutes, stopped
   * - M5 to M7
     - at its 7th extra iteration after about 30 minutes, stopped
   * - M4 to M7
     - done in 7:48, 95 edges of overflow left (86 on M5) in three spots,
       one of them in the 4 µm west strip; trunk stages of 92 to 160 ps on
       M4, top flops up to 694 ps, setup -289 ps on an ADC stream net
       (INVx3 driving three tile pins 270 to 390 µm away, 98 fF, 680 ps of
       wire)

Forcing the leaves of the top's clock onto M6 and M7 is what the global
route could not resolve; giving grt's clock classification only the trunk
nets did not work, since it takes clock nets from the timing graph
(``Found 468 clock nets`` either way). The flow therefore keeps clock wires
on M4 to M7 and gives the trunk, half and quarter nets a rule of double
width and spacing (``create_ndr -width {M4:M7 *2} -spacing {M4:M7 *2}``),
which halves their resistance on any layer. Two more changes came from the
same routes: repeaters every 100 µm on the spine's long nets at the tree
stage (``flow/long_nets.tcl``: 955 nets, 1,831 repeaters), and an 8 µm
west strip for the ADC registers and their hold buffers.

On the routed tile of the second run (``make lane``, 12 threads):

* Tree stage: the tile flops' mean arrival is 518.6 ps (estimate with M5
  clock wires); the top's branches were balanced in four rounds from 366
  to 573 ps up to 558 to 572 ps, the latest branch being the target. The
  latest top register reads 585 ps at SS. Repair left +2.8 ps of setup and
  +9.9 ps of hold, with 3,134 hold buffers (727 endpoints, most of them the
  ADC inputs, whose minimum input delay is 0 against the mean arrival).
* Global route: no overflow after 18 minutes. The trunk stages read 47 to
  69 ps. Repair left -46.0 ps of setup (TNS -306.5 ps) and +9.4 ps of hold.
  The worst path runs from ``adc_valid`` at the west pin, 450 ps into the
  cycle, to the valid copy of tile 6 near the east end, about 400 µm of
  repeated wire, into a flop tap that arrives 79 ps before the reference
  register at the mean.

Top: spacing-only trunk, split leaves, early feed (fourth top run)
------------------------------------------------------------------

Diagnosis from the third run: every branch had been padded to 572.8 ps,
the latest top branch before balancing (the output gate, whose 128 flops
lie along 367 µm of spine, 197 ps from its gate's clock pin to the flops),
while the tile flops arrived at 518.6 ps; the west input gate's leaf net
joined flops 175 µm apart behind one ``BUFx12``.

Changes in ``flow/clock_trunk.tcl``: the trunk keeps minimum width under
double spacing, with repeaters every 90 µm and halfway on the half
branches; clock leaves wider than 40 µm are split into groups behind a
``BUFx4`` each (15 nets at the tree stage); a branch that arrives after the
tile flops is fed from its half buffer's net or the centre (the west
input, LMS tap and output gates), and the balance then pads it back.

Tree stage: tile flops' mean 528.9 ps; top branches balanced in three
rounds to 519 to 533 ps. On the routed layout sign-off reads a clock
slew of 81.9 ps at TT (164.6 ps before) but the step gate's branch about
110 ps late: one of the split nets fed clock gates, and a gate behind a
``BUFx4`` and a long wire has a clock-to-output of 113.8 ps at SS. The flat
latency report reads 639.1 ps of insertion and 154.4 ps of skew at SS
(``runs/top_routing.rst``). Splitting is to be limited to leaves of flops
(tried at global route only, see the top routing record).


Top: flop leaves only (fifth top run)
-------------------------------------

``split_long_leaves`` now leaves a net alone when any of its sinks is a
clock gate or another tree buffer, so every gate is driven straight from
the tree. A leaf whose sinks lie within 40 µm but whose driver stands
further than that from their middle gets one buffer halfway along. The
fourth run's worst clock slew (81.9 ps at TT) sat on such a leaf, four
output registers 50 µm from their ``BUFx12``; in the fifth run no leaf
met the rule at the tree stage. A trial at a span of 12 µm inserted one
such buffer and ran through, which is the only exercise the rule has had.

Tree stage: 7 leaves split, none fed early, branches balanced in three
rounds to 514.0 to 527.5 ps against the tile flops' 529.2 ps. On the
routed layout sign-off passes the clock slew at TT and the port registers
at TT and FF; at SS ``filled_alpha_reg`` reads 56.6 ps from the port
registers' mean of 495.5 ps, 6.6 ps over the limit. The step gate's branch
no longer stands out, and hold passes at FF (+4.1 ps).

Top: the west input gate in SLVT (eco stage)
--------------------------------------------

``filled_alpha_reg`` and three more port registers hang on the far group
of the west input gate's split leaf. The split put that group's buffer at
the group's middle (x = 196 µm), 112 µm from the ``BUFx12`` that drives
both groups (x = 84 µm), with no repeater between them: flat timing reads
99.4 ps of clock slew at the buffer's input at TT, and the stage 72 to
76 ps at SS. A relay halfway for such groups is written (three at the
top), but with it the global route stopped on ``GRT-0116`` (top routing
record), so it is not in the flow.

The gate itself, ``u_input.u_west_gate.u_icg``, was the kit's RVT
``ICGx1``. The eco stage now moves it to its SLVT twin on the routed
layout, after the data-path swaps; twins share footprint and pins, so no
wire changes. In the project's own derated session on the extracted
layout this brought the branch's 59 flops 12.0 ps earlier at SS
(``filled_alpha_reg`` 589.0 -> 576.9 ps, a session with derates, not
sign-off's figure), left hold at FF at 17.4 ps or more into the branch and
22.0 ps or more out of it, and setup into it at 383.8 ps or more. In the
whole sign-off run that followed (top routing record, "West input gate in
SLVT") the port registers read 46.4 ps from their mean at SS, 42.6 ps at
TT and 40.0 ps at FF (limit 50), all at ``filled_alpha_reg``; the margin
at SS is 3.6 ps.

Top: the west input gate's far splits moved (drv stage)
-------------------------------------------------------

The drv stage on the routed top (top routing record, "Slew on the routed
top") moves both far split buffers of the west input gate's leaves
(``..._split11352`` and ``..._split11354``, 120 and 112 µm from their
drivers) 65 % of the way toward their registers and makes them ``BUFx8``
SLVT; the gate stays SLVT. In the whole sign-off run on that layout the
port registers read 28.7 ps from their mean at SS, 23.1 ps at TT and
21.2 ps at FF, and sign-off's clock slew at the flops 56.6 ps at TT. The
project's flat latency report reads 531.9 ps of insertion and 59.8 ps of
skew at SS; its clock slew at TT misses on 23 other clock pins of the
trunk's branches, the top flop tree and the fabric clock's root (top
routing record, "Own checks after the drv stage").

Top trial: a buffer at each tile clock pin (not taken)
------------------------------------------------------

Eight of the 23 clock pins over 60 ps at TT are the tiles' first clock
buffers, at the end of the quarter branches, where one ``BUFx24`` drives
four tile pins about 33 µm to each side. In a scratch copy of the flow
(nothing of it is committed), the clock stage put a ``BUFx8`` SLVT 1.5 µm
into the spine from each tile's clock pin, driven by its quarter buffer,
and the flow ran from the floorplan through global route at 12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow
     - trial
   * - tile clock pins, slew at TT on the placement estimate (top level)
     - 64.3 to 68.7 ps
     - under 45 ps (none listed)
   * - tile flops' mean arrival at SS (clock stage)
     - 529.2 ps
     - 543.6 ps
   * - top branches after the balance (clock stage)
     - 514.0 to 527.5 ps
     - 529.5 to 543.0 ps
   * - hold buffers (clock stage)
     - 2,932
     - 2,995
   * - setup at global route, SS
     - -10.4 ps
     - -150.1 ps, ``adc_valid`` to ``u_input.gen_tile_valid[7].valid_copy_reg``
   * - hold at global route, FF
     - +14.9 ps
     - +3.2 ps
   * - pins over 320 ps in the global route's closing estimate
     - 15 (583.8 ps at ``wire1092/A``)
     - 8 (537.1 ps at ``_07631_/A``)

The tree side worked as drawn: the pins' slew fell and the balance
followed the later tiles. The global-route stage's repairs did not: its
setup repair ended at -7.2 ps, but its closing estimate read -150.1 ps on
the ``adc_valid`` spine chain, where one ``load_slew`` buffer took 186 ps.
The cause was not traced. The trial
is left for a session that can take the top from its clock stage to
sign-off (about three and a half hours); the fabric clock's root and the
west strip's leaf buffers need other fixes (README, open items).
