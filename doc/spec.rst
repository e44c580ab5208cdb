.. ===========================================================================
.. spec.rst : ctcdec specification
.. ===========================================================================

====================
ctcdec specification
====================

1. Design
=========

ctcdec is a 32-channel CTC prefix beam-search word decoder in IHP SG13G2,
clocked at 104 MHz (9.615 ns). An acoustic-model processor streams frames of
29 posterior costs into the west pads. For each frame the chip extends the
channel's 16 best prefixes through a 1,024-word character trie, scores
completed words with a hashed bigram language model, and sends the words that
every surviving prefix agrees on out of the east pads as a result record. The
chip is one flat level, ``ctcdec``, in a 64-pad ring with seal ring and fill.
The top module ``ctcdec`` holds the pad cells and the core ``ctcdec_core``.

A frame passes through the chip as follows. The receiver writes it into a
slot of the two-port frame buffer on ``rx_clk``. The scheduler takes frames
in arrival order on ``clk``, loads the channel's beam from the beam store and
runs one epoch of 7 cycles for each live prefix, skipping empty slots. In
every cycle of an epoch four scoring lanes take four consecutive slots of the
prefix's child list from the four trie banks. The candidates pass the
language-model unit and enter the top-16 sorter. Write-back merges
duplicates, allocates and releases word-history entries and stores the new
beam. The output formatter sends the frame's result record.

A frame costs at most 128 core cycles. The lane work of a full beam is 16
epochs of 7 cycles, 112 cycles. A frame is taken in the cycle in which its
first prefix is prepared, and its first fetch follows 7 cycles later, or 4
when that prefix needs no language-model lookup and the previous list has
been copied out. The next frame's posteriors and beam are loaded during the
last epochs. The list settles as soon as no fetch or candidate is in flight,
at most 10 cycles after the last fetch, and a frame of another channel is
taken then, so frames of different channels start at most 128 cycles apart.

A frame of the channel just decoded takes its working beam from write-back,
which hands it over once the list is copied and its duplicates, forced drops
and floor are final. History pushes, compaction and the beam-store pass run
beside the next frame, whose preparation reads words not yet pushed from
write-back's pending list. Each result record leaves 15 cycles after its own
frame's last fetch, or when write-back has decided the releases if that is
later. A start-of-utterance frame of the channel waits while write-back's
release is in flight. The list, the copy and the hand-over follow the last
fetch by at least 13 cycles, so after a predecessor with a full beam a frame
of the channel just decoded is taken at least 128 cycles after it, and 131
when the predecessor's first prefix needed a language-model lookup. Merges, a
copy restart near the last fetch and a forced release add to that, up to 142
cycles in the bench, over the limit (design review, section 4).

Pins, formats, registers, ring commands and the TAP are given in the
interface reference.

2. Clocks
=========

The five clocks are listed below with their periods in each mode. Every clock
has 3% of its period as setup uncertainty and 50 ps as hold uncertainty.

============ ================================ ===================== ========
SDC clock    Source                           func, capture, bist   shift
============ ================================ ===================== ========
``clk``      pad ``clk``                      9.615 ns              40 ns
``rx_clk``   pad ``rx_clk``                   10 ns                 40 ns
``ring_clk`` pad ``ring_clk``                 50 ns                 40 ns
``tck``      pad ``tck``                      50 ns                 50 ns
``tx_clk``   generated on port ``tx_clk``     19.23 ns              80 ns
============ ================================ ===================== ========

``clk``, ``rx_clk``, ``ring_clk`` and ``tck`` are asynchronous to each other.
``tx_clk`` is ``clk`` divided by 2 by a flop in the ``clk`` domain.

Clock crossings are few. Frames cross from ``rx_clk`` to ``clk`` through the
frame buffer, with Gray-coded slot pointers synchronized in both directions
and a header pointer that publishes each frame's header word as soon as it is
written. Ring commands cross from ``ring_clk`` to ``clk`` as held data
qualified by a synchronized toggle, and replies return the same way. Test
mode is static while the chip is in a mode and is listed as a static
crossing.

