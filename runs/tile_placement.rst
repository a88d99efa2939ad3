Tile placement
==============

The tile was taken from synthesis through floorplan, power grid and
placement with ``make tile-place`` (OpenROAD, 6 threads). The outline
follows from the synthesized area at 58 % utilization.

Outline
-------

The synthesized tile is 4,412 µm² of cells, and about 4,690 µm² once the
scan swap has replaced every flop by SDFHx1. At 58 % that asks for a core
of about 8,090 µm², which at about 1:2 on the site (0.054 µm) and row
(0.270 µm) grid gives 1,177 sites by 471 rows, a die of 63.558 x 127.494 µm
with one row of margin on the spine edge.
``make check-floorplan`` reads 58.0 % at the floorplan and 58.7 % placed.

First run
---------

The first placement timed ``scan_en`` like a data input, 450 ps after the
clock. Its buffer tree to 3,800 scan-enable pins then set the worst path:

.. code-block:: text

   Startpoint: scan_en (input port clocked by lane_clk)
   ... 13 BUFx24 stages ...
   Endpoint: u_trellis.g_step[4].u_acs_stage.g_next.metric_register[0]_reg/SE

Placement started at -785 ps and repair piled up ``BUFx24`` SLVT buffers to
reach -12 ps. ``scan_en`` is constant in both sign-off modes, so this path
is not real. The flow now times ``scan_en`` from the clock edge with no
input delay, and the report is also given with ``scan_en`` held at 0.

Current run
-----------

.. code-block:: text

   [INFO RSZ-0094] Found 810 endpoints with setup violations.
       0* | ... | -178.110 |    -2581.9 | ... | u_trellis.g_step\[4\]...metric_register\[0\]_reg/SE
    final | ... |    0.044 |        0.0 | ... | eq_now[13]
   worst slack max -1.864      (scan_en held at 0)
   tns max -3.211
   Percentage drop  : 0.98 %   (VDD, default activity, fed along the M5 pins)

=====================  ==============  ==============
figure                 first run       current run
=====================  ==============  ==============
WNS at SS              -12 ps          -1.9 ps
repair start           -785 ps         -178 ps
=====================  ==============  ==============

The placed tile is within 5 % of the period. The gate that follows
placement (``make check-flow``) found every port buffer without a supply
connection, because cells added after the power grid get none; the
placement script now runs ``global_connect`` after each step that adds
cells, and the gate reports 0 unconnected supply pins.

Not run: clock tree, hold, routing. The tile's static drop is an estimate at
the tool's default activity, and it is above the tile's 0.5 % share.
