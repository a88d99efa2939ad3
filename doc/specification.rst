Socotra-MLSE specification
==========================

Socotra-MLSE equalizes and detects one 64 GBd PAM4 backplane lane. Every
``lane_clk`` cycle in which the ADC deserializer marks its word valid, the
block takes 64 samples, equalizes them with a feed-forward equalizer (FFE)
to a 1+αD target, decides the 64 symbols with a windowed four-state trellis,
undoes the link partner's mod-4 precoder and hands 128 Gray-coded bits to
the FEC decoder. The FFE taps and α adapt by sign-sign LMS.

The block is sixteen copies of one hardened tile, ``mlse_tile``, each of
which owns four symbol positions, and a control top, ``mlse_lane``. It is
built in ASAP7 and closed at 1.0 GHz at SS, 0.63 V, 100 C, with hold met at
FF as well. The lane is replicated 144 times in the switch, so the outline
is kept to what the logic needs.

The Python model in ``model/`` is the executable form of this document.
Decisions, taps and α of the RTL match it bit for bit.

The RTL is frozen: the tile and the top went through placement, clock
trees, routing and sign-off runs on it, and none of those reports called
for an RTL change. A later change needs a reason from a report, a review
finding or a failing test, named in its commit. Release 1.1 changed the
branch metrics to one subtraction per predecessor (area record), with no
change at any port or in any cycle, and took a smaller outline (see
Floorplan).

Names
-----

============================  =====================================================
item                          names
============================  =====================================================
levels                        ``mlse_tile``, ``mlse_lane``
clocks                        ``lane_clk`` (1.0 GHz), ``fabric_clk`` (400 MHz),
                              asynchronous to each other
modes                         ``func`` (``scan_en`` at 0); ``shift`` (both
                              clocks at 100 MHz from one source, in phase)
resets                        ``lane_rst_n``, ``fabric_rst_n``, active low,
                              asynchronous at the pin
port prefixes                 ``adc_`` (west), ``dec_`` (east), ``ahb_`` (north),
                              ``scan_`` (south)
sizing parameter              ``NUM_TAPS`` in ``mlse_pkg``, 8 to 14
============================  =====================================================

Arithmetic
----------

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity.

* Sample ``x[n]`` is 7-bit signed. Within a word, sample k (k = 0 to 63)
  lies at ``adc_data[7k+6:7k]`` and sample 0 is the earliest. Across words
  the samples form one stream, ``n = 64·w + k`` for valid word w.
* Tap ``c[k]`` (k = 0 to ``NUM_TAPS``-1) is 7-bit signed with 5 fractional
  bits. Tap k multiplies ``x[n-k]``. The FFE output is

  .. code-block:: text

     sum[n] = Σ_k c[k]·x[n-k]            (17-bit signed, exact)
     y[n]   = sat8((sum[n] + 16) >>> 5)  (round half up, clamp to -128..127)

* Symbol index b (0 to 3) stands for level ``s(b) = 2b-3``.
* α is ``a/64`` with ``a`` a 6-bit unsigned value. The target for the
  current symbol b and the previous symbol p is

  .. code-block:: text

     t(b, p) = 16·s(b) + ((a·s(p) + 2) >>> 2)

  so ``|t| ≤ 95``. The sixteen targets are held in the register stage TL.
* The branch metric is ``bm(y, b, p) = min(|y - t(b, p)|, 127)``, 7 bits.
* Path metrics are 9-bit and wrap modulo 512. Metric ``u`` is less than
  ``v`` when bit 8 of ``(u - v) mod 512`` is set. Branch metrics are below
  128 and every window starts from equal metrics, so the spread of live
  metrics stays below 256 and the compare is exact.
* ``sgn(v)`` is -1, 0 or +1. ``sgnx(v)`` is -1 for a negative v and +1
  otherwise; it is used for samples only.
* The precoder decoder forms ``d[n] = (b[n] + b[n-1]) mod 4`` and Gray codes
  it: 0, 1, 2, 3 become 00, 01, 11, 10.

Minimum of four
~~~~~~~~~~~~~~~

Every choice among four candidates (path metrics, slicer errors, end
states) is the same tree, so ties always go to the lower index:

