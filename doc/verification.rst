Verification plan
=================

Socotra-MLSE is verified against a bit-exact reference model in Python. The
model runs the lane in valid-word time, register by register, and writes the
test cases that the top-level testbench runs. The testbench compares every
output word, every snapshot of taps, α and error count, and every register
response with the values in the case. Because the model is written in
advances, the same case holds for any pattern of ``adc_valid`` gaps, and the
drop-out run reuses it with random gaps.

Reference model
---------------

``model/lane_model.py`` holds one ``Lane`` object with every register that
the specification's pipeline table lists. Each call to ``advance`` computes
the next value of every stage from the current register values and then
commits them all, as a clock edge does. In the sixteen tiles these are X, T,
TL, P1, P2, F, D1, S1, C, W, A1 to A12, SEL, SEL2 and DEC, and in the top
``adc_q``, ``tail_q``, ``wrap_eq``, R1, R2, the accumulators,
the error counter, ``out_q`` and ``fill``. So the target levels that each
stage reads and the gating by ``fill`` follow from the structure and are not
coded as separate rules. The tiles are held as arrays, and 2,000 words take
about 1.3 s.

``NUM_TAPS``, the widths and the reset values are parsed from the package
``mlse_pkg``, so the model follows a change of the tap count. The package's
fill thresholds are checked against the model's stage numbers.

=======================================================  ==============================================
call                                                     effect
=======================================================  ==============================================
``advance(samples)``                                     one advance with the 64 samples in ``adc_q``;
                                                         returns the 128-bit output word, or None while
                                                         ``fill`` < 21
``lane_reset()``                                         control registers to their reset values;
                                                         datapath registers keep their contents
``load(taps, alpha, freeze, mu_tap, mu_alpha)``          LOAD as the lane performs it
``apply(freeze, mu_tap, mu_alpha)``                      APPLY
``clear()``                                              CLEAR
``snapshot()``                                           taps, ``a`` and error count after the last
                                                         advance
=======================================================  ==============================================

Commands act between advances. This matches the cases, in which every
command is written while ``adc_valid`` is low.

Channel model
-------------

``model/channel.py`` draws random PAM4 data, applies the link partner's
mod-4 precoder, b[n] = (d[n] − b[n−1]) mod 4, and passes the levels through
a sampled pulse response. Seeded Gaussian noise is added, and the result is
rounded and clamped to 7 bits. The gain is 32/3 ADC codes per level step, so
the reset main tap (48, or 1.5) puts the main cursor on the target grid of 16
per step. The main cursor sits at tap 1, so output symbol n carries data
symbol n − 1.

===========  ==========================================  ========================
channel      pulse response (precursor first)            used in
===========  ==========================================  ========================
short reach  −0.05, 1.0, 0.25, 0.08, 0.03                 workload and most cases
long reach   −0.06, 1.0, 0.5, 0.16, 0.06, 0.02            dropout, saturate
===========  ==========================================  ========================

Case format
-----------

Each case is a folder ``tests/cases/<name>/`` with ``script.txt``, the
stimulus, and ``expect.txt``, the expected output words. There is one
command a line, tokens are separated by one space, and hex numbers have no
prefix. The folders are written by ``python3 model/make_cases.py`` with fixed
seeds and are never edited by hand.

=================================  ==========================================================
script line                        action of the testbench
=================================  ==========================================================
``W <112 hex digits>``             present the word with ``adc_valid`` high in the next valid
                                   slot (the drop-out run may insert gaps before it)
``G <n>``                          hold ``adc_valid`` low for n ``lane_clk`` cycles
``AW <addr> <data> <r>``           one 32-bit NONSEQ write, expecting response r (0 OKAY,
                                   1 ERROR)
``AR <addr> <data> <mask> <r>``    one 32-bit NONSEQ read, with r = 0 checking
                                   ``hrdata & mask == data``
``WB``                             hold ``adc_valid`` low and poll STATUS until bits 1:0 are 0,
                                   failing on a timeout
``LR <n>``                         ``lane_rst_n`` low for n ``lane_clk`` cycles, then high
``FR <n>``                         ``fabric_rst_n`` low for n ``fabric_clk`` cycles, then high
``E``                              hold ``adc_valid`` low, wait for the last outputs, check
                                   the last epoch
``S <112 hex digits>``             present the word with ``adc_valid`` low and ``scan_en`` at 1
                                   in the next cycle, so that it enters the tiles at that edge
                                   without an advance
=================================  ==========================================================

