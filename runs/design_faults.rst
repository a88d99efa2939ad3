Design fault runs
=================

The design-fault change touches both levels: the tile's trellis keeps a
fifth survivor slot and its decoder sums symbols of one path, and the top
rounds its LMS steps toward zero, resets ``CTRL`` to 0x890, updates the
accumulators only for live words, and changes the fabric's reset
behaviour (design review DR46 to DR52). The outline, the top's pins and the
lane pitch stay. Both levels were laid out again from an empty ``build/``
on this machine, at 8 threads a stage as the Makefile pins them.

Tile
----

``make tile-views`` ran on commit 80b7b38, whose tile RTL is that of every
later commit here. Its synthesis gave 33,157 cells (release 1.1: 32,558;
the fifth survivor slot adds 64 flops and their muxes), 23.3 % SLVT. Later
commits changed only the top's RTL, and the tile's synthesis, rerun on
each, wrote the same netlist, so its later stages were skipped.

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
synth        50 s
place        107 s               64.7 % utilization after global placement
cts          74 s
grt          183 s               setup -0.9 ps on a port path, hold +5.9 ps
route        2,645 s             one M1 spacing marker left, also after the
                                 second route of its two nets
eco          45 s                threshold swaps only (first run)
finish, gds  66 s
views        44 s                three corners, one session each
===========  ==================  =============================================

Sign-off of that tile (``make signoff-tile``) passed 26 checks and failed
``routing`` on the one marker:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 401 s
           fail rules/Metal_Spacing/M1: 1 in .../routing/violations.txt: _07481_ and _12591_ at 55.936 95.374 um

The marker lies between the ``Y`` pins of an abutting ``MAJIxp5``
(``_35724_``) and ``NAND5xp2`` (``_41616_``) at their common edge, so no
route of the two nets alone clears it. The eco stage now moves one of the
two cells by a free site and routes the nets on it around every other
net's wires (``flow/marker_moves.tcl``, commit 568d22f). On the routed tile
it moved ``_41616_`` by 0.054 µm and routed six nets, and the router's own
check then took up 112 nets near earlier patches and ended with 0
violations (eco stage 704 s). The tile's LEF came out byte for byte the
same, but its Liberty moved by up to 0.2 ps and its mean clock insertion
from 208.3 to 208.1 ps at SS, so the top was laid out again on these
views.

Top
---

First run
~~~~~~~~~

``make lane-finish`` on the first tile's views. Its clock stage stopped
twice:

* ``RSZ-0060`` after 3,476 hold buffers with 1,351 endpoints left. Leaf 7
  of the west strip spread 84.5 µm in y and was split into two groups
  behind its driver, one stage more than the strip's other leaves, so its
  20 ADC registers came 36 ps after the strip's mean at SS and 66 ps at FF.
  A leaf split along y now hangs its group buffers on the driver's input
  net and drops the driver.
* With that, still ``RSZ-0060`` with 1,351 endpoints. The ADC registers'
  inputs have a minimum delay of 0 against the mean arrival, so each needs
  three or four hold buffers (release 1.1: 2,932 to 3,134), and the
  repair's limit of 20 % of the instances now binds. At 30 % the stage
  inserted 4,332 buffers and left setup +11.6 ps and hold +19.9 ps on the
  estimate.

Its global route had no overflow, setup -42.5 ps (TNS -105.9 ps) from the
R1 group registers of group 0 through the lane sum to ``r2_tap_step``, and
hold +16.2 ps. The route stage ended with 0 violations, the drv stage found
no slew to repair, and the eco stage moved 48 cells to SLVT, which took
setup from -47.0 to +0.1 ps on the routed layout's extraction. That run was
not signed off, since its tile was replaced.

Second run
~~~~~~~~~~

``make lane-finish`` on the tile with the marker moved, from an empty top
folder beside that tile (commit 568d22f; the hold stage's skip of commit
422d214 came in before that stage ran).

===========  ==================  =============================================
stage        duration            note
===========  ==================  =============================================
synth        10 s                8,609 cells (release 1.1: 8,325)
floorplan    5 s
pdn          76 s
place        21 s
cts          72 s                4,376 hold buffers, setup +10.3 ps, hold
                                 +19.9 ps on the estimate