.. code-block:: text

   m01 = (v1 < v0) ? 1 : 0
   m23 = (v3 < v2) ? 3 : 2
   win = (v[m23] < v[m01]) ? m23 : m01

with ``<`` the modulo compare for path metrics and the plain unsigned
compare for error magnitudes.

Valid-word time
---------------

``adc_q`` registers ``adc_data`` every cycle, and each valid copy registers
``adc_valid``. A cycle in which the registered valid is 1 is an *advance*.
Every pipeline register of the tiles and of the top's lane pipeline (tail,
wrap, reduction, accumulators, counter, output) changes only at an advance,
so the block's decisions, taps, α and count depend only on the sequence of
valid words and never on where the gaps fall. The model is written in
advances.

Word w enters stage X at advance ``w+1`` and sits in stage number s after
advance ``w+s``. The stage numbers below are those positions.

After a lane reset the count ``fill`` of advances restarts at 0 and
saturates at 31. A register that reads stage s takes real data at an
advance only when ``fill ≥ s`` before that advance. This gates:

=====================  =================  ==========================
register               reads stage        loads or updates when
=====================  =================  ==========================
``wrap_eq``            D1 (5)             ``fill ≥ 5``
tap accumulators       R2 of taps (8)     ``fill ≥ 8``
α accumulator          R2 of α (22)       ``fill ≥ 22``
error counter          R2 of count (22)   ``fill ≥ 22``
``out_q``, dec_valid   DEC (21)           ``fill ≥ 21``
=====================  =================  ==========================

``tail_q`` and ``wrap_eq`` reset to zero, so the first word after a reset
sees zero samples before it and zero equalized samples on the left of tile
0. Before that
gating acts the other stages may hold data from before the reset; nothing
reads it.

Tile
----

Tile i (0 to 15) owns stream positions ``64w + 4i + m``, m = 0 to 3.

Pipeline
~~~~~~~~

=====  ===========  ===========================================================
stage  register     contents and work
=====  ===========  ===========================================================
1      X            window ``x[4i-NUM_TAPS+1 .. 4i+3]`` from ``x_in``
1      T            taps and ``a`` from ``tap_in``, ``alpha_in``
2      TL           the sixteen targets ``t(b, p)`` computed from ``a`` in T
2      P1           partial products and first compressor levels, 4 positions
3      P2           carry-save sums, 4 positions
4      F            ``y`` for the 4 positions (port ``eq_now``)
5      D1           F delayed (port ``eq_prev``)
5      S1           for each position and each previous symbol p: the nearest
                    symbol and its error
6      C            slicer decision per position, tap statistics
                    (port ``stat_tap``)
6      W            trellis window: ``ovl_left``, own D1, ``ovl_right``
7-18   A1-A12       one add-compare-select step a stage
19     SEL          5 path symbols (positions 4i-1 to 4i+3), α products,
                    slicer symbols aligned
20     SEL2         path symbols, ``stat_alpha`` and ``stat_err``
21     DEC          8 output bits (port ``dec_out``)
=====  ===========  ===========================================================

T and TL are rewritten at every advance from ``tap_in`` and ``alpha_in``,
which the top drives from its accumulators every cycle. Each stage uses TL
as it stands at that advance, so one word can see two values of α on its
way through the trellis. The model does the same.

FFE (X, P1, P2, F)
~~~~~~~~~~~~~~~~~~

Each of the four positions computes ``y[n]`` as in Arithmetic from the X
window and the taps in T. The split of the tree between P1, P2 and F is
free. The products use radix-4 Booth partial products and a carry-save tree, with the
carry-propagate add, the rounding and the clamp in F. The references
*High-Speed and Energy-Efficient Carry Look-Ahead Adder* (section 3) and
*Optimized structures of hybrid ripple carry and hierarchical carry
lookahead adders* (section 4) are the background for the final adder.

