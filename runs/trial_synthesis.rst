Trial synthesis and the tap count
=================================

The first synthesis of the full tile and top was run with ``make tile-synth``
and ``make lane-synth`` (Yosys, flat tile, the tile a black box at the top,
timing-driven mapping against the SS Liberty of LVT and SLVT cells). Its
purpose was to count cells and set ``NUM_TAPS``.

Figures
-------

=========================================  ========  ===========  ======
netlist                                    cells     area (µm²)   SLVT
=========================================  ========  ===========  ======
tile, ``NUM_TAPS`` = 10                    34,500    4,597        9.4 %
tile, ``NUM_TAPS`` = 8                     32,965    4,412        9.6 %
top's own logic, ``NUM_TAPS`` = 8          7,896     1,152        4.2 %
=========================================  ========  ===========  ======

Unit figures from the same flow, synthesized alone:

==============================  =========  ==================================
unit                            cells      plan's estimate
==============================  =========  ==================================
FFE, 10 taps, 4 positions       9,646      4,500
slicer and statistics           2,215      3,400 with registers and decoder
trellis (W, A1 to A12, SEL)     27,357     13,700 (branch metrics and ACS)
==============================  =========  ==================================

The tile's own synthesis merges logic across these units, so the tile is
smaller than the sum.

Cause
-----

* The exact 17-bit FFE sum of four positions needs about 1,200 full adders
  and 1,280 Booth partial-product bits, about 910 cells a tap.
* Each add-compare-select stage carries 16 branch metrics, the error signs
  and the exchange rows, and the compare uses a carry tree that is about
  200 ps faster than a plain subtract. The trellis sits at the top of the
  plan's "up to twice" range for the fast form.

Decision
--------

* ``NUM_TAPS`` is 8, the smallest value the architects accept, because it
  comes nearest 25,000 cells a tile. Throughput does not change with it.
* The tile is still 32 % over the planned 25,000 cells, so the planned
  size is corrected to about 33,000 cells a tile and 8,000 for the top's own
  logic, about 536,000 for the block. Nothing was padded or cut.
* Two area savings are known and not taken yet: the branch metrics can use
  ``t(b, p) = t(0, p) + 32b`` (about 2,150 cells a tile in a trial), and the
  kit's small ``xp`` cells (12 to 16 % of tile area) need a routing trial
  first.

Not checked here: timing with wires, which the placement records give.