grt          522 s               no overflow, setup -20.3 ps, hold +10.9 ps
route        3,204 s             0 violations
drv          2,459 s             two relays and one driver upsized for slew
                                 (``_14063_/C`` 322.0 ps at SS); changed-net
                                 route 2,382 s, 0 violations
eco          64 s                55 cells to SLVT, setup -45.6 to +2.6 ps on
                                 the routed extraction
hold         2,388 s             4 hold buffers (hold +7.5 ps against a 15 ps
                                 margin)
finish, gds  164 s
===========  ==================  =============================================

The drv stage's report lists the clock nets it leaves to the clock stage.
One of them is the west strip's leaf 7 net, whose two group buffers now hang
on the driver's input net: its far group buffer's input reads 94.0 ps of
slew at SS on the routed extraction. Five more leaf nets read 50.0 to
54.0 ps at SS.

Sign-off
--------

Both runs used ``signoff run -j 8 --record`` from the checkout beside the
lock, on the second run's layout: ``make signoff-tile`` for the tile (its
stages skipped, inputs unchanged) and the same command for the top with
``--out build/signoff/mlse_lane``, without ``make``, since the top's make
target would have run the tile's sign-off again.

.. code-block:: text

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mlse_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]

=====================================  ==================  ==================
figure                                 tile                top
=====================================  ==================  ==================
setup, func, SS                        +5.1 ps             +5.3 ps
setup, shift, SS                       +3.75 ns            +813.3 ps
hold, FF, both modes                   +3.7 ps             +15.4 ps
clock latency, SS                      207.0 ps            483.4 ps
skew of the level's registers, SS      26.7 ps             63.0 ps
port registers from their mean         15.7 ps             36.4 ps
clock slew at the flops                23.5 ps             44.5 ps
static IR drop                         0.099 %             1.37 %
power at the workload                  24.06 mW            404.7 mW
coverage, lines and branches           100 %, 100 %        100 %, 99.1 %
mutants                                30 of 30            25 of 30
cells after synthesis                  33,157              8,609
=====================================  ==================  ==================

The tile's sign-off was also run in the rebuild's own checkout before
that, with the same verdict, where the lock check could not run (no lock
beside it). The first tile's sign-off, before the marker moved, failed
routing only (Tile, above).

Own checks
----------

Run on the same databases with ``make``, whose flow stages all skipped:
``make scan-flush scan-flush-fault`` and ``make -k check-floorplan
check-floorplan-fault xcheck xcheck-fault power-up power-up-fault`` beside
the top's sign-off, then ``make -k -j 3 reports`` (started during the top
sign-off's DRC step).

* Scan flush: the tile's chain of 3,862 flops and all 17 lane chains pass
  (16 of 3,955 flops, tile 3,862 and top 93; chain 16 of 270); the fault
  breaks chain 5 and fails as expected.
* Floorplan: tile utilization 59.0 % at the floorplan (58 ± 2), the top's
  outline 482.274 x 261.630 µm as frozen, 14 channels up to 1.122 µm, pins
  on their edges at both levels; the fault fails on its three cases.
* Four-state reset simulation (17 checks) and power-up (3 starts, 7 checks
  each) pass, and their faults fail.
* Flat timing: setup +5.1 ps at SS and hold +3.7 ps at FF in the functional
  mode, setup +813.3 ps and hold +3.7 ps in the shift mode, no pin over its
  slew limit, every scan hop (63,550) and ``SE`` pin (64,167) timed; the
  latest ``SE`` pin is reached 1,955.5 ps after the change at SS.
* Clock latency: SS passes (insertion 527.0 ps of 590, skew 62.3 ps, top
  port registers 35.0 ps from their mean). TT misses on clock slew:

  .. code-block:: text

     summary  TT      both        clock_slew                      yes        92.2   60     MISS    clknet_leaf_7_clkflops_west_net_split12341/A
     summary  TT      both        clock_pins_over_slew_limit      yes        113    -      -       -

  The pin is the input of the far group buffer of the west strip's leaf 7
  (Second run, above), now a row of ``signoff/pending``.
* Layout figures: SLVT 23.9 % of the tile's cells and 6.3 % of the top's.

Not run in this session: the latency report's FF table had not finished
when these notes were written, nor had ``make reports-fault``, and
``make handoff-fault`` and ``make handoff`` were not run. No release was
built from this change.
