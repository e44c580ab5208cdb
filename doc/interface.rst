.. ===========================================================================
.. interface.rst : ctcdec ports, formats, registers and commands
.. ===========================================================================

==========================
ctcdec interface reference
==========================

ctcdec takes frames of CTC posteriors on the west pads and returns result
records on the east pads. It is configured over a daisy-chained register ring
on the north pads, and tested through an IEEE 1149.1 TAP. This document gives
what is seen at the pins, the ring and the TAP. The decoding rules that turn
frames into words are in the specification, section 6.

1. Pins
=======

All signal pins are listed below. Inputs use ``sg13g2_IOPadIn``. The ``tx_*``
and ``rx_ready`` outputs use ``sg13g2_IOPadOut30mA``, ``ring_dout`` uses
``sg13g2_IOPadOut4mA`` and ``tdo`` uses ``sg13g2_IOPadTriOut30mA``. The
30 mA pad on ``tdo`` drives its 5 pF board load within the half TCK period
that follows the falling edge which launches it.

===== ================ === ======== ==================================================
Side  Pin              Dir Clock    Function
===== ================ === ======== ==================================================
West  ``rx_clk``       in  --       100 MHz source clock, asynchronous to ``clk``
West  ``rx_valid``     in  rx_clk   byte valid, and scan enable while test mode is set
West  ``rx_first``     in  rx_clk   marks the header byte of a frame
West  ``rx_data[7:0]`` in  rx_clk   frame bytes, and scan-in of chains 0 to 7
West  ``rx_ready``     out rx_clk   a header may be presented
East  ``tx_clk``       out --       ``clk`` divided by 2
East  ``tx_valid``     out tx_clk   byte valid
East  ``tx_first``     out tx_clk   marks the header byte of a result record
East  ``tx_data[7:0]`` out tx_clk   result record bytes, and scan-out of chains 0 to 7
North ``clk``          in  --       104 MHz core clock
North ``rst_n``        in  --       chip reset, active low, asynchronous assertion
North ``ring_clk``     in  --       20 MHz configuration ring clock
North ``ring_din``     in  ring_clk ring serial input
North ``ring_load``    in  ring_clk ring command strobe
North ``ring_dout``    out ring_clk ring serial output
North ``tck``          in  --       TAP clock, 20 MHz
North ``tms``          in  tck      TAP mode select
North ``tdi``          in  tck      TAP data input
North ``trst_n``       in  --       TAP reset, active low
North ``tdo``          out tck      TAP data output, driven only in Shift-IR and Shift-DR
===== ================ === ======== ==================================================

2. Frame input
==============

2.1 Byte timing
---------------

Bytes are sampled on the rising edge of ``rx_clk`` while ``rx_valid`` is high.
The source launches them 4.5 ns after the previous rising edge.

2.2 Frame format
----------------

A frame is 30 bytes on 30 consecutive ``rx_clk`` cycles: a header byte with
``rx_first`` high, then 29 posterior bytes with ``rx_first`` low. The header
byte is laid out as follows.

====== ========= ==================================================
Bits   Field     Meaning
====== ========= ==================================================
[4:0]  channel   channel number, 0 to 31
[5]    sou       start of utterance
[6]    eou       end of utterance
[7]    --        reserved, ignored
====== ========= ==================================================

Posterior byte k (k = 0 to 28) is the cost of symbol k, that is the negative
log probability in units of 1/8 nat, so 0 is the most likely value. The
symbols are numbered as below.

======= ==============
Symbol  Meaning
======= ==============
0       blank
1 - 26  ``a`` to ``z``
27      apostrophe
28      space
======= ==============

2.3 Flow control
----------------

``rx_ready`` governs the header byte only. A header is accepted when
``rx_ready`` is high in the cycle in which the header is sampled. The 29
bytes that follow an accepted header are always accepted, unless the
``rx_clk`` side enters reset or BIST starts. ``rx_ready`` goes low only in
the cycle after a header has been accepted, or when either side of the frame
buffer is in reset, or while BIST mode is set. A source can therefore decide
on each header alone and needs no faster response.

The frame buffer holds 32 frames. A slot counts as taken from its header
onwards. ``rx_ready`` is high while at least one slot is free and the
``clk`` side is not in reset.

2.4 Dropped input
-----------------

The following input is dropped and counted in ``RX_DROPS`` (register 0x11).
A dropped frame produces no result record.

==================================================== =========================================
Case                                                 Outcome
==================================================== =========================================
header sampled while ``rx_ready`` is low             the header and its 29 bytes are dropped,
                                                     counted once
