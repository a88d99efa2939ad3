Socotra-MLSE interface
======================

This note gives what is seen at the ports and registers of ``mlse_lane``,
fully enough to verify the block from outside. The algorithm and its
arithmetic are in the specification, and the reference model in
``model/`` is the executable form of both.

Ports
-----

=====================  ===  =====  ==========  ==================================================
port                   dir  width  clock       meaning
=====================  ===  =====  ==========  ==================================================
``lane_clk``           in   1                  lane DSP clock, 1.0 GHz
``lane_rst_n``         in   1      async       lane reset, active low
``adc_data``           in   448    lane_clk    64 samples, sample k at bits 7k+6:7k, 0 earliest
``adc_valid``          in   1      lane_clk    ``adc_data`` holds a word
``dec_data``           out  128    lane_clk    64 decisions, symbol k at bits 2k+1:2k, Gray coded
``dec_valid``          out  1      lane_clk    ``dec_data`` holds a new word, one cycle
``fabric_clk``         in   1                  register clock, 400 MHz
``fabric_rst_n``       in   1      async       fabric reset, active low
``ahb_hsel``           in   1      fabric_clk  AHB-Lite slave select
``ahb_haddr``          in   12     fabric_clk  byte address
``ahb_htrans``         in   2      fabric_clk  IDLE, BUSY, NONSEQ, SEQ
``ahb_hsize``          in   3      fabric_clk  only 3'b010 (32 bits) is legal
``ahb_hwrite``         in   1      fabric_clk
``ahb_hwdata``         in   32     fabric_clk
``ahb_hready``         in   1      fabric_clk  bus ready, address phase taken when 1
``ahb_hrdata``         out  32     fabric_clk
``ahb_hreadyout``      out  1      fabric_clk
``ahb_hresp``          out  1      fabric_clk  0 OKAY, 1 ERROR
``scan_en``            in   1                  clock gates' test enable, 0 in functional mode
``scan_in``            in   17                 chains 0 to 15 on lane_clk, 16 on fabric_clk
``scan_out``           out  17
=====================  ===  =====  ==========  ==================================================

Lane data path
--------------

A word is taken at every rising edge of ``lane_clk`` at which
``adc_valid`` is 1, outside lane reset. Words need not be contiguous, and
gaps of any length change nothing but the timing of the output.

For each valid input word there is, once the pipeline is full, exactly one
output word. Word w's output appears with ``dec_valid`` high in the cycle
after the 22nd advance counted from the advance that took word w into the
tiles (an advance is a cycle whose registered valid is 1), so with
``adc_valid`` held high the decisions of the word taken at edge E appear
in the cycle after edge E+22. The first 21 words after a reset give their
outputs as words 0 to 20 once 21 more words have arrived, and no output
is produced for pipeline contents from before the reset. Throughput is 64
symbols for every valid input word.

Output symbol k of word w is the Gray code of
``(b[64w+k] + b[64w+k-1]) mod 4``, where b is the symbol index at stream
position ``64w+k``. Both symbols are taken from the survivor path that
decides positions ``64w+4i`` to ``64w+4i+3`` of tile i = ``k/4`` (integer
division), so at the first position of a tile ``b[64w+k-1]`` can differ
from the previous tile's decision. For the first word after a lane reset
that path starts from zero equalized samples ahead of the word.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every access is 32 bits
wide and word aligned.

=========  ===============  ======  ===========  ===============================================
address    name             access  reset        contents
=========  ===============  ======  ===========  ===============================================
0x000      ``ID``           RO      see below    31:16 0x4D4C, 15:8 version 1, 7:0 ``NUM_TAPS``
0x004      ``CTRL``         RW      0x0000_0890  0 ``FREEZE``, 7:4 ``MU_TAP``, 11:8 ``MU_ALPHA``
0x008      ``COMMAND``      WO      reads 0      0 ``LOAD``, 1 ``APPLY``, 2 ``CLEAR``, 3 ``SNAPSHOT``
0x00C      ``STATUS``       RO      see below    0 ``CMD_BUSY``, 1 ``SNAP_BUSY``, 2 ``LANE_RESET``,
                                                 3 ``SNAP_VALID``
0x010      ``INIT_ALPHA``   RW      16           5:0 initial ``a``
0x014      ``SNAP_ALPHA``   RO      0            5:0 ``a`` at the last snapshot
0x018      ``SNAP_COUNT``   RO      0            error count at the last snapshot
0x100+4k   ``INIT_TAP[k]``  RW      see below    6:0 initial tap k, read sign-extended
0x200+4k   ``SNAP_TAP[k]``  RO      0            tap k at the last snapshot, sign-extended
=========  ===============  ======  ===========  ===============================================

k runs from 0 to ``NUM_TAPS``-1. ``INIT_TAP[1]`` resets to 48 and every
other initial tap to 0. Unused bits read 0 and are ignored on writes.
A fabric reset clears every ``STATUS`` bit except ``LANE_RESET``, which
follows ``lane_rst_n`` two ``fabric_clk`` edges late also during and right
after a fabric reset. A busy bit can stay 1 after a fabric reset until the
lane's acknowledge has fallen (specification, Fabric reset alone).

The lane's own reset values are the register file's: taps as the
``INIT_TAP`` reset values, ``a`` = 16, ``FREEZE`` 0, ``MU_TAP`` 9,
``MU_ALPHA`` 8, error count 0.

Commands
~~~~~~~~

A write to ``COMMAND`` with exactly one bit set issues that command.

* ``LOAD`` copies ``INIT_TAP``, ``INIT_ALPHA`` and ``CTRL`` to the lane. The
  lane sets its accumulators to the initial values and takes the control
  fields.