3. Modes
========

The chip has four modes, selected by the TAP's update registers and by
``rx_valid``.

=========== =========================================== ==============================
Mode        Case analysis                               Use
=========== =========================================== ==============================
``func``    test mode 0, BIST mode 0                    decoding
``shift``   test mode 1, scan enable (``rx_valid``) 1   scan load and unload at 25 MHz
``capture`` test mode 1, scan enable 0                  capture at the functional rates
``bist``    BIST mode 1, test mode 0                    memory BIST at speed
=========== =========================================== ==============================

Test mode and BIST mode are held in TAP update registers that lie outside
the scan chains and are reset by ``trst_n``. Scan enable is ``rx_valid``
gated by test mode. BIST mode starts engines in two running domains, so it is
synchronized separately into ``clk`` and ``rx_clk``. The engines and the
holds on the functional logic are driven from those copies, and a macro is
switched to its BIST port only after its functional accesses have stopped.

Setting BIST mode closes every channel, discards the buffered frames and
holds ``rx_ready`` low. Clearing it returns the chip to decoding with the
trie and language-model tables destroyed, so they must be written again
before the next frame.

4. Resets
=========

``rst_n`` asserts asynchronously and is released through one reset
synchronizer in each of the ``clk``, ``rx_clk`` and ``ring_clk`` domains. The
domains therefore leave reset in any order. No port accepts a transfer while
the logic behind it is in reset. The table below gives what resetting each
domain alone does.

=============== ============================ ===================================================
Domain          Reset alone by               Effect
=============== ============================ ===================================================
``clk``         ``CORE_RESET`` ring command  decoder, channel state and output formatter held
                                             for 64 cycles, every channel closed, frames
                                             complete when it begins discarded, a record
                                             being sent cut short
``rx_clk``      none, only ``rst_n``         bytes ignored and not counted while in reset,
                                             ``rx_ready`` low until both sides of the frame
                                             buffer are out of reset
``ring_clk``    none, only ``rst_n``         ring register cleared, the first reply after
                                             ``rst_n`` is all zero
``tck``         ``trst_n``                   TAP in Test-Logic-Reset, test mode and BIST mode
                                             cleared, nothing else
=============== ============================ ===================================================

``CORE_RESET`` spares the ring, the registers, the receiver and the
synchronizers and handshake flops of every crossing, which only ``rst_n``
resets. While it is held, the read side steps its frame pointer one frame a
cycle up to the synchronized write pointer, so buffered frames are dropped
and counted in ``RESET_DROPS`` and the Gray code changes one bit at a time.
A frame whose bytes are still arriving is not passed and is decoded after
the reset, which drops it unless it carries the start-of-utterance bit.

Clearing BIST mode through ``trst_n`` while BIST runs stops it. The chip
then behaves as after BIST.

5. Memories
===========

Every macro is the kit's SRAM behind a wrapper. Every macro's read data is
registered by flops at its pin edge, because clock-to-output is 7.3 ns at the
slow corner. A read issued in cycle t is therefore in a flop at the end of
cycle t+1. The ten macros are listed below.