``rx_valid`` low before the 30th byte of a frame     the frame is aborted, counted once
a header before the 30th byte of a frame             the first frame is aborted and counted,
                                                     and the new header starts a frame if
                                                     ``rx_ready`` is high
a byte with ``rx_first`` low outside a frame         the byte is dropped, counted once
BIST mode set while a frame arrives                  the frame is aborted, counted once, and
                                                     its remaining bytes are dropped. A slot
                                                     that it kept counts in ``RESET_DROPS``
==================================================== =========================================

A frame that was already being dropped is not counted again when it is cut
short. Two drops in one cycle (an abort and a refused header) count two.

The header of a frame is published to the decoder when the slot's first word
(the header and posteriors 0 to 2) is written, that is once the fourth byte
of the frame has been received. A frame aborted before its fourth byte leaves
no trace, and its slot is used again. A frame aborted later keeps its slot.
The slot is completed with the abort mark, the frame pointer advances past
it, and the decoder discards it and any beam that it had loaded for it. Such
a slot is counted in ``ABORTED`` (register 0x15) as well as in ``RX_DROPS``.

A frame for a closed channel whose header lacks ``sou`` is dropped and
counted in ``CLOSED_DROPS`` (register 0x12). An aborted slot of such a
channel is counted in ``ABORTED`` and ``RX_DROPS`` only, and never in
``CLOSED_DROPS``. Every channel is closed after a reset of the ``clk``
domain, after BIST and after its end-of-utterance frame.

3. Result output
================

3.1 Byte timing
---------------

``tx_clk`` is ``clk`` divided by 2. Each byte, with ``tx_valid`` and
``tx_first``, is launched with a rising edge of ``tx_clk`` and is captured by
the receiver on the next rising edge of ``tx_clk``. The receiver's setup
requirement is 8.7 ns, its hold requirement 0 ns, and its load 10 pF.

3.2 Result record
-----------------

Every frame that is decoded produces exactly one result record, in the order
in which the frames were accepted, across all channels. Frames dropped under
2.4, frames for closed channels and frames discarded by a reset or BIST
produce none. A record is a header byte followed by two bytes for each
released word, at most three words. Its layout is as follows.

======= ====== ============ ================================================
Byte    Bits   Field        Meaning
======= ====== ============ ================================================
0       [4:0]  channel      channel of the frame
0       [5]    eou          the frame was an end-of-utterance frame
0       [7:6]  count        number of words that follow, 0 to 3
2n+1    [7]    forced       word n was released by a forced release
2n+1    [6:2]  --           zero
2n+1    [1:0]  word[9:8]    word number, upper bits
2n+2    [7:0]  word[7:0]    word number, lower bits
======= ====== ============ ================================================

Words appear in the order in which they were spoken. For a frame without
``eou`` they are the words released by that frame, a forced word first. For
an end-of-utterance frame they are the best hypothesis's unreleased words.

Bytes of one record are sent on consecutive ``tx_clk`` cycles, with
``tx_first`` high on the header byte only. A record may follow the previous
one at once or after cycles with ``tx_valid`` low. ``tx_valid`` is low while
no record is sent.

4. Configuration ring
=====================

4.1 Shifting and commands
-------------------------

The ring is a 48-bit shift register clocked by the rising edge of
``ring_clk``. While ``ring_load`` is low, each edge shifts ``ring_din`` into
bit 0 and ``ring_dout`` presents bit 47, so the host sends and receives the
most significant bit first and devices can be chained. On an edge with
``ring_load`` high the register is not shifted. Its content is taken as a
command, and it is loaded with the reply to the previous command. The reply
to command n is therefore shifted out while command n+2 is shifted in.

At least 400 ns (8 cycles at 20 MHz) must separate two ``ring_load`` edges.
The reply to every command is then complete when the next command is
loaded. ``CLEAR_TABLES`` is answered once the clear has started and runs
for about 1,100 ``clk`` cycles after that, and a command loaded meanwhile
receives its own reply: status 2 for a table access or a clear, and the
usual reply for any other command, which is executed. A command loaded
before the previous one has been taken into the ``clk`` domain, which only
a shorter spacing allows, is ignored.

4.2 Command and reply words
---------------------------

The command and reply words share the ring register as follows.

========= ============== ==================================================
Bits      Command        Reply
========= ============== ==================================================
[47:44]   op             status
[43:32]   addr           addr of the command that is answered
[31:0]    data           read data, or zero
========= ============== ==================================================

The operations are listed below. An unlisted op code is answered with status
3 and has no effect.