``expect.txt`` holds ``D <32 hex digits>`` lines, the expected ``dec_data``
words in order, and one ``R <min>`` line at the end of each epoch. An epoch
ends at each ``LR`` and at ``E``. In an epoch the testbench must see at
least min outputs and at most as many as there are ``D`` lines, each equal
to the next ``D`` line.

* An epoch with N words gives exactly N − 21 outputs, and ``R`` is N − 21.
* Words with ``adc_valid`` high at the first two edges after ``lane_rst_n``
  falls are still taken. Their two advances can push out two more outputs,
  whose values depend only on earlier words, so an epoch that ends at ``LR``
  lists N − 19 ``D`` lines. The epoch that ends at ``E`` lists N − 21.
* ``LR`` covers the edges at which words are ignored after the release
  (interface, section Reset). The first ``W`` after ``LR`` is meant for the
  first edge at which a word is taken again.
* Commands to COMMAND are written only while ``adc_valid`` is low and are
  followed by ``WB`` before the next word, so the advance at which they act
  is known. After a lane reset the script waits at least 32 ``lane_clk``
  cycles before a command, so that ``LANE_RESET`` has fallen.
* In ``both_reset`` the ``LR`` and ``FR`` lines that follow each other are
  meant to overlap.

The format can't express an illegal ``ahb_hsize``, IDLE and BUSY transfers,
transfers during a reset, or resets in each cycle of a handshake. The
testbench covers these with its own checks against the table "Requests that
meet" in the interface and then restores a known state before the next
scripted check.

Transfers around a fabric reset are placed by ``fabric_clk`` edge, counted
as in the interface, section Reset. The testbench expects:

* a zero-wait OKAY with no effect for an address phase from edge 2 after
  ``fabric_rst_n`` falls through edge 1 after it rises, whose read data it
  does not compare;
* OKAY after the one wait state for a ``COMMAND`` write whose wait state
  meets the reset, with no command issued;
* both cycles of an ERROR that is under way when the reset is asserted;
* the usual response from edge 2 after the rise on. The scripted access
  after an ``FR`` line has its address phase at that edge.

In ``both_reset``, ``fabric_rst_n`` also rises 17 ``fabric_clk`` cycles
before ``lane_rst_n``. STATUS at edge 2 after the fabric reset must read
``LANE_RESET`` 1 and a ``LOAD`` there must get ERROR. ``LANE_RESET`` must
still be 1 for the address phase at edge 1 after ``lane_rst_n`` is sampled
high and 0 from edge 2.

The address-phase registers have no reset, and the sign-off bench can't
preset them. ``make power-up`` runs ``tests/four_state/mlse_lane_power_up_tb.sv``
in Icarus from three start states forced into those registers, a write to
CTRL that is plain, refused or taken as a ``COMMAND`` write. ``ahb_hready``
is tied to ``ahb_hreadyout``, the master is idle and both resets are low
for 20 ns. ``ahb_hreadyout`` must be 1 from the cycle after edge 2, no ERROR
may follow from edge 3, the address phase at edge 2 after the rise must be
taken, and CTRL must read 0x0000_0890. ``make power-up-fault`` puts the hold
term ``phase_valid & rst & ~error_second`` back into ``ahb_hreadyout`` and
must fail.

Cases
-----

==============  =====  ==================================================================
case            words  what it shows
==============  =====  ==================================================================
workload        2000   sustained traffic with adaptation from the reset values, snapshot
                       at the end; the testbench prints ``FIGURE symbols_per_cycle``
dropout         1600   long-reach channel with α moving between about 25 and 40, so the
                       targets change while words are in the trellis; run with random
                       drop-outs, at least one per hundred cycles, with bursts
adapt           1170   FREEZE by APPLY, LOAD in a pause, writes to every initial value right
                       after LOAD, new step sizes, CLEAR, snapshot after each; then
                       ``MU_TAP`` and ``MU_ALPHA`` from 11 to 15, where the steps shift
                       bits of the statistic out, and 160 quiet words of which some hold
                       one sample of 16, −17, 15 or −16, to show the live flag
saturate        342    FFE output clamped at 127 and −128, tap and α accumulators at both
                       limits with steps of 1 (``MU_TAP`` and ``MU_ALPHA`` 0)
ahb             64     reset values, write and read back, misaligned, unmapped and read-only
                       accesses, COMMAND with 0 or 2 bits, commands refused while busy, a
                       snapshot beside a load