* ``APPLY`` copies ``CTRL`` only.
* ``CLEAR`` clears the lane's error count.
* ``SNAPSHOT`` copies the lane's taps, ``a`` and error count into
  ``SNAP_TAP``, ``SNAP_ALPHA`` and ``SNAP_COUNT`` and sets ``SNAP_VALID``.

``LOAD``, ``APPLY`` and ``CLEAR`` share one handshake, and ``SNAPSHOT`` has
its own. ``CMD_BUSY`` or ``SNAP_BUSY`` is 1 from the accepted write until
the lane's acknowledge has fallen again, about 8 ``fabric_clk`` cycles
with both clocks running and never less than 5, because the request and
the acknowledge each pass two synchronizer stages twice. ``FREEZE`` stops the tap and α updates, not the
error count. Taps and α also stay as they are for words whose 64 samples
all lie between -16 and 15, as while the link partner is silent
(specification, Adaptation).

Responses
~~~~~~~~~

A transfer is NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high.
OKAY has zero wait states, except for a write to ``COMMAND``. ERROR takes
two cycles: ``ahb_hresp`` is 1 in both, ``ahb_hreadyout`` is 0 in the first
and 1 in the second. A transfer that gets ERROR has no effect.

A 32-bit, word-aligned write to ``COMMAND`` takes one wait state (``ahb_hreadyout`` 0,
``ahb_hresp`` 0) before its OKAY or its two ERROR cycles. Its outcome
depends on the written data, which arrives in the data phase, and deciding
it in the same cycle would put an input-to-output path through the slave
within one ``fabric_clk`` period next to 1.25 ns of budget on each side.

ERROR is given for:

* ``ahb_hsize`` other than 32 bits, or ``ahb_haddr[1:0]`` not zero;
* an address not in the table, including taps at or beyond ``NUM_TAPS``;
* a write to a read-only register;
* a ``COMMAND`` write with no bit or several bits set;
* a ``LOAD``, ``APPLY`` or ``CLEAR`` while ``CMD_BUSY`` or ``LANE_RESET``
  is 1, and a ``SNAPSHOT`` while ``SNAP_BUSY`` or ``LANE_RESET`` is 1.

Reads of ``COMMAND`` return 0 with OKAY. IDLE and BUSY transfers get a
zero-wait OKAY and do nothing.

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  ================================================
case                                                outcome
==================================================  ================================================
write a register, read it in the next transfer      the read returns the new value
``LOAD``, then ``INIT_TAP`` or ``CTRL`` writes in   the lane takes the values at the ``LOAD`` write
the next transfers
a command while the previous one is busy            ERROR, no effect
``SNAPSHOT`` while a ``LOAD`` is busy               both proceed, and the snapshot may see the
                                                    taps before or after the load
``LOAD`` or ``SNAPSHOT`` while ``LANE_RESET`` is 1  ERROR, no effect
lane reset while a command is in flight             the command is performed before the reset,
                                                    after it, or both; after both a ``LOAD``
                                                    leaves the loaded values, after only the
                                                    first the reset values
lane reset while a snapshot is in flight            the snapshot completes with the values from
                                                    before the reset or from after it
fabric reset while a command is in flight           performed if the lane had seen the request,
                                                    otherwise dropped; no snapshot data is kept
transfer whose data phase begins in fabric reset    OKAY, no effect; ``ahb_hreadyout`` is high
                                                    throughout the reset
``adc_valid`` in the first two cycles after lane    ignored
reset
==================================================  ================================================

With ``adc_valid`` low, commands and snapshots still complete, and a
``LOAD`` takes effect before the next valid word, so a bench that issues
commands while the data stream is paused knows exactly which words they
act on. A snapshot taken in a pause returns the accumulators as they
stand after the last advance.

Reset
-----

Resets are described in the specification. Each is held low for at least
10 ns (10 ``lane_clk`` cycles, 4 ``fabric_clk`` cycles) with both clocks
running. Edges are counted from the first rising edge that samples the
pin low, or high, as edge 1. After ``lane_rst_n`` falls, ``dec_valid`` is 0
from edge 3 on, and words taken at edges 1 and 2 are lost with the rest of
the pipeline. After it rises, words at edges 1 and 2 are ignored and edge 3
can take the first word. A transfer whose address phase is sampled from
edge 2 after ``fabric_rst_n`` falls to edge 1 after it rises is answered
OKAY with no effect, and one sampled at edge 2 after the rise gets its
usual response. ``ahb_hreadyout`` is high from edge 2 after the fall until
a transfer after the reset needs a wait state.

Test mode
---------

``scan_en`` is the test enable of every clock gate, and in a netlist also
the scan enable of every scan flop. Functional operation holds it at 0.
While it is 1 in the RTL, every gated register is clocked at every edge of
its clock (specification, Scan and clock gating), which shows at the ports
as follows:

* At every ``lane_clk`` edge the tiles, ``tail_q``, the wrap, reduction and
  output registers load as at an advance, whether ``adc_valid`` was 1 or
  not, and ``fill`` counts. ``dec_data`` can change, and ``dec_valid`` does
  not rise for such an edge.
* At every ``fabric_clk`` edge ``CTRL``, ``INIT_ALPHA`` and every
  ``INIT_TAP[k]`` take ``ahb_hwdata``, and the snapshot registers take the
  lane's copies and set ``SNAP_VALID``.
* Taps, α and the error count change only at an advance, as in functional
  operation.

After ``scan_en`` has been 1, both resets are applied, each for at least
its minimum length, before the first word or transfer, since the register
file, ``fill`` and the pipelines then hold values that no sequence of words
and writes explains.