==== =============== ================================================================
op   Name            Action
==== =============== ================================================================
0    NOP             none
1    WRITE_REG       register ``addr[7:0]`` takes ``data``
2    READ_REG        reply data is register ``addr[7:0]``
3    WRITE_TRIE      trie slot ``addr[11:0]`` takes ``data``
4    READ_TRIE       reply data is trie slot ``addr[11:0]``
5    WRITE_BIGRAM    bigram way ``addr[10]``, row ``addr[9:0]`` takes ``data``
6    READ_BIGRAM     reply data is bigram way ``addr[10]``, row ``addr[9:0]``
7    WRITE_UNIGRAM   unigram row ``addr[9:0]`` takes ``data[15:0]``
8    READ_UNIGRAM    reply data is unigram row ``addr[9:0]`` in bits [15:0], bits [31:16] zero
9    CORE_RESET      resets the decoder in the ``clk`` domain (section 5.2)
10   CLEAR_TABLES    writes zero to every row of the trie banks, bigram ways and unigram table
==== =============== ================================================================

The reply status is one of the following.

====== ==========================================================================
Status Meaning
====== ==========================================================================
0      no command was loaded before: the first reply after ``rst_n`` is all zero
1      done, or for ``CLEAR_TABLES`` started (``STATUS.idle`` is low until the clear ends)
2      rejected: a table access or clear while ``CONTROL.hold`` is low, while the
       decoder is busy or in reset, while BIST runs, or while a clear is running
3      unknown op
====== ==========================================================================

4.3 Registers
-------------

Registers are reset by ``rst_n`` only. Counters are 16 bits and stop at
65535. ``RX_DROPS`` and ``RESET_DROPS`` are cleared by ``rst_n`` alone, the
other counters also by ``CORE_RESET``. A write to a read-only or unlisted
address has no effect, and a read of an unlisted address returns zero. Both
are answered with status 1. Bits outside a register's fields read as zero.
The registers are listed below.

====== ================= ==== ========= =====================================================
Addr   Name              R/W  Reset     Fields
====== ================= ==== ========= =====================================================
0x00   CONTROL           R/W  0x0       [0] hold: no buffered slot is taken while set
0x01   STATUS            R    --        [0] idle, [1] bist_active, [2] bist_done, [3] bist_fail
0x02   LM_SCALE          R/W  0x08      [4:0] language-model weight, in eighths
0x03   WORD_PENALTY      R/W  0x00      [7:0] cost added to every completed word
0x04   PRUNE_THRESHOLD   R/W  0x1FFF    [12:0] largest candidate key that is ranked
0x05   ROOT_START        R/W  0x000     [11:0] trie slot of the root's first child
0x10   FRAMES            R    0         frames decoded, one for each result record
0x11   RX_DROPS          R    0         input dropped by the receiver (section 2.4)
0x12   CLOSED_DROPS      R    0         frames for closed channels without ``sou``
0x13   RESET_DROPS       R    0         buffered frames discarded by a core reset or BIST
0x14   FORCED            R    0         frames with a forced release
0x15   ABORTED           R    0         aborted slots discarded by the decoder
====== ================= ==== ========= =====================================================

``idle`` is high when ``hold`` is set, no frame is being decoded, the output
FIFO is empty and no clear is running. Table accesses are made while
``idle`` is high. A register write takes effect at the start of the next
frame.

4.4 Table formats
-----------------

The trie holds 4,096 slots. Slot s lies in bank s mod 4 at row s / 4. A node's
children occupy consecutive slots, with the word-end child, if any, first. A
node has at most 27 children, the last of which is marked, and no child list
crosses slot 4095. The root's children start at ``ROOT_START``. A trie slot
is laid out as follows.

======== ================ ==================================================
Bits     Letter child     Word-end child (symbol 28)
======== ================ ==================================================
[4:0]    symbol, 1 to 27  28
[5]      last child       last child
[11:6]   lookahead cost   zero
[23:12]  child-list start word number in [21:12]
[31:24]  zero             zero
======== ================ ==================================================

A bigram way row is laid out as [31] valid, [30:21] context word, [20:11]
word, [10:8] zero, [7:0] cost. The row of a pair is given in the
specification, section 6.2. A pair that finds both ways of its row taken is
left out of the tables, and its words then score through the unigram
back-off. A unigram row is [7:0] cost and [15:8] back-off cost of the word as
a context.

The lookahead cost is chosen by the table compiler. The supplied tables use
half the smallest unigram cost of any word below the child, at most 63.
Decoding with tables that break these rules is undefined.

5. Resets, BIST and concurrent requests
=======================================

5.1 Resets
----------

The three resets and their effects at the ports are as follows.