lane_reset      460    lane resets at start-up, in mid-traffic, with ``adc_valid`` held low
                       and shortly after the pipeline has filled, each followed by traffic
                       and a snapshot of the reset values
fabric_reset    340    fabric resets in mid-traffic with an access right after, registers
                       back at reset values, lane unaffected, LOAD of the reset values
both_reset      300    both resets together after adaptation, then traffic from reset
random_samples  1500   uniform random samples under random frozen taps with sample ranges
                       that keep the FFE off its clamp, then small taps adapting with
                       steps of 2^−2, for slicer intervals, compare outcomes and
                       compressor carries that converged traffic leaves alone
ties            3902   every sample value through the slicer with adaptation frozen, then
                       trellis windows that the model decides within a margin of 15 of a
                       tie between two predecessors, in every tile but the two end ones
scan_gates      160    three stretches of ``scan_en`` at 1 (30, 1 and 2 edges) with the
                       pipeline full, ``dec_data`` checked at every such edge, each
                       followed by both resets, the register file's reset values and a
                       snapshot
tile_boundary   300    precoded stream through 1+D without noise, α 63, frozen, where
                       neighbouring tiles' windows take different paths of equal metric;
                       ``adc_valid`` low before about 5 % of the words
==============  =====  ==================================================================

In the expect file of ``scan_gates``, ``S <32 hex digits>`` lines give
``dec_data`` after each edge with ``scan_en`` at 1, in order, and
``dec_valid`` must stay 0 at those edges. The case runs on the RTL only: in
a netlist ``scan_en`` also shifts the scan chains. It is listed as an extra
bench of the top's sign-off configuration, which counts for the bench and
mutants checks but not for gate-level simulation, and not at a release.

The generator checks its own cases as it writes them. ``saturate`` fails
to generate unless every limit is reached, and no case can place a command
while a word may be in flight or while ``LANE_RESET`` may be set.

Model tests
-----------

``python3 -m pytest model/test_lane_model.py`` runs the model's own tests
in about 2 minutes on four cores.

==========================================  ============================================================
test                                        checks
==========================================  ============================================================
round half up, modulo compare, minimum of   arithmetic of the specification on edge values and random
four, target range                          values, ties going to the lower index, ``|t| ≤ 95``
package thresholds                          ``FILL_*`` in the package equal the model's stage numbers
frozen pipeline                             with adaptation frozen, 40 words match a direct computation
                                            of FFE, windowed trellis and decoder, word by word
random datapath start                       datapath registers at random values, before start-up and
                                            before a lane reset in mid-traffic, change no output,
                                            tap, α or count
late words                                  the two words taken after ``lane_rst_n`` falls don't
                                            change the outputs they push out
tap loop latency                            a change of one word's tap statistics in C first changes
                                            the FFE output of the word 9 advances later (limit 11)
α convergence                               from every start ``a`` = 0 to 63, α reaches the channel's
                                            own value
old-plan slicer statistic                   the statistic of the original plan locks away from the
                                            channel's α from some starts
decoding                                    on the short-reach channel, the decisions equal the sent
                                            data from word 300 on
decoding across tiles                       on 1+D at α 63, frozen, noiseless and at σ 1, no wrong
                                            symbol in 2,400 words (the neighbour's ``b[4i-1]`` gave
                                            1,442 and 1,465, all at positions 4i)
step rounding                               every statistic from −32 to 31 at every step size moves the
                                            accumulators by the step rounded toward zero
slowest steps                               ``MU_TAP`` and ``MU_ALPHA`` 15 on 1+0.25D at σ 1.5, which the
                                            reset taps and ``a`` = 16 match: 3,000 words leave taps and
                                            ``a`` unchanged with no wrong symbol (rounding toward minus
                                            infinity drifted them and gave 2 wrong symbols)
live flag                                   a word with one sample of 16 or −17 is live, with 15 or −16
                                            it is not
silence, then signal                        1,000 words of noise (σ 3) leave the reset values, and a
                                            1+0.25D stream at σ 1.5 then has no wrong symbol in its
                                            last 1,000 words (fails without the flag)
acquisition from the reset settings         generated streams into a lane from both resets, judged on
                                            wrong symbols, none allowed: the long-reach channel at 0.9
                                            of its gain (8 seeds) and 0.85 (4 seeds), σ 1, words 1,500
                                            to 3,000; 1+0.75D at σ 1, words 3,000 to 4,500 (16 seeds);
                                            1+0.25D at σ 1.5 and noiseless 1+0.5D from ``a`` = 32,
                                            words 300 to 3,000 (4 seeds each)