=============== ==================================== ===== ================ ===============
Memory          Macro                                Count Words x bits     Clock
=============== ==================================== ===== ================ ===============
Frame buffer    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  1     32 slots x 8     A rx_clk, B clk
Beam store      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  1     32 ch x 16       clk
Trie banks      ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` 4     4,096 slots      clk
Bigram ways     ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` 2     1,024 rows each  clk
Unigram table   ``RM_IHPSG13_1P_1024x16_c2_bm_bist`` 1     1,024 words      clk
Word history    ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` 1     32 ch x 32       clk
=============== ==================================== ===== ================ ===============

The trie slots are word-interleaved over the four banks, so slot s lies in
bank s mod 4 at row s / 4 and four consecutive slots lie in four banks.

5.1 Frame buffer slot
---------------------

A slot holds one frame in 8 words. Word 0 holds the header in bits [7:0] and
posteriors 0 to 2 in bits [15:8], [23:16] and [31:24]. Word w (1 to 7) holds
posteriors 4w-1 to 4w+2 in the same byte order, so word 7 holds posteriors 27
and 28 in bits [7:0] and [15:8]. Bit 16 of word 7 is the abort mark.

5.2 Beam record
---------------

The beam store holds, at row 16 x channel + slot, the record below. An empty
slot has count 3. Its other bits are undefined, and the reference model
writes them as zero.

======== ========= ============================================================
Bits     Field     Meaning
======== ========= ============================================================
[11:0]   pb        cost of the paths that end in blank
[23:12]  pnb       cost of the paths that end in a symbol
[35:24]  start     child-list start of the prefix's trie node
[41:36]  look      lookahead cost of the node (0 at the root)
[46:42]  sym       last symbol (0 for the empty prefix)
[50:47]  parent    slot, in the previous frame's beam, of the prefix it came from
[51]     stay      the record is the stay candidate of its parent
[53:52]  count     unreleased history entries, 0 to 2, or 3 for an empty slot
[58:54]  entry0    older unreleased entry
[63:59]  entry1    newer unreleased entry
======== ========= ============================================================

5.3 History entry
-----------------

The history store holds, at row 32 x channel + entry, the word number in
bits [9:0] and the word's back-off cost in bits [17:10]. The back-off is
copied from the unigram table when the word is pushed. Bits [31:18] are
zero.

6. Decoding
===========

This section defines the result of decoding exactly. The reference model
(``model/ctcdec_model.py``) implements it, and the RTL must give the same
records. Register values are taken at the start of each frame.

6.1 Arithmetic
--------------

Costs are unsigned. A score is 12 bits, and 4095 stands for an impossible
path (INF). ``add(a, b)`` is ``min(a + b, 4095)``. ``lse(a, b)`` combines two
paths. It returns the other operand when one is INF, and otherwise
``max(0, min(a, b) - corr(|a - b|))`` with the correction below, which is
``floor(8 ln(1 + exp(-d/8)) + 0.5)``, and 0 for d of 22 and more.

== == == == == == == == == == == == == == == == == == == == == ==
0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16 17 18 19 20 21
== == == == == == == == == == == == == == == == == == == == == ==
6  5  5  4  4  3  3  3  3  2  2  2  2  1  1  1  1  1  1  1  1  1
== == == == == == == == == == == == == == == == == == == == == ==

A prefix's total is ``lse(pb, pnb)``. Its key is ``min(total + look, 8191)``,
13 bits, or 8191 when the total is INF.

6.2 Language-model term
-----------------------

A word w completed after context word x costs ``term(x, w)``. The bigram row is
``h = x ^ {w[4:0], w[9:5]}``. Way 0 is looked up first. If row h of a way is
valid with context x and word w, its cost c is taken. Otherwise ``c =
unigram(w).cost + backoff(x)``, and without a context word ``c =
unigram(w).cost``, with no bigram lookup. Then ``term = ((c x LM_SCALE) >> 3)
+ WORD_PENALTY``.

The context of a prefix is the word of its newer unreleased entry, else the
channel's last released word, else none. ``backoff(x)`` is the back-off
stored with that entry, or the one kept with the last released word. The
channel keeps its last released word and that word's back-off in flops,
cleared at the start of an utterance.

6.3 Start of a frame
--------------------

A frame with ``sou`` opens its channel and replaces its beam with the empty
prefix in slot 0 (pb 0, pnb INF, start ``ROOT_START``, look 0, sym 0, parent 0,
stay 1, no entries) and 15 empty slots. The last released word is cleared.

The merge table is built from the parent links. An old prefix Q with stay 0
equals P + Q.sym, where P is the old prefix with stay 1 and the same parent,
if there is one. P is Q's merge parent.

6.4 Candidates
--------------

The old beam's slots are taken in order 0 to 15, one epoch each. Empty slots
make no candidates. The candidates of prefix P, in order, are:

1. the stay candidate,
2. each child of P's node in slot order, from the child-list start up to and
   including the first child marked last, 27 at most.

With b = post[0] and p(c) = post[c], the candidates are formed as follows.

- Stay: pb' = add(P.total, b). pnb' = add(P.pnb, p(P.sym)) if P.sym is not 0,
  else INF. If P has a merge parent M, pnb' = lse(pnb', add(base, p(P.sym)))
  with base = M.pb if P.sym equals M.sym and M.total otherwise. For
  P.sym = 28 the second operand also includes ``term(ctx(M), w)``, where w is
  the word of P's newer entry, and leaves out p(28) in a frame with ``eou``
  (6.7). The record keeps P's fields, with parent = P's
  slot and stay = 1.
- Letter child c (1 to 27): suppressed if an old prefix has P as merge parent
  and c as sym. Otherwise pb' = INF, pnb' = add(base, p(c)) with base = P.pb
  if c equals P.sym and P.total otherwise. start and look come from the
  child, sym = c, parent = P's slot, stay = 0, entries as P's.
- Word-end child with word w: suppressed as a letter child is, for sym 28.
  Otherwise pb' = INF, pnb' = add(add(P.total, p(28)), term(ctx(P), w)).
  start = ``ROOT_START``, look = 0, sym = 28, parent = P's slot, stay = 0,
  entries as P's, and w is a new word to push.

A candidate is ranked when its key is below 8191 and not above
``PRUNE_THRESHOLD``.

6.5 Ranking
-----------

The ranked list holds at most 16 candidates in key order. Candidates enter in
the order of 6.4. A candidate goes ahead of an entry only when its key is
strictly smaller, so among equal keys the earlier stays ahead. A candidate
that would come 17th is dropped, and an insertion drops the 16th entry.

6.6 End of the frame
--------------------

For a frame without ``eou``, the list is then processed in rank order. The
survivors are the ranked candidates.

1. Text merge. For each pair i < j whose start, sym and list of words (the
   unreleased entries' words followed by the new word) are equal, j is
   removed and i takes pb = lse(pb_i, pb_j) and pnb = lse(pnb_i, pnb_j). A
   survivor absorbs its duplicates in rank order.
2. Forced release. If any survivor has two entries and a new word, and the
   first survivor has an entry, the word of the first survivor's older entry
   is released with the forced flag. Survivors whose older entry holds that
   word shift their entries, and the others are removed. If the first
   survivor has no entry, only the survivors with two entries and a new word
   are removed. Either case counts once in ``FORCED``.
3. Push. In rank order, each new word gets the lowest free entry of the
   channel. An entry is free unless a survivor names it, including the
   entries given out earlier in this step. The word and its back-off are
   written to the history store.
4. Release. While there are survivors, every survivor has an entry and all
   older entries hold the same word, that word is released and every
   survivor shifts its entries.
5. Renormalize. The smallest pb or pnb over the survivors is subtracted from
   every pb and pnb that is not INF.
6. The survivors are written to the beam in rank order, and the other
   slots are marked empty. A slot freed by step 1 or step 2 may stay empty
   between survivors. Empty slots make no candidates and run no epoch, so
   the records are the same as with the survivors packed into slots 0
   upwards, which is how the reference model writes them.

Every release sets the channel's last released word. The record carries the
released words in release order, so a forced word comes first. At most three
words are released in a frame, because a survivor holds at most two entries
after step 2.

Live entries never exceed 32 for a channel, so allocation always succeeds.
When no candidate is ranked, the beam becomes empty. The channel stays open,
and its records carry no words until the next ``sou``.

6.7 End of utterance
--------------------

For a frame with ``eou``, candidates are formed as in 6.4 except that p(28)
is not added to a word end, either in a word-end child or in the merge
operand of a stay candidate with sym 28, and only candidates at the root (start
equal to ``ROOT_START``) are ranked. The record carries the first ranked
candidate's words, older entry first and new word last, none of them marked
forced, and no words when nothing is ranked. The channel is then closed.
Write-back does not run, so ``FORCED`` and the history are unchanged.

A word is completed one frame after its last letter at the earliest, so a
one-frame utterance gives a record with ``eou`` set and no words.

6.8 Tables
----------

Decoding is defined only for tables that follow the interface reference,
section 4.4: every child list ends with a slot marked last within 27 slots,
symbols are 1 to 28, and no list crosses slot 4095. The lookahead cost is a
property of the tables, and the decoder only adds it to the key. The
supplied tables use half the smallest unigram cost of any word below the
node, at most 63.

7. Units
========

The units are listed in data-flow order.

========================= ========== ===============================================================
Unit                      Domain     Function
========================= ========== ===============================================================
``rx_receiver``           rx_clk     pads to words, frame buffer port A, slot and header pointers
``frame_sched``           clk        frames in order, posterior load, beam prefetch, epochs
``working_beam``          clk        two banks of 16 prefix records, merge table
``trie_xbar``             clk        bank outputs to lanes, rotated by the child-list start
``score_lane``            clk        candidate scores, one lane each
``lm_unit``               clk        bigram lookup in two ways, unigram back-off
``topk_sorter``           clk        pre-sort of four candidates, insertion into the top 16
``beam_writeback``        clk        text merge, releases, pushes, renormalization, records
``history_unit``          clk        entry allocation, word reads and writes
``tx_formatter``          clk        record FIFO, ``tx_clk`` divider, output registers
``cfg_ring``              ring, clk  ring shift register, commands, registers
``tap_ctrl``, ``bsr``     tck        TAP controller, data registers, boundary scan
``mbist_ctrl``            clk, rx    microcoded March engines, comparators, diagnosis
========================= ========== ===============================================================

The ``clk``-domain units from ``frame_sched`` to ``history_unit`` form the
``decoder`` unit, with the table port. Its one parameter is ``LANES`` (4). Its
ports other than clock, resets, registers, counters and macro ports are these.

============================================== =============================================
Ports                                          Use
============================================== =============================================
``wr_gray``, ``hdr_gray`` in                   6-bit Gray counts of completed and published
                                               slots, on ``rx_clk``, synchronized inside
``rd_gray`` out                                6-bit Gray count of released slots, on ``clk``
``tbl_req``, ``tbl_we``, ``tbl_sel``,          table access: ``tbl_sel`` 0 trie, 1 bigram,
``tbl_addr``, ``tbl_wdata`` in                 2 unigram, 3 clear (with ``tbl_we`` 1)
``tbl_taken``, ``tbl_reject`` out              one of them answers a one-cycle ``tbl_req`` in
                                               the next cycle
``tbl_ack``, ``tbl_rdata`` out                 one cycle when a taken access ends, with its
                                               read data; for a clear, when the clear ends
``rec_valid``, ``rec_first``, ``rec_byte`` out record bytes, held while ``rec_ready`` is low;
``rec_ready`` in                               a byte moves when both are high
============================================== =============================================

A core reset or BIST answers an access in progress with ``tbl_reject`` and
withdraws a record whose header byte has not moved.

Every candidate, word end or not, reaches the sorter at most 10 cycles after
its trie fetch, through bank read, output register, crossbar register,
language-model read, score, pre-sort and insertion. The sorter loop holds
only each entry's 13-bit key and a 5-bit handle into a payload store, so a
compare drives about 300 flops.

8. Memory BIST
==============

The memory BIST has its own document, ctcdec memory BIST, which gives the
instruction set, the built-in program, the port-A engine, the diagnosis
register layout and the cycle count.

9. Floorplan and power
======================

The core is square at 53% starting utilization, counting the synthesized
cells and the ten macros. The plan's estimate of 32,000 cells (0.78 mm2)
gave a core of about 1,990 um and a die of about 2,700 um. The first full
synthesis holds about 94,300 logic cells and 14,500 flops, about three times
the estimate, and the planned size is corrected to it: 94,300 cells at four
lanes, with a ceiling of 1.5 times that (141,450 cells). The die is 3,012.5 um
square (9,075,156 um2), the outline fixed at RTL freeze. The figures below
come from that synthesis and the floorplan built from it (run record "Die
and core from the first full synthesis").

===================================== ===========================
Item                                  Value
===================================== ===========================
macro area, ten macros                1.307 mm2
cell area at the start of the flow    1.525 mm2
core area at 53%                      5.30 mm2
core side                             2,302 um
ring per side                         355.2 um
die side                              3,012.5 um
pads                                  64, 16 a side, 140 um pitch
===================================== ===========================

The RTL is frozen at commit c0ea4b9 with this outline: a die of 3,012.5 um by
3,012.5 um and a core of 2,302.08 um by 2,302.02 um, from (355.20, 355.32)
to (2,657.28, 2,657.34) um. The layout review of the first routed pass
called for no RTL change. From now on an RTL change needs a reason from a
report, a review or a failing test, and is entered in the review tables.
Since the freeze the write-back unit reads the slots' count fields through
copies of its bank select, one for each group of four slots, because the
sign-off timing reports of runs 26 and 29 found its fanout tree on the
worst setup paths (layout review, finding L25).

The pads are allocated as follows. The core supply pads are spread over all
four edges.

======= ======= ===== ===== ======= =======
Side    Signals VDD   VSS   IOVDD   IOVSS
======= ======= ===== ===== ======= =======
North   11      1     1     2       1
West    12      1     1     1       1
East    11      1     1     1       2
South   0       2     2     6       6
======= ======= ===== ===== ======= =======

The first floorplan is sketched below, with north up.

::

                North pads: TAP, ring, clk, rst_n
    +--------------------------------------------------------------+
    | TAP, ring  [ beam store, R0 ]  [ history, R0 ]  tx formatter  |
    |  |                                                        |   |
    |  | [frame ]  working beam, scheduler, sorter,  [bigram 0]  |   |
    |rx| [buffer]  write-back, release, LM unit,     [bigram 1]  |tx |
    |  | [pins E]  BIST                              [unigram ]  |   |
    |  |           lanes 0 to 3, crossbar            [pins W  ]  |   |
    | [trie 0, MX][trie 1, MX][trie 2, MX][trie 3, MX]              |
    +--------------------------------------------------------------+
                South pads: supplies

Every macro's pins lie on one edge and face the logic. The four trie banks
stand along the south edge with the lanes above them. The beam store and the
history store stand along the north edge. The frame buffer and the three
language-model macros are turned so that their pins face the core, and stand
about 100 um in from the west and east edges. The strips between them and
the pads hold the ``rx`` and ``tx`` port registers beside their pads. Channels
between macros are at least 40 um wide and carry soft blockages.

The grid uses TopMetal1 and TopMetal2, with a core ring joined to the five
VDD and five VSS core pads, Metal1 rails and Metal5 straps over the upright
macros. The supply pins of the turned macros run east to west on Metal4,
parallel to Metal5, so they are reached by TopMetal1 straps with stacked
vias. Signals route on Metal1 to Metal5.

10. Budgets
===========

The SRAM figures rest on the kit's Liberty views. The cell and flop counts
come from the first full synthesis.

The tightest register path is the SRAM read. Its budget at the slow corner
is as follows.

===================================== ========
Item                                  ns
===================================== ========
period                                9.615
setup uncertainty                     0.289
SRAM clock to output with 5% derate   7.70
wire and scan-flop setup              0.50
margin before useful skew             1.13
===================================== ========

The SRAM clocks arrive up to 0.5 ns before the register tree, which adds to
the margin and helps hold at the SRAM inputs.

The frame latency with the decoder idle is limited to the frame cost plus 48
core cycles, measured from the last byte at the west pads to the last byte of
the record at the east pads, with the longest record of three words. The beam
loads while the posterior bytes are still arriving, because the header is
published as soon as it is written. The budget is as follows.

========================================================= ========
Step                                                      Cycles
========================================================= ========
last word written, pointer synchronized into ``clk``      5
last posterior word read and registered                   3
record slot after the frame's own last fetch               15
record of 7 bytes at half rate, with phase alignment      16
total over the frame cost                                 39
========================================================= ========

The record slot holds when the list needs no copy restart, merge or forced
release, and when the channel's beam is still in a working bank. The
longest idle latency follows from the longest path through each step,
given in the next table. Times are in ``clk`` cycles from the ``rx_clk``
edge that samples a frame's last byte to the ``tx_clk`` edge that launches
its record's last byte.

=========================================== ====== ===========================================
Step                                        Cycles Longest case
=========================================== ====== ===========================================
last byte to the take, beam loaded          40.04  header pointer 24 ``rx_clk`` cycles before
                                                   the last byte (-24.96), first beam read 7
                                                   cycles after the first ``clk`` edge, then
                                                   16 beam reads and 32 history reads, 57
                                                   cycles in all
take to the last fetch                      118    16 epochs after a preparation of 6 cycles
                                                   with a language-model lookup
last fetch to the copy's last restart       11     last insertion 10 cycles after the last
                                                   fetch, seen by the copy a cycle later
copy from place 0                           20     16 places, 3 stages, 1 cycle for a
                                                   duplicate in the last place
merge pass                                  9      8 duplicates, one a cycle, and the exit
forced release and floor                    3      one cycle and two
releases                                    6      two releases, the decision, and the
                                                   3-cycle read of the last word's back-off
record load                                 1      first cycle of the record state
seven bytes to the last launch              21     7 bytes into the FIFO, the header at the
                                                   second rising ``tx_clk`` edge, 6 bytes at
                                                   every other ``clk`` cycle
total                                       229.04
=========================================== ====== ===========================================

With the beam in a working bank the take follows the last byte by at most
11.08 cycles: the pointer moves 2 ``rx_clk`` cycles after it (2.08), the
first ``clk`` edge comes within a cycle, and the synchronizer, the read of
word 7 and the check take 8 more. A restart sends the copy back at most to
place 0, and only the last one counts, because each one starts the copy
again. A text has at most two sources among the candidates, the stay of
the prefix that holds it and the one extension that makes it (6.4), so a
frame has at most 8 duplicates and each survivor absorbs at most one. The
merges then never wait for a target being written.

The longest idle latency is therefore 229.0 cycles, 113.7 over the mean
frame cost of 115.3, and misses the limit of 48 (design review, section
4). The bench's latency run comes closest with frame 319 at 178.0 cycles.
It is a forced release of two words whose best candidate comes from the
last of 16 live slots, taken after its beam and the words of its 8 history
entries were loaded again. That candidate's late insertion sends the copy
back to place 0 7 cycles after the last fetch.

Memory BIST takes 20,505 cycles against the limit of 30,000. The plan
estimated about 32,000 cells with about 7,500 flops. The first full
synthesis gives about 94,300 logic cells and 14,500 flops. The working beam
holds three banks of 16 records (4,416 flops), the sorter's list and payload
about 2,100 flops, and the macro read registers 368. The counts of each unit
are in the run record "Size at the first synthesis". ``LANES`` stays 4,
because two lanes take about 240 cycles a frame. Static IR drop is budgeted at 1.6% of the supply at the
heavier of full-rate decoding and BIST of all macros, which is 2% at 1.25
times that load.