================== ========================================================================
Reset              Effect
================== ========================================================================
``rst_n``          every flop but the TAP's, all channels closed, registers and counters
                   to their reset values, memory contents kept
``trst_n``         the TAP alone: Test-Logic-Reset, test mode and BIST mode cleared
``CORE_RESET``     the decoder in the ``clk`` domain for 64 cycles (section 5.2)
================== ========================================================================

``rst_n`` asserts asynchronously and is released through a synchronizer in
each of the ``clk``, ``rx_clk`` and ``ring_clk`` domains. The ``rx_clk`` and
``ring_clk`` domains have no reset of their own. The first access after a
reset ends is accepted: a header in the first ``rx_clk`` cycle in which
``rx_ready`` is high, and a ring command on the first ``ring_load`` edge.

5.2 Core reset
--------------

``CORE_RESET`` holds the decoder, the output formatter and the channel state
in reset for 64 ``clk`` cycles. The ring, the registers, the receiver and
the synchronizers of every crossing are not reset. While the core reset is
held, ``rx_ready`` is low, from about four ``clk`` cycles after the reset
begins, since the receiver samples it through a synchronizer. The decoder
steps its frame pointer one frame per cycle up to the synchronized write
pointer of the reset's first cycle. Each slot passed this way, including a
slot completed with the abort mark, is counted in ``RESET_DROPS``. BIST
passes every buffered slot in the same way for as long as BIST mode is set.
A frame whose bytes are still arriving when the core reset begins is not
passed, and is decoded after the reset if its channel is open, which it is
not unless the frame carries ``sou``. A frame being decoded is abandoned
without a record and without a count. Up to two frames already taken end
this way: the frame whose epochs run and the frame in write-back. A record
that was being sent is cut short. The ``CORE_RESET`` command itself is
answered with status 1.

5.3 Outcomes of concurrent requests
-----------------------------------

Where two requests meet on one resource, the outcome is as follows.

================================================== ======================================================
Case                                               Outcome
================================================== ======================================================
table write or read while ``hold`` is low          rejected, status 2, tables unchanged
table access with ``hold`` set, frame in progress  rejected, status 2 (the frame is finished first)
table access while the core reset is held          rejected, status 2
table access while BIST runs                       rejected, status 2
table access or clear while a clear runs           rejected, status 2
register command while the core reset is held      executed, status 1
register write while decoding                      takes effect at the start of the next frame
BIST mode set with frames in flight                the frames taken, at most two, are abandoned
                                                   without a record or a count, buffered frames
                                                   are discarded (``RESET_DROPS``),
                                                   a frame arriving is aborted (``RX_DROPS``), all
                                                   channels close, and a record whose first byte
                                                   has entered the output FIFO is sent whole
``CORE_RESET`` during a ring command               commands are executed in order, the reset among them
``CORE_RESET`` while BIST runs                     no effect on BIST
frame for a closed channel without ``sou``         dropped, ``CLOSED_DROPS``
``sou`` on an open channel                         the utterance restarts and unreleased words are lost
header while ``rx_ready`` is low                   dropped, ``RX_DROPS``
================================================== ======================================================

6. Test access port
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-
Reset loads IDCODE. The instructions are listed below, and unlisted codes
select BYPASS.

====== ============== =============== ==============================================
Code   Instruction    Register        Action
====== ============== =============== ==============================================
0x0    EXTEST         BSR (29)        output pins driven from the BSR
0x1    IDCODE         IDCODE (32)     0x1C7CD001
0x2    SAMPLE         BSR (29)        SAMPLE/PRELOAD
0x8    TEST_CTRL      TEST_CTRL (2)   [0] test mode, [1] BIST mode, set on Update-DR
0xA    BIST_PROG      BIST_PROG (144) 16 words of 9 bits, word 0 nearest TDO
0xB    BIST_DIAG      BIST_DIAG (252) diagnosis, captured on Capture-DR
0xF    BYPASS         BYPASS (1)
====== ============== =============== ==============================================

IDCODE carries version 1, part number 0xC7CD and manufacturer field 0x000,
which is not a JEDEC assignment.

Test mode and BIST mode are held in update registers that are reset by
``trst_n`` and lie outside the scan chains. Test mode selects scan. The scan
enable is then ``rx_valid``, chain i is loaded from ``rx_data[i]`` and is
unloaded on ``tx_data[i]``. BIST mode runs the memory BIST on all ten
memories at once. Clearing BIST mode returns the chip to decoding, and the
trie and language-model tables must then be written again.

The BIST program and diagnosis formats are given in the memory BIST
document.