generated cases                             the committed cases equal a fresh run of the generator,
                                            every line parses, epochs have the stated counts, and a
                                            replay of each script through a fresh model reproduces
                                            every ``D`` line and snapshot read
==========================================  ============================================================

For the α tests the channel is exactly 1 + 0.25D at the gain above, and the
taps are held at the reset values (tap 1 = 48), which equalize it exactly.
The taps are held by rewriting the tap accumulators after every advance.
The noise is σ = 3 ADC codes and ``MU_ALPHA`` is 6. The old plan's statistic
takes the least error over the sixteen (b, p) pairs and the product
sgn(e)·sgn(s(p)), with no loop delay.

Results
-------

Workload case, short-reach channel, σ = 0.7 ADC codes, reset values,
``NUM_TAPS`` = 8:

======  ====================================  ==  ===========
words   taps 0 to 7                           a   error count
======  ====================================  ==  ===========
100     0, 48, −1, −1, 0, −1, −1, −1          14  169
250     3, 47, −1, −4, 0, 0, 0, 0             14  295
500     2, 47, −2, −4, −1, 0, 0, 0            14  295
2000    2, 47, −4, −3, −1, 0, 0, 0            11  295
======  ====================================  ==  ===========

None of the 1,979 output words has a wrong symbol. The error count is the
slicer's, which differs from the trellis on ambiguous pairs (design review
DR14). α stays near the channel's post-cursor while the taps take over a
small part of it.

In the α test the mean of the last 128 words lies between 15.75 and 15.98
from every start, and every value between 13 and 19. The old-plan statistic
reaches 16 from starts 0 to 21 but locks at 23, 41 or 46 from starts 22 to
63.

The model shows that the trellis statistic converges from every start only with
enough noise. At lower noise some starts lock about 0.5 away from the
channel's α, or stay in the dead zone at ``a`` = 0, where the targets no
longer depend on the previous symbol. After 600 words with the taps held:

=========  ==========  ===========================  ==============
channel α  σ (codes)   starts that do not converge  where they end
=========  ==========  ===========================  ==============
0.25       0.7         43 to 63                     48
0.5        0.7         0 to 3, 63                   0 to 6, 63
0.5        3.0         60 to 63                     63
0.75       3.0         none
=========  ==========  ===========================  ==============

Adaptation study
~~~~~~~~~~~~~~~~

``model/study/adaptation_sweep.py`` runs the model from its reset state on
streams of the form in the channel model, 16 seeds each, and counts wrong
symbols in the judged output words. ``runs/adaptation_sweep.txt`` holds its
output for ``--mu 9/8,7/6 --seeds 16`` with ``NUM_TAPS`` 8 on the current
model (main-tap statistic from the outermost slicer pairs). The same
command at ``--mu 9/8`` on a copy of the model whose package reads
``NUM_TAPS`` 14, not committed, gave the same table but for the wrong
counts of the long-reach channel at 0.9 from word 300 on (50 to 284) and
of 1+0.75D's least main tap (42 to 46). Seeds with wrong symbols:

==========================================  ==========  ================  ================
stream (judged words)                       σ (codes)   ``MU`` 9/8        ``MU`` 7/6
==========================================  ==========  ================  ================
1+0.25D, reset values match (300 on)        1.5         none              none
1+0.5D from a = 32, noiseless (300 on)      0           none              16 (67 to 138)
long reach (300 on)                         1.0         none              16 (69 to 131)
long reach at 0.9 of the gain (300 on)      1.0         16 (48 to 415)    16 (32 to 82)
long reach at 0.9 (1,500 to 3,000)          1.0         none              16 (4 to 27)
long reach at 0.85 (1,500 to 3,000)         1.0         none              16 (5 to 19)
300 silent words, then 1+0.25D              3, 1.5      none              none
1,000 silent words, then 1+0.25D            3, 1.5      none              none
1+0.75D (3,000 to 4,500)                    1.0         none              11 (4 to 38)
==========================================  ==========  ================  ================

No seed locks: from word 500 on, the main tap's least value is 46 on the
long-reach channel, 49 or 50 at 0.9 and 0.85 of its gain, and 42 or 43 on
1+0.75D at 9/8. The wrong symbols of the long-reach channel
at 0.9 from word 300 on fall in its acquisition, before word 1,500. At
``MU_ALPHA`` 6 the α loop limit-cycles, at 8 it overshoots by at most about
5 codes, so the step sizes 7 and 6 keep deciding a few symbols wrong on
every stream but the matched and silent ones.

