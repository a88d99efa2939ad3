Top placement
=============

The top was placed with ``make lane-place`` on the tile's abstract and its
per-corner Liberty, written from the placed tile, one corner a session.

Outline
-------

The die follows from the tile: eight tiles of 63.558 µm with seven 2 µm
channels and a 4 µm strip at each end make 530.496 µm, and two tiles of
127.494 µm with a 21.6 µm spine and a row of margin at each edge make
277.29 µm, 1.91:1. Tiles 0 to 7 are
in R0 on the north row and 8 to 15 in R180 on the south row, so each tile
faces its neighbours. ``make check-floorplan`` passes the ring, the
channels (2.0 µm, no cells), the pin edges and the 17 chains.

Runs
----

* The first placements diverged on the 10 µm spine (``GPL-0305``), because
  with the default bin grid most bins lay inside a tile. With a grid of 128
  bins a side, each about 4 x 2 µm, the placer converged.
* One run stopped at the floorplan with ``ValueError Unknown placement
  status``: the tiles were given the status FIXED, which the database does
  not have. They are FIRM.

* The spine was first 10.8 µm, which holds the top's cells about 7 µm
  deep. Global routing then overflowed by about 78,000 edges around the
  LMS at the centre, with routes spilling onto M6 over the tiles, and had
  not converged after 25 minutes. The spine is set by its wires:

  ===========  =======  =====================
  spine        density  global-route overflow
  ===========  =======  =====================
  10.8 µm      0.60     78,000
  21.6 µm      0.60     1,979
  21.6 µm      0.35     0
  ===========  =======  =====================

  The flow now uses 21.6 µm (80 rows) and a density of 0.35, which spreads
  the centre's logic along the spine. These global routes were trials on
  the placed database, and the routing stage itself is not written yet.

.. code-block:: text

   worst slack max 4.486       (scan_en held at 0)
   tns max 0.000

=====================  ==============  ==============
figure                 10.8 µm spine   21.6 µm spine
=====================  ==============  ==============
die                    530.5 x 266.5   530.5 x 277.3
WNS at SS              -1.3 ps         +4.5 ps
overflow               78,000          0
=====================  ==============  ==============

With ``scan_en`` free the worst path runs from ``scan_en`` into tile 15's
``scan_en`` pin at -395 ps. The tile's timing view charges its scan-enable
tree to that pin, and in both sign-off modes ``scan_en`` is constant.

Not run: the top's clock trunk, hold, routing and its power grid drop.
