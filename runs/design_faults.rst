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