With every position in the main tap's statistic, the model of the
design-fault run locked 12 of these 16 long-reach seeds at 0.9 (main tap
near 41, 17,000 or more of the judged symbols wrong) and decided 392
symbols of one 1+0.75D seed wrong. The model test "acquisition from the
reset settings" holds the judged windows at zero wrong symbols.

Coverage
~~~~~~~~

Coverage comes from ``signoff run CONFIG --only coverage -j 4`` over the
bench runs of the design descriptions, the ten earlier runs and
``test=ties``. The tile is measured where it stands in the top's bench, as
``gen_tile[0]``. No ``[[coverage.exclude]]`` entry is used.

=============  ==================  ==================  ===================  =====================
level          lines, ten runs     lines, eleven runs  branches, ten runs   branches, eleven runs
=============  ==================  ==================  ===================  =====================
``mlse_tile``  116 of 116 (100 %)  116 of 116 (100 %)  32 of 32 (100 %)     32 of 32 (100 %)
``mlse_lane``  318 of 318 (100 %)  318 of 318 (100 %)  111 of 112 (99.1 %)  111 of 112 (99.1 %)
=============  ==================  ==================  ===================  =====================

The runs were written to ``build/signoff/cov_tile`` and ``cov_lane`` for
ten runs and to ``cov_tile_after`` and ``cov_lane_after`` for eleven. The
``ties`` case adds no line or branch and was added for the mutants below.

On main's RTL (``signoff run CONFIG --only lock,design,bench,coverage,mutants
-j 4`` at commit f82f629) the tile reads 118 of 118 lines and 34 of 34
branches, the top 317 of 317 lines and 111 of 112 branches; with the
slicer form of design review DR55 the tile reads the same and catches 30
of 30 mutants.