Slicer and tap statistics (S1, C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1 takes ``y`` from F. For each position and each previous symbol p it
finds the symbol ``b_p`` that minimizes ``|y - t(b, p)|`` (minimum of four
over b) and keeps ``e_p = y - t(b_p, p)`` (9-bit signed).

C picks ``p*``, the minimum of four over ``|e_p|``. The slicer symbol of
the position is ``b_{p*}`` and its error ``e = e_{p*}``. For every tap k

.. code-block:: text

   stat_tap[k] = Σ_m sgn(e[4i+m]) · sgnx(x[4i+m-k])      (-4..4, 4 bits)

except for the main tap, k = ``INIT_MAIN_TAP``, whose sum counts only the
positions whose slicer pair ``(b_{p*}, p*)`` is (0, 0) or (3, 3), the two
outermost targets. The sample signs come from the X window of the same
word, delayed to C.

The slicer symbols go down a delay line that lines them up with SEL.

Trellis (W, A1-A12, SEL)
~~~~~~~~~~~~~~~~~~~~~~~~

The window ``w[0..11]`` holds the equalized samples of positions
``4i-4 .. 4i+7``: ``w[0..3]`` from ``ovl_left``, ``w[4..7]`` from the own D1
and ``w[8..11]`` from ``ovl_right``. The state is the current symbol b.

* Step 1 starts from four equal metrics: ``PM1[b] = bm(w[0], b, p)``
  minimized over p (minimum of four over p).
* Step j = 2 to 12 reads ``w[j-1]``. For each state b it forms
  ``PM[p] + bm(w[j-1], b, p)`` for the four predecessors p, keeps the
  minimum of four, and records the winner ``p*``.
* The branch metrics of step j+1 are computed in stage Aj from ``w[j]`` and
  TL, so stage A(j+1) only adds and compares. Since
  ``t(b, p) = t(0, p) + 32b`` modulo 256, one subtraction ``w[j] - t(0, p)``
  per predecessor serves all four symbols, and only the upper three bits of
  the difference depend on b. ``make check-branch-metrics`` proves this form
  equal to one subtraction per target for every input.
* Survivors are kept by register exchange for steps 4 to 8 only (position
  4i-1 and the own positions). At step j in 4..8, state b's row becomes the
  row of ``p*`` with slot ``j-4`` set to b. At steps 9 to 12 it becomes the
  row of ``p*``.
* At steps 5 to 8 each row also carries the α product of its branch,
  ``q = sgn(w[j-1] - t(b, p*)) · sgn(s(p*))``, coded in 2 bits, and passes
  it on in the same way.
* Which TL a value uses follows from the stage that computes it. S1 uses
  TL as it stands before the advance that writes S1. Stage A1 computes step
  1 and the branch metrics of step 2, and stage Aj (j = 2 to 11) computes
  the branch metrics of step j+1, each from TL as it stands before the
  advance that writes that stage. The sign of ``w[j-1] - t(b, p)`` for the
  α product is computed with the branch metric of the same step and
  carried with it.
* SEL takes the minimum of four over ``PM12``. Its row gives the five path
  symbols, of which the last four are the decided symbols, and the four α
  products.

The α statistic comes from the trellis and not from the slicer. A slicer
that sees one sample can't tell ``(b, p)`` pairs apart whose targets
coincide or nearly do, and its choice pulls α towards a wrong value from
most starting points. The trellis decides over twelve samples. A model
run that adapts α alone, which the hardware cannot do (``FREEZE`` stops
both loops), shows the difference: on a 1+0.25D channel with noise of 3
codes α converges from every start from 0 to 63, while the slicer
statistic locks away from 16 for starts of 22 and above. At lower noise
some starts still lock away, and with taps and α adapted together there is
no single resting point, so α drifts towards whichever split of the
post-cursor the taps leave. These limits are listed in the design review.

The α loop is 22 advances against the taps' 9, so the α step must be small
enough that the loop does not overshoot. At ``MU_ALPHA`` 6 one advance can
move ``a`` by a whole code, and ``a`` limit-cycles by about ±10 codes, which
the taps follow into wrong decisions.

The main tap's statistic is taken at the outermost targets alone. While
``a`` is below the channel's value, the slicer's outer targets sit inside
the constellation. With every position counted, the main tap then shrank
before ``a`` had settled, and the smaller constellation fitted another
labelling of the sixteen targets that neither statistic pulls back: the
long-reach channel at 0.9 of its gain locked so on 5 of 8 seeds in the
model. ``t(0, 0)`` and ``t(3, 3)`` are the lowest and highest targets for
every ``a``, so a sample sliced to them is not one of another pair, and
their errors measure the constellation's extent against the targets'
whatever the labelling of the others. With it the model acquires every
stream of the Adaptation study (verification plan) from the reset values,
``MU_TAP`` 9 and ``MU_ALPHA`` 8.

Statistics and decoder (SEL2, DEC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``stat_alpha`` is the sum of the four α products (-4..4).
* ``stat_err`` is the number of own positions whose slicer symbol differs
  from the decided symbol (0..4).
* SEL2 takes the five path symbols.
* DEC forms output m as the Gray code of ``(b[4i+m] + b[4i+m-1]) mod 4``,
  with every b from the path of SEL, and places it at ``dec_out[2m+1:2m]``.
  The neighbour's decision of position 4i-1 is not used, because near
  ``a`` = 64 the targets of pairs with equal ``s(b) + s(p)`` coincide, and
  two windows can then choose different, equally good paths.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Every tile register is a pipeline register clocked through a clock gate
enabled by ``pipe_en``, the top's valid copy for that tile. ``pipe_en``
is the one tile input that acts in the cycle it arrives and is not
registered, because it must hold X in the same cycle in which the top's
``adc_q`` holds an invalid word. The tile holds no control state, so it
has no reset input. It keeps the plan's pipeline in every other respect.

Tile ports
~~~~~~~~~~

==============  ===  ===================  ===========================================
port            dir  width                 contents
==============  ===  ===================  ===========================================
``lane_clk``    in   1
``pipe_en``     in   1                    advance, from the top's copy at the pin
``x_in``        in   7·(NUM_TAPS+3)       window, oldest sample in the low bits
``tap_in``      in   7·NUM_TAPS           tap k at bits 7k+6:7k
``alpha_in``    in   6                    ``a``
``eq_now``      out  32                   F, position m at bits 8m+7:8m
``eq_prev``     out  32                   D1, same layout
``ovl_left``    in   32                   neighbour's ``eq_prev`` (positions 4i-4..)
``ovl_right``   in   32                   neighbour's ``eq_prev`` (positions 4i+4..)
``dec_out``     out  8                    DEC
``stat_tap``    out  4·NUM_TAPS           C, tap k at bits 4k+3:4k
``stat_alpha``  out  4                    SEL2
``stat_err``    out  3                    SEL2, unsigned
``scan_en``     in   1                    clock gates' test enable; scan enable
``scan_in``     in   1                    chain input
``scan_out``    out  1                    chain output (0 in the RTL)
==============  ===  ===================  ===========================================

Top
---

Input
~~~~~

``adc_q`` takes ``adc_data`` every cycle. ``adc_valid`` is registered into
one copy for each tile (that tile's ``pipe_en``) and two for the top's
own pipeline, each forced to 0 while the lane is in reset. The copies are
kept apart in synthesis, so that each is placed next to its loads.
``tail_q`` holds the last ``NUM_TAPS``-1 samples of the previous valid word
and tile i's ``x_in`` is its slice of ``{adc_q, tail_q}``.

Overlap exchange
~~~~~~~~~~~~~~~~

Tile i takes ``ovl_left`` from ``eq_prev`` of tile i-1 and ``ovl_right``
from ``eq_prev`` of tile i+1. Tile 15 takes ``ovl_right`` from ``eq_now``
of tile 0, which is the next word's first four samples. Tile 0 takes
``ovl_left`` from ``wrap_eq``, a register on ``eq_prev`` of tile 15 that
holds the previous word's last four. ``wrap_eq`` is gated by ``fill`` as
in Valid-word time.

Adaptation
~~~~~~~~~~

R1 sums the tile statistics in four groups of four tiles, R2 adds the
groups, and the accumulators A take R2. Each tap accumulator is 17 bits
(the tap in bits 16:10), the α accumulator 16 bits unsigned (``a`` in bits
15:10). At an advance, with ``S`` the sum over all sixteen tiles:

.. code-block:: text

   tap_acc[k] = sat17(tap_acc[k] - rz(S_tap[k] · 1024 / 2^mu_tap))    if fill ≥ 8, live(8), not freeze
   alpha_acc  = clamp(alpha_acc + rz(S_alpha · 1024 / 2^mu_alpha), 0, 65535)
                                                           if fill ≥ 22, live(22), not freeze
   err_count  = min(err_count + S_err, 2^32 - 1)                    if fill ≥ 22

where ``rz`` rounds toward zero, so that a statistic that averages zero
moves an accumulator by nothing on average at every step size. The
hardware shifts arithmetically and adds 1 to a negative step whose
shifted-out bits are not all zero.

``live(s)`` is the live flag of the word in stage s, the word whose sums R2
holds. A word is live when one of its 64 samples lies outside -16 to 15
(bits 6:4 not all equal). The flag is taken from ``adc_q`` at the advance
that takes the word into X and passes down a 22-stage line beside R2. Noise
alone, as while the link partner is silent, drives every tap to 0 and α to
63, where ``y = 0`` is the target ``t(1, 2)``, every slicer error is 0 and
nothing moves again. Without live words the accumulators hold instead. The
error counter counts every word.

A load command sets ``tap_acc[k] = init_tap[k]·1024`` and
``alpha_acc = init_alpha·1024`` and takes the control fields, in any
cycle, whether or not the cycle is an advance, and replaces an update in
the same cycle. The accumulators drive ``tap_in`` and ``alpha_in`` of all
sixteen tiles every cycle.

The tap loop runs F, S1, C, R1, R2, A, T, P1, P2 and back to F: an update
caused by word w's outputs first shapes the FFE output of word w+9, within
the 11 allowed, and two advances are left in reserve. The α loop runs
from F through the trellis, SEL2, R1, R2 and A to TL, 22 advances.

Output
~~~~~~

At an advance with ``fill ≥ 21``, ``out_q`` takes the sixteen ``dec_out``
words (tile i at bits 8i+7:8i) and ``dec_valid`` is 1 in the next cycle
only. So word w's decisions leave 22 advances after word w arrives, and
every valid input word gives exactly one output word once the pipeline is
full. ``dec_data`` holds its value between outputs.

Fabric domain
~~~~~~~~~~~~~

The AHB-Lite slave and the register file (``doc/interface.rst``) run on
``fabric_clk``. Configuration stays in the fabric domain. The lane sees
only what a command hands over.

Two four-phase handshakes cross to the lane, each a level request and a
level acknowledge through two-flop synchronizers:

* Command (load, apply, clear). On an accepted command the fabric copies
  the initial taps, the initial α, the control fields and the command kind
  into a shadow and raises ``cmd_req``. The lane acts when it sees the
  request high with its acknowledge low, then raises ``cmd_ack``. The
  fabric drops the request when it sees the acknowledge, and the lane
  drops the acknowledge when it sees the request low. The shadow is held
  from the request to the end of the acknowledge, so later register writes
  can't change what the lane takes.
* Snapshot. The lane copies the taps, ``a`` and the error count into
  snapshot registers when it sees ``snap_req`` high with ``snap_ack`` low,
  then raises ``snap_ack``. The fabric copies them into its own snapshot
  registers when it sees the acknowledge, and drops the request. The lane's
  copies are held until the next request, which can't come before the
  acknowledge has fallen.

The lane's handshake registers, synchronizers and snapshot registers are
clocked every cycle, so commands complete while ``adc_valid`` is low.

The lane's reset pin is visible to the fabric through a two-flop
synchronizer (``LANE_RESET`` in STATUS). The synchronizer has no reset and
samples the pin at every ``fabric_clk`` edge, also during a fabric reset,
so the first transfer after a fabric reset already sees the lane's state.
Nothing else in the fabric uses the raw pin.

Resets
------

Each reset pin passes through a two-flop synchronizer in its own domain,
and all logic uses the synchronized reset. Counting the first rising edge
that samples the pin low as edge 1, the synchronized reset is 1 after edge
2, so registers take their reset values at edge 3. Counting the first edge
that samples the pin high as edge 1 in the same way, edge 3 is the first at
which registers leave reset. Datapath registers have no
reset. Control registers (valid copies, ``fill``, ``tail_q``, ``wrap_eq``,
accumulators, counter, control fields, handshake registers,
the AHB response state and the register file) do.

Lane reset alone
~~~~~~~~~~~~~~~~

* ``adc_valid`` is ignored and ``dec_valid`` stays low while the internal
  lane reset is asserted. On release, words at edges 1 and 2 are ignored
  and the first word can be taken at edge 3. After the pin falls, words at
  edges 1 and 2 are still taken, and ``dec_valid`` is 0 from edge 3 on.
  ``out_q`` can take one more word at edge 3 while ``dec_valid`` falls.
* Taps, α, control fields and the error count return to their reset
  values, and ``fill`` to 0. Words that had not left are lost.
* A command that the lane has not yet acknowledged is performed once after
  the reset ends. A command whose acknowledge the fabric has not yet seen
  is performed again after the reset ends. A load accepted shortly before
  a lane reset can therefore leave either the reset values or the loaded
  ones, and software repeats the load after a lane reset.
* The fabric refuses new commands with ERROR while ``LANE_RESET`` is 1.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* The register file, the snapshot registers and the request levels return
  to their reset values. The shadow is not reset, so a lane that is reading
  it sees stable data.
* A command whose request the lane has already seen completes in the lane.
  One it has not seen is dropped. STATUS shows a command busy until the
  lane's acknowledge has fallen.
* ``ahb_hreadyout`` is high while the internal fabric reset is asserted,
  and a transfer whose data phase begins in it is answered OKAY and has no
  effect. Its read data has no meaning. The AHB address-phase registers have no reset. They load from the
  bus in every cycle in which ``ahb_hready`` is 1, so on a bus whose
  ``ahb_hready`` is this slave's ``ahb_hreadyout`` the reset replaces
  whatever they held at power-up.
* A transfer under way when the reset is asserted ends in the first reset
  cycle. A write to ``COMMAND`` in its wait state then gets OKAY and has no
  effect, and an ERROR completes its second cycle.

Minimum lengths
~~~~~~~~~~~~~~~

========================  ====================  =============================================
reset                     minimum low time      reason
========================  ====================  =============================================
``lane_rst_n``            10 ``lane_clk``       2 synchronizer edges and 1 reset edge in the
                          cycles (10 ns)        lane, and 4 ``fabric_clk`` cycles so that
                                                the fabric's two-flop copy sees it
``fabric_rst_n``          4 ``fabric_clk``      2 synchronizer edges and 1 reset edge, with
                          cycles (10 ns)        one cycle of margin
========================  ====================  =============================================

Both clocks run during either reset. Both resets together act as each one
alone. The handshakes then restart from all levels low.

Clock domain crossings
----------------------

====================  ==================  =============================================
from                  to                  scheme
====================  ==================  =============================================
``cmd_req``           lane                two-flop synchronizer
shadow                lane                held data, qualified by the synchronized
                                          ``cmd_req``
``cmd_ack``           fabric              two-flop synchronizer
``snap_req``          lane                two-flop synchronizer
``snap_ack``          fabric              two-flop synchronizer
lane snapshot         fabric              held data, qualified by the synchronized
                                          ``snap_ack``
``lane_rst_n``        fabric              two-flop synchronizer (``LANE_RESET``)
each reset pin        own domain          two-flop reset synchronizer
====================  ==================  =============================================

Synchronizers are the ``mlse_sync`` wrapper, cleared by the receiving
domain's reset, except the fabric's copy of ``lane_rst_n``, which uses the
reset synchronizer ``mlse_reset_sync`` and has no reset. Held data paths are bounded
by ``set_max_delay`` of 1.0 ns with the hold check cut, which is shorter
than the two synchronizer stages that qualify them.

Scan and clock gating
---------------------

Clock gates are ASAP7 ``ICGx1`` cells behind the ``mlse_clock_gate``
wrapper, one for each register group. A gate passes its clock when the
functional enable or the test enable ``SE`` is 1, and ``SE`` is ``scan_en``
at every gate of both levels. With ``NUM_TAPS`` at 8 the lane holds 618
gates, 37 in each tile and 26 in the top:

=============  ==============  =====  =============================================
level          clock           gates  register groups
=============  ==============  =====  =============================================
``mlse_tile``  ``lane_clk``    37     X, the Booth correction, T, TL, P1, P2 and F
                                      of each of the four positions, D1, S1, C,
                                      the slicer's sign and symbol delay lines, W,
                                      A1 to A12, SEL, SEL2 and DEC, all enabled by
                                      ``pipe_en``
``mlse_lane``  ``lane_clk``    13     ``tail_q`` with ``fill`` and its flags, R1 of
                                      each group (4), R2, the step registers, the
                                      tap accumulators, the α accumulator, the
                                      error counter, ``wrap_eq``, ``out_q`` and the
                                      lane's snapshot registers
``mlse_lane``  ``fabric_clk``  12     ``CTRL``, ``INIT_ALPHA``, one for each
                                      ``INIT_TAP[k]`` (``NUM_TAPS``), the command
                                      shadow and the snapshot registers
=============  ==============  =====  =============================================

While ``scan_en`` is 1 every gate is open, so every gated register is
clocked at every edge of its clock, whatever its functional enable. A
register that has no load condition of its own in front of its input takes
that input at each edge. The tile pipelines therefore move at every
``lane_clk`` edge as at an advance, ``fill`` counts, R1, R2, the step, wrap
and output registers and ``tail_q`` load, and at every ``fabric_clk`` edge
``CTRL`` and the initial registers take ``ahb_hwdata`` while the shadow and
the snapshot registers take their sources. The accumulators and the error
counter keep their own conditions (Adaptation) and change only as they
would with ``scan_en`` at 0. Ungated registers, among them the valid copies,
``dec_valid``, the synchronizers and the handshake registers, do not see
``scan_en``. The functional mode holds ``scan_en`` at 0.

Full scan uses ``SDFHx1``, which has only ``QN``, so chains invert between
flops. Each tile is one chain. Top chain k (0 to 15) runs through tile k and
a share of the top's lane flops, and chain 16 holds the fabric flops. No
chain mixes clocks or ends on a synchronizer's first stage. The scan ports
are in the RTL, with ``scan_out`` tied low, and the flow stitches the
chains after placement. The scan swap connects the ``SE`` pin of every scan
flop to ``scan_en`` as well, so in a netlist a 1 on ``scan_en`` both opens
the gates and shifts the chains.

Timing budgets
--------------

* ``lane_clk`` 1.0 ns, setup uncertainty 30 ps, hold 10 ps, 5 % OCV.
* ``fabric_clk`` 2.5 ns, setup uncertainty 75 ps, hold 10 ps.
* ADC inputs 450 ps of input delay, decisions 400 ps of output delay, AHB
  1.25 ns each way, all against the mean clock arrival at the registers.
* In the shift mode both clocks run at 100 MHz from one source, in phase
  at the pins, and every port has 4.0 ns each way. ``scan_en`` is a
  ``lane_clk`` input in this mode at every load, chain 16's included, so a
  change must settle at every ``SE`` pin before the next rising edge of
  either clock and must not disturb the edge that launched it.
* Reset inputs in both modes, and crossings in the functional mode, are
  bounded by ``set_max_delay`` of at most 1.0 ns with the hold check cut.
* Tile ports are budgeted against the clock at the tile's own clock pin,
  so every budget holds the clock tree of the launching block. Outputs
  leave from registers and have an output delay of 500 ps, so with the
  setup uncertainty they reach the pin 470 ps after the clock at the pin,
  which covers the tile's insertion of at most 240 ps, the flop and the port
  buffer. Inputs have a maximum delay of 550 ps. A top register, clocked
  with the tile flops, reaches the pin after its own clock-to-output and up
  to 200 ps of top wiring, and a tile-to-tile path has 50 ps of top wiring
  between the two tile budgets, which is enough because neighbours face
  each other across a 2 µm channel or the spine. The minimum input delay
  is 110 ps, the hold margin for the difference between tile and top clock
  arrivals at FF.
* ``pipe_en`` drives the tile's clock gates, whose clock arrives before
  the flops'. Its replica flop sits at the tile's pin, so its budget is
  a maximum input delay of 400 ps.
* The tile's ``scan_en`` comes through the top's tree after the top's
  4.0 ns, which counts from the mean register clock, about 250 ps after the
  tile's clock pin. In the shift mode the tile takes a maximum input delay
  of 4.8 ns and a minimum of 230, 180 and 150 ps at SS, TT and FF. On the
  release 1.1 layout the latest arrival is 4.77 ns after the tile's clock
  pin (tile 7 at SS) and the earliest 281.0, 219.0 and 185.8 ps at SS, TT
  and FF (tile 12), which leaves 30 ps under the maximum and 51, 39 and
  36 ps over the minimum. The minimum follows the corner because the
  tile's own hold at SS needs a later arrival than the top gives at FF.
* SLVT is at most 32 % of the cells at each level, and LVT is the main
  flavour.

Clock tree
----------

``lane_clk`` enters at the west end of the spine. A buffered trunk runs
to the die centre and splits east and west along the spine, with a short
branch to each tile's clock pin at the middle of its spine edge. The
top's own flops hang on the same trunk, padded with the trunk's buffer
type to the arrival of the tile flops.

The split of the insertion follows the trees measured at SS on the Release
1.1 run (release record). The tile clock pins arrive 275.4 to 299.1 ps
after the block pin, and the tile's own tree reaches its flops 194.9 to
222.8 ps after its pin. Each part keeps 11 to 17 ps above its measured
figure, and the rest of the 590 ps is left as a reserve.

==================================================  =====
budget at SS                                          ps
==================================================  =====
pin to tile clock pin                                 310
tile clock pin to flop, through the clock gate        240
reserve                                                40
total insertion                                       590
skew inside a tile                                     40
spread of tile pin arrivals                            30
top flops against tile flops                           30
==================================================  =====

Registers on port paths stay within 50 ps of their level's mean clock
arrival at every corner, and the clock slew at every clock pin stays within
60 ps at TT.

``fabric_clk`` has its own small tree in the spine centre.

Floorplan
---------

Tiles sit in two rows of eight with a horizontal spine between them. Tiles
0 to 7 run west to east on the north row and tiles 8 to 15 run east to
west on the south row, rotated R180 so that their pin edges face the spine.
Every neighbour pair is adjacent, 7 and 8 at the east end and 15 and 0 at
the west end. Tiles route on M1 to M5 and the top on M1 to M7, with M8 and
M9 for power.

Outline of release 1.1 (release 1.0's in brackets):

* Tile: 1,077 sites x 431 rows, 58.158 x 116.694 µm with one row's margin
  along the spine edge and 0.054 µm at the far edge (6,787 µm²; 1.0: 1,177
  x 471 sites, 8,103 µm²). The core holds the synthesized tile (32,558
  cells, 3,649 µm² before scan, with the kit's xp cells) after the scan
  swap at 58 % utilization, about 1:2 with the short edge on the spine.
* Top: 482.274 x 261.630 µm (126,177 µm², 1.84:1; 1.0: 534.492 x
  277.290 µm). In width, a 5.4 µm west strip, eight tiles with seven
  1.08 µm channels, and a 4 µm east strip, rounded up to whole sites. In
  height, two tiles, a 23.76 µm spine and a 3.78 µm north strip, rounded up
  to whole rows, with 0.27 µm at each edge for the outer rails. The die
  height is the lane pitch.
* The spine is set by the top's wires: at 10.8 µm global routing
  overflowed around the LMS at the centre, and on the narrower 1.1 die it
  needs 23.76 µm where 1.0 needed 21.6 µm, two rows of it so that the M6
  straps clear both of its edges. The west strip holds the ADC
  registers with their input and hold buffers and their own clock tree. At
  4 µm the 1.0 global route overflowed there, and at 8 µm it stood at 15 %
  density, so it is 5.4 µm. The north strip holds the fabric clock's first
  buffer and the AHB port buffers, with a VDD and a VSS strap of the M6
  grid, which alone supplies its rows. The channels carry a few per cent
  of their tracks (area record).

The sign-off configurations carry the two die areas as goals. The run
records give the trials behind each figure.