The one branch not reached is the saturation of the 32-bit error counter in
``mlse_lms`` (``rtl/mlse_lms.sv:295``, the ``'1`` arm). It needs 2^32
slicer errors, that is at least 67,108,864 valid words with every decision
in error, and no register presets the counter. It is reachable, so it
stays counted rather than excluded.

A coverage run takes about 4 minutes for the tile and 6 minutes for the top
with four jobs. Almost all of it is Verilator building the instrumented
models. The eleven runs simulate in 6.5 s together.

Mutants
~~~~~~~

``ties`` has 3,902 words in two parts:

* With adaptation frozen and only tap 1 set, every sample value passes
  every position, with tap 1 at 32 for α of 0, 16, 31, 47 and 63 and at 63
  for α of 0 and 63. Every FFE output so meets each slicer interval and its
  rounding boundary.
* The generator draws 20,000 random windows for each of three settings (tap
  1 and α of 63 and 63, 63 and 40, 32 and 63) and keeps those whose own decisions change when one state of one step takes its
  runner-up within 15, two for each step, state and pair of predecessors.
  Each window is placed in every tile except the two end tiles, and the
  generator checks that the model decides it as predicted. With tap 1 at 63
  the outputs reach past the outer targets, where branch metrics saturate
  and predecessors 0 and 3 can tie.

``signoff run CONFIG --only mutants -j 4`` gave the figures below, with
output folders under ``build/signoff``. The ten- and eleven-run figures
are release 1.1's. The twelve-run figures are from the runs ``fn_tile`` and
``fn_lane2`` on the design-fault change, where ``tile_boundary`` joined the
bench.

=============  ================  ===================  ===================  ================
level          caught, ten runs  caught, eleven runs  caught, twelve runs  control logic
=============  ================  ===================  ===================  ================
``mlse_tile``  27 of 30          30 of 30             30 of 30             not drawn
``mlse_lane``  22 of 30          25 of 30             24 of 30             17 of 20
=============  ================  ===================  ===================  ================

At the top ``ties`` caught the slicer rounding constant (16 changed to 17,
so a fraction of 17 rounds down) in tile 2, and two compare-tree terms of
the add-compare-select in tiles 6 and 12. At tile level it caught three
compare-tree terms of the add-compare-select that no other run caught, and
one more tile mutant was proved equivalent and replaced. With ``scan_gates`` the top catches 26 of 30 (86.7 %, control logic 17 of
20): it caught survivor 14, which held one clock gate's scan enable off, at
the first edge of its 30-edge stretch of ``scan_en``. By the design's own
bench alone, which is what counts at a release, the top stays at 25 of 30.

In release 1.1 the shared branch-metric subtraction moved mutant 3 of the
same draw, which 1.0 caught, onto the all-ones detect of one branch, where
it survives. The top then catches 25 of 30 with ``scan_gates`` and 24 by its
own bench (``signoff/pending``). The design-fault change renumbered the
draw's mutants, and its first run of the twelve-run bench left survivor 14,
one position's live check in ``mlse_input`` held off. The ``adapt`` case
then gained a live sample at every position, which catches it, and the top
is again at 25 of 30 with ``scan_gates`` and 24 by its own bench.

Sign-off replaces a mutant that a proof shows to change no output, but at
the top that analysis did not run ("the design is too large"). The five
survivors of the draw (2, 3, 5, 8 and 17) therefore stay in the count,
although no legal input shows them. Each is argued below from the RTL and
the specification.

For the three in the datapath, ``make check-mutants`` proves the argument on
the smallest module that holds it, in the SAT set-up of ``make
check-branch-metrics``. Make applies the mutant as a patch from
``tests/cases/mutants`` to a copy under ``build/checks/mutants``, reads the
module as written and the copy, and proves a miter of the two. An input
range that the argument uses is an assumption in the miter, with its reason
beside it. Where the module has registers, the proof runs as many clock
steps as the module is deep and checks the last, and the clock gate cell is
read as always open, since the SAT problem clocks every register at every
step. ``make check-mutants-fault`` runs each proof on a mutant of the same
module that does show and must see it fail.

========  ==============================  ========================  ===========================  ==============================
survivor  mutant                          proved on                 assumption                   fault, must fail
========  ==============================  ========================  ===========================  ==============================
2         ``min4_three_below_zero``       ``mlse_acs_stage``,       the four targets of each     ``min4_lower_pick``
                                          STEP = 1, two steps       state in order
3         ``branch_metrics_all_ones_2``   ``mlse_branch_metrics``   t(0, 2) from -48 to -32      ``branch_metrics_all_ones_10``
5         ``csa_tree_carry_12``           ``mlse_ffe_position``,    none                         ``csa_tree_carry_10``
                                          four steps
========  ==============================  ========================  ===========================  ==============================

``make check-mutants`` took 6 s and ``make check-mutants-fault`` 2 s. Each
proof ended in ``SAT proof finished - no model found: SUCCESS!`` and each
fault in ``SAT proof finished - model found: FAIL!``.

Survivor 2 sits in ``rtl/mlse_min4.sv:24``, in tile 14 at
``u_trellis.g_step[1].u_acs_stage.g_start.g_state[1].u_min4``. It reads bit
6 of value 0 as 0 in the generate term of ``three_below_zero``, the compare
of d3 with d0, which the final round uses only where d1 ≥ d0 and d3 < d2.
Step 1 compares the exact distances ``d_p = |w[0] - t(b, p)|`` of one
sample, unsaturated in 8 bits, and saturates once after the minimum (the
first step of ``mlse_acs_stage``). The targets of one state never fall as p
rises, and ``t(b, 0) < t(b, 1)`` for every ``a`` but 0, where all four are
equal. With ``t(b, 0) < t(b, 1)``, d1 ≥ d0 puts ``w[0]`` at or below the
midpoint of ``t(b, 0)`` and ``t(b, 1)``, which lies below the midpoint of
``t(b, 2)`` and ``t(b, 3)``, so d3 ≥ d2. The argument needs the unsaturated
distances. With saturated metrics, as at the FFE's clamp, d0 and d1 can both
read 127 while d3 < d2, and the mutant's compare would be used. The proof
takes any sample and any targets in that order. The patch changes the min4
of all four states, and each state's metric comes from its own. Without the
order assumption, or with ``t(b, 0) = t(b, 1)`` allowed below unequal upper
targets, the proof fails.

Survivor 3 sits in ``rtl/mlse_branch_metrics.sv:42``, in tile 15 at
``u_trellis.g_step[5].u_acs_stage.g_next.u_branch_metrics``, in the branch
of b = 0 and p = 2. It reads bit 6 of the magnitude as 0 in the all-ones
detect. The detect changes an output only where the 8-bit difference is -128 without overflow,
that is ``w - t(0, 2) = -128``. Since ``t(0, 2) = -48 + ((a + 2) >>> 2)``
lies between -48 and -32 and ``w`` is at least -128, the difference is at
least -96. Where the wrapped difference reads -128 through overflow
(``w - t = +128``), the overflow sets the metric to 127 and the increment to 0
whatever the detect reads. The proof covers every sample, with ``t(0, 2)``
assumed from -48 to -32 and the other three lowest targets free. Its fault
holds the same bit in branch b = 2, p = 2, whose target ``t(0, 2) + 64``
lies from 16 to 32, so the sample ``t - 128`` is legal.

Survivor 5 sits in ``rtl/mlse_csa_tree.sv:55``, in tile 4 at
``u_ffe.g_position[1].u_position.u_p2_tree``, first group of level 1. It
reads bit 12 of c as 0 in the carry term ``a & c``. Here a is the first P1
row, which holds only bits 0 to 10, so the term is always 0. The proof runs
on one FFE position with its own input widths and no assumption, through its
P1, P2 and F registers. The fault holds bit 10 of c in the same term.

Survivors 8 and 105 hold the enable of the error counter's clock gate at 1
(``rtl/mlse_lms.sv:209``, ``u_lms.count_enable``), survivor 8 through
``update_count`` in ``update_count | rst`` and 105 through that whole term.
The gate then opens at every ``lane_clk`` edge. The counter's register loads
0 at a lane reset or a CLEAR, the saturated sum where ``update_count`` is 1,
and its own value otherwise. CLEAR is qualified by ``command_perform`` in
``mlse_lane_control``, so every load condition is a term of the enable as
written, and wherever that enable is 0 the open gate loads the value already
held. The specification states the same for ``scan_en`` at 1 (section Scan
and clock gating). The counter holds the same value in every cycle, so no
case can show these two mutants. The runs that exercise the enable and the
count are:

* ``+test=workload`` and ``+test=dropout +gaps=1 +seed=7``, counting from
  ``fill`` 22, in the second with the gate closed at every drop-out, and the
  count read by one and two snapshots.
* ``+test=adapt`` and ``+test=adapt +gaps=1 +seed=3``, LOAD and APPLY in
  pauses, which open the gate and leave the count (0x9e before and after a
  LOAD), a CLEAR, and a snapshot after each command.
* ``+test=ahb``, two CLEAR commands, and ``+test=lane_reset``, lane resets
  in mid-traffic followed by a snapshot of the reset values.
* ``+test=scan_gates``, which opens every gate with ``scan_en``, but both
  resets follow each stretch before the count is read, so it does not check
  the hold.

Survivor 17 sits in ``rtl/mlse_sync.sv:12``, the ``if (rst)`` of
``u_fabric.u_cmd_ack_sync``, the fabric's two-flop synchronizer of
``cmd_ack``. It reads ``u_fabric_reset.stage2`` as 1 in the reset of the
second stage ``q`` alone, and since the fabric reset is ``~stage2``, that
stage never sees the reset. The first stage keeps its reset. At the first
edge of the internal fabric reset ``q`` takes the first stage's value
instead of 0, and at the second edge it takes the first stage's reset value,
0, so from there on both versions are equal. In that one cycle ``q`` is 1
only where the acknowledge was high just before the reset, and it reaches
only the ``CMD_BUSY`` bit of ``ahb_hrdata`` while the address-phase register
holds STATUS. ``cmd_req``, the command check and the response use it only
outside the reset, and a transfer whose data phase falls in that cycle is
ignored, its read data without meaning (specification, section Fabric reset
alone). The argument rests on the internal fabric reset being 1
at two edges in a row. The specification's minimum low time of
``fabric_rst_n`` is 4 ``fabric_clk`` cycles, 10 ns (specification, section
Minimum lengths). At least three rising edges sample a pin held low that
long, so the internal reset is 1 at three or more edges. Only a pulse that a
single edge samples low, shorter than that minimum, would leave ``q`` at 1
in the first cycle after the reset, where a STATUS read returns ``CMD_BUSY``
at 1. Sign-off's analysis, had it run, would keep this mutant as well, since
``ahb_hrdata`` changes inside the reset. The runs that exercise the logic
are:

* ``+test=fabric_reset``, whose sweeps across LOAD and across SNAPSHOT apply
  fabric resets of the minimum length 0 to 12 ``fabric_clk`` cycles after
  the command write, so that a reset meets every cycle of the handshake, and
  then poll STATUS and check the command's outcome. It also places transfers
  inside each reset and in the first cycle served after it. In a scratch build of
  this run on release 1.1's RTL with a probe on the synchronizer, the first stage held 1 at the
  first reset edge in 4 of the 13 steps across LOAD, and the run passed with
  the mutant in place.
* ``+test=both_reset``, the same sweeps with both resets together. In the
  scratch build the first stage was 0 at every first reset edge of this
  run, because the lane reset had already cleared the acknowledge.

The two other control survivors need timing that the interface leaves open.
Survivor 95 performs a command in the rest of its request rather than in
its first cycle, which repeats the command with the same result while
``adc_valid`` is low. Survivor 109 copies the snapshot early, which shows
only while ``SNAP_BUSY`` is 1.

Flat timing
-----------

``make report-timing`` times both levels flat, with the sixteen tiles read
from the tile's netlist and SPEF and the top's own constraints on every
flop, in four OpenSTA sessions: setup at SS and hold at FF, in the
functional and the shift mode. The shift sessions leave ``scan_en`` free,
as the shift mode's constraints do, so every ``SE`` pin of both levels is a
timed endpoint and every register sees a rising clock edge through its
gate. With ``SE`` or ``ENA`` held at 1 this OpenSTA disables the only
rising ``CLK`` to ``GCLK`` arc of ``ICGx1_ASAP7_75t_R``, because a
conditional falling arc between the same pins evaluates to 1
(``tests/cases/shift_icg``), which the earlier shift mode, with
``scan_en`` at 1, had to work around.

A shift session fails when a register sees no rising clock edge, or when
the ``SI`` pin of a scan flop or the ``SE`` pin of a scan flop or clock
gate has no slack for its check. ``make report-scan-hop-fault`` puts a hold
false path on one hop in tile 5, and ``make report-scan-enable-fault`` a
setup false path on one clock gate's ``SE`` pin in tile 5, and each must
fail. On release 1.1's final netlists and SPEF, with the shift mode's
``scan_en`` timed, ``make report-timing-SS-shift report-timing-FF-shift``
gave:

=================  ============  ================  ================  ================
session            scan hops     ``SE`` pins       worst ``SE``      worst slack
=================  ============  ================  ================  ================
setup, SS, shift   62,466 timed  63,084 timed      +3,929.6 ps       +734.1 ps
hold, FF, shift    62,466 timed  63,084 timed      -8.2 ps           -8.2 ps (FAIL)
=================  ============  ================  ================  ================

The hold miss is ``tile_window[897]_reg/SE``, the ``scan_en`` tree's
earliest load, which no repair had worked on. The top's hold stage now
mends it on the routed layout (release 1.2 closure runs). The setup figure
moved from +341.3 ps because the shift mode now times the paths between
the two clocks together, and the shift mode's port delays moved by up to
8.2 ps because the mean register arrival now counts all 62,466 registers
instead of the 514 that kept a clock edge with ``scan_en`` at 1. The
functional sessions read the same constraints as before and were not run
again for this change (release 1.1: setup +5.4 ps, hold +2.5 ps).

Floorplan and scan check
------------------------

``make check-floorplan`` holds the placed database of each level and the
flow's settings to the floorplan and scan targets. Both levels are judged
before the target fails, and a missing database fails it.

=========  =================================================================
level      checks
=========  =================================================================
tile       start utilization at the floorplan, outline on the site and row
           grid and equal to the settings, pin sides, signal pins and grid
           within M5, taps in every row, scan flops, one chain
top        release 1.1's outline on the site and row grid, the tile ring
           (rows, orientation, order, partners across the spine), the
           width of the 14 channels and no standard cell inside them, pin
           sides, signal pins within M7 and the grid within M9, scan flops,
           17 chains each through its own tile on one clock
=========  =================================================================

CI does not finish the tile, so it cannot run the top's real floorplan
stage. Instead ``make ci-top-place`` writes an abstract and an SS Liberty
from the placed tile into ``build/ci_top`` and runs the top's own floorplan,
power grid and placement rules there. The tile's outline and pins are fixed
at its floorplan, so the top's floorplan, pins and tile ring come out as in
the full flow. Only the tile's timing differs, which moves the top's
repairs, and no timing figure is taken from this build. ``make ci`` points
the check at that database (``FLOORPLAN_LANE_DB``), and the own checks after
a full run use the flow's own, ``build/mlse_lane/4_place.odb``.
The top's part adds about 2 minutes to CI, most of it the top's power grid.

``make check-floorplan-fault`` must fail three times: on a tile pin moved to
the edge opposite the spine, on tiles 7 and 8 moved east to open two 14 µm
channels in the top, and on a top database that does not exist.
