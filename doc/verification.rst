.. ===========================================================================
.. verification.rst : top-level testbench and test plan
.. ===========================================================================

========================
ctcdec verification plan
========================

1. Testbench
============

The top-level testbench ``ctcdec_tb`` (``tb/ctcdec_tb.sv``) drives the padded
top ``ctcdec`` through its pins only, as the acoustic-model processor, the
result receiver, the ring host and a TAP controller would. It is written from
the interface reference and the specification, and every expected value
comes from the reference model. It builds with Verilator (``--binary
--timing``) and runs under the sign-off tool, which starts it once for each
run with ``+test=NAME`` and appends ``+period_ns`` for ``clk``.

Each run reads a scenario, a list of steps prepared by
``tests/cases/scenarios/generate.py``, together with the result records that
the reference model expects. The generator feeds the model exactly the
stimulus that the testbench will apply, so the records, the ring replies and
the counters are all known before the simulation starts. The testbench
interprets the steps in order. Frames are queued to a separate west driver,
so ring commands, TAP scans and resets can be applied while frames are in
flight.

A run ends with ``BENCH PASS`` after every expected record has been received
and no further record has appeared for 400 ``clk`` cycles. Any mismatch ends
it at once with ``BENCH FAIL`` and the reason. A watchdog, set per run,
fails a run that stops making progress.

2. Clocks and reset
===================

The clocks are started at unrelated phases, so no two clocks share edges. The
periods are listed below.

============ ============== ======================================================
Clock        Period         Note
============ ============== ======================================================
``clk``      ``+period_ns`` 9.615 ns unless the tool gives another value
``rx_clk``   10 ns          every run, stopped once in run ``bist``, 40 ns
                            for two frames of run ``resets`` (section 4)
``ring_clk`` 8.2 ns         which keeps 402 ns between ``ring_load`` edges,
                            but 50 ns for the first 28 commands of run
                            ``ring``, 49 ns for the next 9, and 50 ns
                            while decoding settles (section 4)
``tck``      50 ns          every run
============ ============== ======================================================

``rst_n`` and ``trst_n`` are low from the start with all clocks running.
``trst_n`` is released after 300 ns, the TAP is walked to Run-Test/Idle, and
``rst_n`` is released 300 ns later. No output is judged before then, because
gate-level runs start from random state. A later ``rst_n`` step is released
2.3 ns after a rising ``clk`` edge, or at a given time after a rising
``rx_clk`` edge.

3. Drivers and monitors
=======================

The west driver launches each byte 4.5 ns after a rising ``rx_clk`` edge. It
presents a header only when it has seen ``rx_ready`` high after the previous
edge, and sends the 29 bytes that follow without a gap. It abandons the frame in progress when ``rst_n`` falls, as the source
would. The time of the edge that samples the 30th byte of each frame is kept
for the latency figure.
A ``rst_n`` step also empties the driver's queue, because the source is
reset with the chip. One kind of frame step ignores ``rx_ready`` and launches
its header after the third rising ``rx_clk`` edge that follows the next
Update-DR, so that it is sampled in the first cycle of a BIST hold
(section 8).

The east monitor samples the pins in the middle of every ``clk`` cycle and
takes the byte at each rising ``tx_clk`` edge, which is what the receiver
captures. A record is compared byte for byte, in order, with the expected
record. The times of the rising ``tx_clk`` edges that launched its header and
its last byte are kept for the figures.

The ring driver shifts each command in on the 48 ``ring_clk`` edges ahead of
its ``ring_load`` edge and takes the reply from the 48 edges that follow the
load. The reply to command n is compared with the model's reply when
command n+2 is loaded, so every run ends with two NOP commands.

The checks that apply in every run are listed below.

============================================ ==================================================
Check                                        Failure message
============================================ ==================================================
record bytes equal to the model's, in order  ``record N byte K``
record length from its count field           ``record N: L bytes``
no record beyond the expected list           ``unexpected record``
bytes of a record on consecutive cycles      ``gap in record``, ``cut short``
no byte outside a record                     ``byte outside a record``
east pins stable between rising ``tx_clk``   ``east pins changed``
``tx_clk`` is ``clk`` divided by 2, outside   ``tx_clk period``
a scan shift in test mode
``rx_ready`` low while ``rst_n`` is low      ``rx_ready high while rst_n is low``
output pins where a step gives them          ``output pins``
``tx_valid`` low while ``rst_n`` is low      ``tx_valid high while rst_n is low``
ring reply status, address and data          ``ring reply to C``
ring register cleared by ``rst_n``           ``ring reply to 000000000000``
first reply after ``rst_n`` has status 0     ``ring reply to C: status``
TAP data and IR capture                      ``TAP data bit``, ``IR capture``
header in the first cycle of the BIST hold   ``header for the first BIST hold cycle
                                             queued too late``
scenario, record and table files present     ``file missing or damaged``
============================================ ==================================================

4. Runs
=======

Every run loads its tables over the ring as a host would: ``CONTROL.hold``
set, ``CLEAR_TABLES``, a wait of 1,200 cycles, one write for each non-zero
row, then ``ROOT_START`` and ``hold`` cleared. All runs but the workload and
the ring run use a 50-word lexicon built by the lexicon compiler (308
writes), with the root's child list at slot 0, so that decoding is defined
from the first cycle after ``rst_n``. The ring run writes a lexicon of 8
words command by command. The latency run also loads a lexicon of the 110
one- and two-letter words over the letters a to j, with unigram costs of 0
to 12 and no bigrams (330 writes, one ring command each), and then the same
words with unigram costs drawn from seed 1 (another 330 writes).

The workload decodes with the tables of the full 1,024-word lexicon of
``tests/cases/lexicon.py``, but loads only the rows that its decoding can
read (2,333 of 5,972 non-zero rows). These are the 28 trie slots that the
lanes can fetch for every prefix of every frame, both bigram ways of every
lookup and the unigram row of every word scored. Every other row stays zero
after ``CLEAR_TABLES``. The generator decodes the workload a second time with
only these rows and stops unless every record and every beam is the same, so
the records equal those of a full load. The RTL also makes reads that no
candidate uses, and 275 of its 121,968 trie reads in the workload fall
outside these rows and return zero instead of table data, which the
activity in the power window reflects. A full load over the ring takes
about 17 s, more than a third of the time allowed for all runs, and the
ring run covers table writes and read-back. Note that only 3 of the 320
workload records carry words, because each channel gets 10 frames of an
utterance.

The same_channel and latency runs write all 308 rows of the 50-word
lexicon. The other runs that use it write, at each load, only the rows that
their decoding reads before the next load, by the same rule as the workload
(113 to 228 writes per load). A whole load takes 126 us of simulated time.
The generator builds each of these runs once with whole loads to find the
rows and again with the partial loads, and stops unless every other step and
every record is the same.

While a run waits for a group of frames to be sent and decoded, and for 400
cycles after the last record, the ring is idle. The resets, rx_errors, tap,
release, utterance and history runs then take ``ring_clk`` to 50 ns, because
its edges at 8.2 ns cost about a quarter of the simulation time. The bist run
does the same only after its first BIST, because the ``ring_clk`` phase
decides where the polls that give ``bist_cycles`` fall.

Before the stress run was added, the eleven runs simulated about 4.5 ms
together, where whole loads and 81 commands at 50 ns in the ring run took
5.17 ms. Run one after another from the sign-off tool's build, with a
layout run on the same machine, they took 26.5 s together.
Before the partial loads and the slower idle ring the same check counted
35 s to 42 s.

Every run ends by reading the counters and comparing them with the model's.
The runs are listed below. The last column names sections of the ctcdec
specification, the ctcdec interface reference and the ctcdec memory BIST
document, and rows of the ctcdec design review.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Content
     - Covers
   * - workload
     - 32 channels in turn, 10 frames each, sustained, full lexicon,
       ``WORD_PENALTY`` 2, then after the sustained window the rows of the
       50-word lexicon that the stress frames read, ``WORD_PENALTY`` 0 and
       54 stress frames as in the stress run (one word-push utterance, 12
       merge frames, 4 channels in turn)
     - specification 1 and 6, R1
   * - same_channel
     - 28 back-to-back frames of channel 9
     - R1, R12
   * - latency
     - three frames, each sent to an idle decoder after the frames before it
       have been decoded: an end-of-utterance frame giving a three-word
       record, a frame with a forced release and two releases (a 7-byte
       record, at a prune threshold of 80), and a frame with six merges
       followed at once by a one-slot frame of another channel, then eight
       utterances of 14 frames of the one- and two-letter lexicon and
       one with sparse posteriors, every frame sent to an idle decoder,
       that one's forced release again with its beam loaded at nine
       ``rx_clk`` phases, and seven forced releases of two words after a
       text merge, with and without a beam load (section 5)
     - R4, R10, R11, specification 6.7
   * - bist
     - ``BIST_DIAG`` zero after reset, built-in March C- with the decoder idle
       and frames held in the buffer, with ``BIST_PROG`` read back, table
       access refused and the program register rewritten while BIST runs
       with a program that fails every read,
       the cycle count and ``BIST_DIAG`` compared, tables zero after BIST,
       BIST abandoned half way, BIST stopped by ``trst_n`` with IDCODE,
       ``STATUS`` and a table clear checked after it, channels closed
       afterwards, BIST while a frame is decoded and another arrives,
       ``rx_ready`` low during every BIST, BIST set while a forced release
       is written back, a program {up(w0); up(r1)} that
       fails every read of every macro, with the whole diagnosis register
       compared, a program whose reads fail on frame buffer port A alone,
       five back-to-back runs of {up(w0)} started at different ``clk``
       phases, none of which may report done before its 2,048 writes or
       report a failure, the first after ``rx_clk`` has been stopped from
       the clearing of BIST mode until it is set again, the last with a
       header in the first ``rx_clk`` cycle of the BIST hold, then BIST set
       at seven times around the load of an end-of-utterance record, each
       followed by ``FRAMES``, ``STATUS.idle`` with ``hold`` set and
       decoding
     - interface 2.3 and 5.3, memory BIST 3, 6, 7 and 8, specification 4,
       R7, S6
   * - resets
     - ``rst_n``, ``CORE_RESET`` (while decoding and while held) and
       ``trst_n`` alone in mid-traffic, each followed at once by a header in
       the first cycle of ``rx_ready`` and by a ring command or TAP scan,
       table access refused during the core reset, ``CORE_RESET`` at eight
       times after a forced release, each followed by a new utterance of
       the same channel, ``CORE_RESET`` loaded as a frame with ``sou``
       arrives, with ``hold`` set and with the decoder idle, its last byte
       from 30 cycles before to 45 after the ``ring_load`` edge at 100 MHz
       and 45 and 90 cycles after it at 25 MHz, then the next frame of each
       channel, and ``rst_n`` released in BIST mode at 40 phases over one
       ``rx_clk`` period, with ``rx_ready`` low throughout and a header on
       the sixth rising ``rx_clk`` edge after each release refused
     - interface 2.3, 5.1 and 5.2, specification 4, R6, R7
   * - rx_errors
     - early header before and after publication, gaps at the 4th and 20th
       byte, stray bytes, an abort while the same channel is decoded, a
       closed channel, 32 frames under ``hold`` and a 33rd header refused
     - interface 2.3 and 2.4, S1, S4
   * - ring
     - reset values, write and read-back with masks, writes to read-only and
       unlisted addresses, refused table access, unknown ops 11 to 15,
       commands loaded 2,450 ns apart while ``CLEAR_TABLES`` runs (a
       register write and read executed, a table read, a table write and a
       second clear refused, each reply with its own address), table
       read-back, ``CLEAR_TABLES`` with ``STATUS.idle`` low while it runs,
       decoding with changed registers
     - interface 4
   * - tap
     - IDCODE after reset and by instruction, scans through Pause-IR and
       Pause-DR, BYPASS and unlisted codes, IR capture, SAMPLE, PRELOAD and
       EXTEST on all 13 output pins, test mode set and read back through
       ``TEST_CTRL`` with ``rx_ready``, ``tx_valid``, ``tx_first`` and a ring
       read checked in it, ``rst_n`` in test mode, decoding after test mode
       is cleared, then scan enable held for 32 ``rx_clk`` cycles in test
       mode, followed by ``rst_n`` and the counters read
     - interface 1, 5.1 and 6, specification 3
   * - release
     - a release followed at once by the same channel, a text merge at write-
       back, a bigram context taken from the last released word after a
       release that emptied every record, a start of utterance queued behind
       a frame whose last released word is not the best prefix's newest,
       two utterances under ``hold`` whose end-of-utterance records depend
       on the back-off of a word that still waits for its push
     - R2, R3, S2
   * - utterance
     - ``CORE_RESET`` and ``rst_n`` in mid-utterance, then frames without
       ``sou``, a ring command shifted from the first ``ring_clk`` edge after
       ``rst_n`` rises, an utterance ending without a space, one ending on a
       space, one-frame utterances on a closed and an open channel, ``sou``
       restart, a register write while a frame is decoded, frames with an
       empty beam between frames of another channel, a word completed in
       the end-of-utterance frame
     - R7, R8, interface 3.2, 4.3 and 5.3, specification 4, 6.6 and 6.7
   * - history
     - two or more forced releases, an entry live across 32 pushes, a forced
       release when the best prefix has no entry, four interleaved
       utterances whose records depend on the back-off of a context word held
       in the beam, three pairs of utterances whose end-of-utterance records
       depend on the back-off held for beam slot 4, three utterances in turn,
       sent with gaps, whose records depend on the back-off that a history
       fill writes for beam slot 6
     - R9, S3, S5
   * - stress
     - 30 back-to-back frames of channel 3 in which every third frame
       pushes 7, 16 or 6 words (16 of 16 survivors, or 6 of 6 after a forced
       release), 30 back-to-back frames of channel 5 in which 6 or 7 of the
       16 ranked candidates merge, then both kinds on channels 10 to 15 in
       turn, so that every frame follows such a frame of another channel
     - specification 1, 6.6

The frames of the stress run are built from cost lists rather than spelled
texts. For the word pushes, a first letter of ``aio`` and a second of ``tsn``
are free and everything else costs 200 or 255, then a frame passes only a
space. Every survivor is then a two-letter word of the lexicon, and in the
second such cycle of an utterance the 16 survivors carry 16 different
histories, so 16 words are pushed. For the merges, blank and the letters of
``aiot`` or ``aot`` are free in turn, after a frame of blank alone. The beam
then holds chains of prefixes that all stayed in the previous frame, so the
stay of each prefix and the letter child of its parent give the same text.
At most two candidates share a text when the trie has no repeated child, so
8 merges of 16 ranked candidates is the most that a frame can have, and these
frames reach 6 or 7. The generator counts pushes and merges with the model
and stops when the frames no longer reach 16 pushes and 6 merges. With
the stress run and the stress frames of the workload, the twelve runs took
33.1 s together in the sign-off tool's bench check. The tests of section 8
add 64 us to the bist run and 4 us to the tap run. Run one after another
from a build like the tool's on a loaded machine, the twelve runs then took
34.0 s where the same build without them took 32.7 s, and the tool's bench
check counted 38.1 s with no note of its 40 s limit. The write-back cases
below add about 3 s. Run one after another from a build like the tool's on
a loaded machine, the twelve runs took 34.0 s to 37.0 s together with them,
where the same build without them took 33.9 s.
The fill and pending back-off cases of the history and release runs add
137 us and 15 us of simulated time. With them the tool's bench check
counted 40.3 s and noted that the runs took 40 s in all, on a machine that
was also running a layout flow.

The cases of the release and history runs are found by the generator. It
spells random texts of the 50-word lexicon with close competitors, runs the
model with probes on its write-back steps, and keeps the first utterance
that meets each case. For the back-off cases it compares the model with a
copy in which bit 5 of the back-off of the context word of the prefix in one
beam slot is cleared in every third frame, and keeps utterances whose records
differ from every starting frame. For the pairs it clears the bit in the
last frame alone and keeps utterances whose end-of-utterance record changes.
Two channels sent in turn keep their beams in the working beam, whose three
banks they then use in rotation. The first utterance of each pair is the
shorter, and the three first utterances differ in length modulo 3, so
their last frames fall on each bank whatever the starting bank. The chosen
texts and seeds are written at the head of each scenario file.

Three cases aim at the write-back that runs beside the next frame. In the
release run a frame ends with a release whose word is not the best prefix's
newest word, so the word's back-off is read from the history store after the
beam has been handed over, while a start of utterance of the same channel
waits behind the frame. The generator keeps a second utterance only if its
records change when it inherits the released word as its context through a
bigram row of the tables. The model never reads that row, so the release run
loads whole tables.

The resets run decodes nine word-push frames of channel 3, the last of
which forces a release, and sends ``CORE_RESET`` after it at eight times
about 4 cycles apart. A three-frame utterance of channel 3 follows each
reset, and its end-of-utterance record is compared. With the RTL of this
revision the resets fall from 3 to 32 cycles after the forced release, six
of them before the end of the compaction that follows it. The bist run sets BIST mode
once in the same way, 9 cycles after the forced release, during the
compaction and while the forced frame's 5-byte record is being written into
the output FIFO. BIST leaves that FIFO as it is, so a record cut short there
would be sent with the bytes of the next record. Both placements were found
with a probe of the decoder's state outside the repository. The sweep keeps
some resets inside the window if the decoder's timing moves by a few cycles,
but the single BIST case does not, so its wait must be checked again after a
change to the write-back timing.

In the arrival case of the resets run, each frame's gap before its header
and the delay before the ``CORE_RESET`` shift place its last byte the given
number of cycles from the ``ring_load`` edge. The reset begins a few cycles
after that edge. A frame complete by then is discarded and counted in
``RESET_DROPS``, and a frame still arriving is decoded after the reset and
opens its channel, so the next frame of its channel gives a record and that
of a discarded frame counts in ``CLOSED_DROPS``. Every last byte lies at
least 6 cycles from the edge, because the command and the frame's write
pointer each take a few cycles to cross. A header sampled after ``rx_ready``
has fallen waits for the end of the reset, so the frame placed 45 cycles
after the edge at 100 MHz ends about 100 cycles after it.

The last case of the history run compares the model with a copy in which a
prefix with two entries in beam slot 6 takes the back-off of the highest
entry that the beam names, and keeps three utterances whose records differ.
Their three channels are sent in turn, so each frame loads its beam from the
beam store, and each frame waits 110 ``rx_clk`` cycles before its header.
It then often arrives while the previous frame still holds both its old
bank and its write-back bank, and its beam is loaded into the third bank.
Frames sent back to back were loaded only into the first two banks in
every run.

The last case of the release run needs a back-off of 64 or more, which no
word of the 50-word lexicon has. The run sets ``hold``, rewrites the unigram
row of "so" with a back-off of 95 and points ``ROOT_START`` at the child list
of "so", which opens with its word-end child. A prefix just past a word end
then reaches a word end at its first fetch. The generator draws frames of
cost lists and keeps two utterances whose end-of-utterance frame follows a
frame with a forced release that keeps an entry of the best prefix. Their
record must change when bit 6 is cleared in the back-off of the word that
the forced frame pushed for its best prefix, as the context of that
prefix's word-end child in beam slot 0. The frames wait under ``hold`` and
follow each other at once when it is cleared.

Where the outcome of a request depends on where the decoder is in its frame,
the run opens a window in which records are not judged. This is used only
around a reset or BIST applied during decoding, and the window closes when
``rx_ready`` rises again at the end of that reset or BIST. The frames sent in the window
are not given to the model, and every frame after the window opens its
channel with ``sou``, so the records after it are exact again. A record cut
short by the reset ends with the window. Counters whose
value depends on that timing are not read until another reset clears them,
except where a ring step asks for ``FRAMES`` to equal the model's count plus
the records received in windows since the last ``CORE_RESET`` or ``rst_n``.

Two cases depend on timing that the pins fix well enough to be exact. In
the register case the write of ``PRUNE_THRESHOLD`` is loaded about 60
cycles after the last byte of frame k and about 105 cycles before the
launch of its record, and frame k+1 is sent after the load. The generator
picks an utterance in which frame k's record changes if the write acts on
frame k and a later record changes if it does not act on frame k+1. In the
first-edge case the command is shifted from the first ``ring_clk`` edge
after ``rst_n`` rises. A synchronizer of one to three stages loses its top
one to three bits, which turns the ``CORE_RESET`` code 9 into ``WRITE_REG``
(1), and the register read back shows which was executed. The other
``rst_n`` cases start the first ring command on the third edge.

In the empty-beam case of the utterance run, at a ``PRUNE_THRESHOLD`` of 51,
channel 13 decodes four frames and ranks nothing in its fifth, so its beam
stays empty. Channel 19 then opens with one live prefix, and frames of
channels 13, 19 and 13 follow back to back. A frame with an empty beam is
finished as soon as it is taken, while the frame of channel 19 ahead of it
may still wait for its own finish. All nine records are compared in order,
and ``FRAMES``, cleared by a ``CORE_RESET`` before the case, must read 9.

The utterance run ends with tables of three words (``tables_eou.hex``).
Symbols 1 and 2 alone are words 5 and 6 at cost 0, and the pair 1 2 is word
7 at a unigram cost of 40, with slot 9 carrying a lookahead of 20. Channel 0
receives symbols 1, 2 and 2 and then blank with ``eou``, each at cost 0 and
every other symbol at 200. The end-of-utterance record must carry word 7,
because p(28) is left out at ``eou`` both for a word-end child and in the
merge operand of a stay candidate with symbol 28. Every other reading costs
at least 200.

The bist run ends with a sweep of BIST entries around the load of a
one-word end-of-utterance record, with the same three-word tables on
channel 14. At each of seven steps the first three frames are decoded with
the decoder idle, and the last frame is sent one ``rx_clk`` cycle later
than at the step before, against an Update-DR of ``TEST_CTRL`` at a fixed
time after the IR scan. With the RTL of this revision the BIST hold rises
from three cycles after the record's header enters the output FIFO to three
cycles before it would enter, and at the fourth step in the same cycle as
the header. A record must then be sent whole or not at all,
``FRAMES`` must equal the records received, ``STATUS.idle`` must rise with
``hold`` set after the BIST, and the next step's frames must be decoded.
The placement was found with a probe of the decoder's state outside the
repository, so the wait must be checked again after a change to the
decoder's timing. The output FIFO never fills in any run (it holds at most
7 bytes), so a record held back by a full FIFO at BIST entry is not reached.

5. Figures
==========

The runs print the figures below, in ``clk`` cycles.

============================== ============ =====================================================
Figure                         Run          Measured
============================== ============ =====================================================
``frame_cycles``               workload     mean spacing of record completions, records 16 to 304
``same_channel_frame_cycles``  same_channel mean spacing of record completions, records 4 to 24
``result_latency_cycles``      latency      longest of the run's 153 measured frames, from
                                            the edge that samples the frame's 30th byte to
                                            the rising ``tx_clk`` edge that launches the
                                            record's last byte
``bist_cycles``                bist         from Update-DR of ``TEST_CTRL`` to the first
                                            ``STATUS`` read that shows ``bist_done``
``frame_cycles_max``           every run    largest spacing of a qualifying record's header
                                            from the header before it
============================== ============ =====================================================

Every decoded frame gives one record, and its cost is measured at the pins as
the spacing of its record's header launch from the previous record's header
launch. Headers are used because records differ in length, and the record
leaves once write-back has finished, so the spacing follows the decoder and
not the serialization. It falls on the 2-cycle ``tx_clk`` grid and is within
one cycle of the decoder's own spacing. A frame qualifies when both of the
following hold.

- Its last byte was sampled at the west pads at least 48 cycles before the
  previous record's header was launched. By the specification's idle bound
  its record would otherwise leave at most its frame cost plus 48 cycles
  after that byte, so a frame that arrived by then cannot have kept the
  decoder waiting, and the spacing never exceeds the frame's cost.
- The record file marks the record as following its predecessor with
  nothing else in between. The generator marks it when the only steps since
  the previous record are the frame itself and plain clock waits, and no
  frame was dropped or aborted in between. Frames after a reset, a ring
  command, a settle or a release of ``hold`` are left out, as are the
  frames of the early-header, gap, stray and not-ready cases.

Each qualifying frame prints a line ``FRAME N channel C cycles K`` (N the
record number), which the sign-off tool does not read, and the run prints
``FIGURE frame_cycles_max`` at its end. A run in which no frame qualifies
prints ``frame_cycles_max: no frame qualifies`` and no figure, because a zero
would read as a pass. The first frames of a group sent to an idle decoder
can arrive too late to qualify, so the runs require qualifying frames as
follows. The workload fails unless at least one of its own frames
qualifies. After its stress frames, and at the end of the stress run, a step
fails the run unless every marked record from the fifth frame of each group
on has qualified since the previous such step. The figure that the sign-off
tool takes from the workload therefore always covers the stress frames.

The specification's idle bound holds for every frame, so the latency run
measures every frame that it sends to an idle decoder and prints each as a
line ``LATENCY frame F record R cycles K``. ``result_latency_cycles`` is the
longest of them, and the line before it names that frame's record bytes. A
measured frame fails the run if the record before it was launched less than
100 cycles before the frame's last byte was sampled, or if it reads over
229.07 cycles. That is the longest idle latency of specification section
10, 229.04 cycles, and 0.03 for the bench's ``clk`` cycle of 9.616 ns,
because the half period is rounded to the picosecond.

The first three frames are sent after the frames before them have been
decoded. An end-of-utterance frame loads its record straight from the best
candidate. The frame with a forced release and two releases waits for the
forced release, the floor of the kept survivors and two release steps. The
frame with six merges is the shortest, but its record must not wait for the
last fetch of the one-slot frame behind it, because each record is held only
until a fixed time after its own frame's last fetch.

The run then sends eight utterances of 14 frames of the one- and two-letter
lexicon on channel 30, one frame at a time. Each frame follows the previous
record by at least 200 cycles. Six utterances are the first that a seeded
search finds with a record that carries a forced release and two words,
with each posterior 0 with a probability of one half to seven tenths and
otherwise 20 to 255, at ``LM_SCALE`` 0, 1 and 2 in turn. Prefixes of this
lexicon split the same letters into different words, so words pile up
until a release is forced. The longest of these frames decides its
releases only after its copy of the list has been sent back to place 0 by
a late insertion and has read all 16 survivors again. The other two
utterances are built to give a forced release and three words: every
survivor holds two words, differing in the first, and completes the same
third word in one space frame. The expected records come from the model.

The last utterance uses the second set of unigram costs, and each of its
posteriors is 0 with a probability of 0.15, 0.2 or 0.3. Of the first 30
utterances that a search seeded with 5 finds with a forced release of two
or three words, it is the one in which the model takes the best candidate
of a forced two-word record from the last of 16 live slots and leaves no
word behind. That candidate is written back last, so the record waits
longest. The frame is sent 19 cycles later than the others, which places
its last byte at the ``rx_clk`` and ``tx_clk`` phases that gave the longest
latency over delays of 0 to 25 cycles (171.1 to 173.0 cycles). It reads
173.0 cycles (record ``9E 80 57 00 0C``).

Before each of nine further copies of that frame, 0 to 24 cycles later in
steps of 3, a two-frame utterance of channel 1 takes the two working banks
that channel 30 has been using, so the scheduler loads the beam from the
beam store and the words of its 8 history entries again. These frames read
176.2 to 178.0 cycles, and frame 319, at 178.0, sets
``result_latency_cycles``. Last come seven utterances whose frame of 16
live slots carries a forced release of two words after a text merge, at
the second set of unigram costs. Of the 28 such utterances among
seeds 0 to 15,999, these are the ones whose copy restarted after the last
fetch in a probe build of the bench, 5 cycles after it in each. They are
sent with the beam in a working bank and then with it loaded, and read
162.0 to 174.0 cycles. The latency segment check (section 5.1) shows the
restart, the merge and the forced release of each.

The sign-off tool compares the figure with ``frame_cycles`` of the
workload, so a frame that costs less than the mean is held to a looser
bound than its own cost gives.

The workload also prints ``sustained_start_ns`` and ``sustained_end_ns``, the
launch times of records 16 and 304, which bound the window for the power
analysis, so that the table load is left out of it.

Only the first BIST of the bist run, with the built-in program, prints
``bist_cycles``. ``STATUS`` is polled with back-to-back ring reads at 8.2 ns,
so ``bist_cycles`` is late by at most one ring command, about 42 cycles. A poll
loaded before the BIST started is not taken as its done. A run
fails when BIST is not done within 30,000 cycles or reports a failure. With
the decoder idle, the count must also lie between 20,480 and 20,600 cycles
for the built-in program and between 4,080 and 4,250 cycles for the program
{up(w0); up(r1)}. These windows bracket the counts given in the ctcdec memory
BIST document, sections 6 and 10, with the polling delay. The limits on the figures
are checked by the sign-off tool.

5.1 Latency segments
--------------------

The unit check in ``tests/unit/latency_path`` runs the latency run with a
probe beside the testbench. The probe is a second top-level module that
reads the receiver, the scheduler, write-back and the output formatter by
hierarchical reference, so the testbench stays as the sign-off tool runs
it. Each event is printed with the time of the edge that ends its cycle and
the count of ``clk`` edges. Whole cycles are taken from that count, because
the half period of 4.8075 ns is rounded to 4.808 ns at the 1 ps precision.
``check_latency_path.py`` reads the log, matches the n-th last byte sampled
at the west pads to frame n of the testbench, and splits the latency of
every measured frame at the take (``frame_taken``), the last fetch (F) and
the record load (L). The rules of the four segments are listed below, in
``clk`` cycles of 9.615 ns.

============== ===============================================================
Segment        Rule
============== ===============================================================
A, to take     at most 11.08, or with a beam load at most its start after the
               last byte plus 25 plus its history reads, and never above 40.04
B, to F        7 per live slot plus 3 with the short preparation, else plus 6
C, to L        every restart by F+11, the copy done by F+31 and then the
               merge pass (one cycle per merge plus one, at most 8 merges),
               3 cycles for a forced release, one per release plus one,
               3 for the release read, 1 in the record state and the cycles
               held there, with a held record loaded at F+16 and C at most 50
D, to last     3b-1 or 3b for a record of b bytes
Total          within 0.05 of the testbench's figure and at most 229.04
============== ===============================================================

After a restart the copy reads the list again from the resume place, one
place a cycle, and ends 3 cycles after it reads the last survivor, or 4
when that survivor is a duplicate. That is 19 or 20 cycles only for a
resume at place 0 with 16 survivors. An end-of-utterance frame loads its
record without a copy, so only the limit on C and the hold apply to it.

The check fails on a probe line it cannot parse, a missing event, a count
of last bytes that differs from the frames sent, or a log without a
measured frame. ``make -C tests/unit/latency_path all`` also requires it to
fail on a copy of the log with the last measured frame's last fetch moved
one cycle later and on a copy without the ``LATENCY`` lines. A beam load is
counted in edges, from its first beam read to the take. The check prints
the largest value that the run reaches in each step of the derivation.

6. Scenario files
=================

``python3 tests/cases/scenarios/generate.py`` writes every file below into
``tests/cases/scenarios`` from the model and the lexicon, and must be run
again after either changes.

=========================== ===========================================================
File                        Content
=========================== ===========================================================
``NAME.stim.hex``           steps, one 288-bit word a line
``NAME.rec.hex``            record count, then one record a line, byte 0 in [55:48],
                            measurable mark in [56], frame number in [79:64]
``tables_workload.hex``     row count, then one ring write a line, full lexicon,
                            rows read by the workload
``tables_small.hex``        row count, then one ring write a line, 50-word lexicon
``tables_eou.hex``          row count, then one ring write a line, three-word lexicon
=========================== ===========================================================

A step holds its code in bits [287:280], a mode in [279:272], two 16-bit
arguments in [271:256] and [255:240], and 30 payload bytes in [239:0]. A
frame step carries the header and the 29 posteriors as its payload. A ring
step carries the command in [239:192] and the expected reply in [191:144].

7. Open items
=============

The following are not checked, and are written here so that they are not
mistaken for passes.

- No macro fault can be injected from the pins. The fail fields of
  ``BIST_DIAG`` are checked with a program whose reads all fail, which gives
  a saturated count, first address 0 and first bit 0 in every field. A
  failure at another address or bit needs a faulty memory, which the memory
  models cannot provide, so it is not exercised here.
- The testbench does not know the order of the boundary-scan cells, so its
  SAMPLE and EXTEST steps are checked by counts of changed cells and by all
  output pins at once. The order is given by the BSDL (``doc/ctcdec.bsd``),
  and ``make check-bsdl`` checks it cell by cell through the TAP on the
  final netlist.
- The reset bypass of the synchronizers in test mode is not described in the
  interface reference, so its timing is not checked. In test mode only the
  functional pins are compared. ``tx_data`` carries the chain outputs, which
  are tied low in the RTL and are flop outputs once the chains are stitched.
  The scan shift simulation covers shift and capture.
- The scan enable (``rx_valid`` in test mode) only opens the clock gates in
  the RTL, and its effect is seen in the chain contents, not at the pins.
  The tap run raises it for 32 cycles and checks only what follows
  ``rst_n``. On the stitched netlist the chains shift there, and the
  divider flop of ``tx_clk`` is a chain cell, so ``tx_clk`` carries chain
  data: the final netlist of run 50 showed rising edges 4 and 3 ``clk``
  periods apart, and the period check failed on the 3 from seeds 1 and 2.
  The period check is therefore suspended from the first stray byte sent
  inside a loose window until ``rst_n`` falls (``shift_window``). The
  stray bytes of the rx_errors run lie outside any loose window and keep
  the check. The period check was seen to fail on that netlist before the
  change; after it, the tap run of the same netlist passed from seeds 1,
  2 and 3 and from all ones, built outside the sign-off tool with its
  compile command.
- A header sampled in the first ``rx_clk`` cycle of the BIST hold, while
  ``rx_ready`` still shows the previous cycle, is counted once in
  ``RX_DROPS`` whether it is refused or accepted and then aborted before its
  fourth byte. The bist run sends one and checks the count and that no
  record follows, but the two designs cannot be told apart at the pins.
- ``STATUS.idle`` is read only with the frame buffer empty. With frames
  buffered under ``hold``, the interface reference gives 1 and the model
  gives 0.
- Runs with partial table loads leave the rows that the model never reads
  at zero, so a fetch that the design makes beyond the model's sees zero
  rather than table data. The same_channel and latency runs load whole
  tables, and the ring run reads them back.
- ``ring_clk`` runs at its 50 ns period for only the first 28 commands of
  the ring run and for the idle stretches of the other runs. Every other
  ring command runs at 8.2 ns, except the 9 commands of the ring run
  around a running clear, which run at 49 ns.
- The interface reference gives 1,100 cycles for ``CLEAR_TABLES``, and the
  RTL ends the clear about 1,030 cycles after its ``ring_load`` edge. The
  ring run loads its second clear about 1,020 cycles after the first, which
  both figures place inside the clear. A command loaded between the two
  figures is not tried.
- Some checks rest on the absolute time at which a step falls: the register
  write in the utterance run, the read about 1 us after a header in the
  rx_errors run and the ring command on the first edge. They have not been
  swept over starting phases. The five back-to-back BIST starts have been
  swept over 80 phases, but it is not shown that they reach all four values
  of the mode controller's step count.
- ``bench_bist_cycles`` depends on where the 8.2 ns ring polls fall, so a
  change ahead of the first BIST can move it by up to about 42 cycles.
- The latency run's frames with a forced release were found by searches
  with the model, which knows neither when a late insertion sends the copy
  of the list back nor the clock phases. Its longest frame reads 178.0
  cycles against the derived 229.04. The steps of the derivation that no
  frame reaches are printed by the latency segment check: at most 10
  history reads of a beam load against 32, no long preparation, restarts
  no later than 7 cycles after the last fetch against 11, and at most 6
  merges against 8.
- Any change ahead of the sparse utterance moves its phases, and its
  frame can then read up to 1.9 cycles less until the delay is chosen
  again.
- The watchdog is a time limit, not a progress check. The workload,
  same_channel and latency runs keep wide limits (6,000 us for a 1,334 us
  run, and 3,500 us for about 2,200 us), so a hung mutant costs time there.

8. Mutants
==========

The sign-off tool's mutant check runs every bench run on 30 mutants drawn
over all modules and 20 more drawn in control logic. Before the tests of
this section were added, the runs caught 27 of the 30 and 15 of the 20 with
the default draw, and with them they catch 27 of the 30 and 16 of the 20.
The eight survivors of the earlier check are listed below with the test that
now covers each, or the reason that no run can fail on it.

The RTL changes that take merges in two stages, copy two places a cycle
after a restart and hand the beam over ahead of the pushes brought three
new survivors, and the check then caught 25 of the 30 and 15 of the 20.
They are the last three rows of the table. With the tests for the first two
of them, and with the second read lane of the copy tied off again, the runs
catch 27 of the 30 and 16 of the 20. On commit 4f3b1f7, whose release
decision and preparation bank select are pipelined, the check (run 49)
catches 26 of the 30 and 14 of the 20, exactly at the bars. Its prover
could not read the model that the tool writes of this RTL (a signal
defined twice in the BLIF, while Verilator's lint finds no net with two
drivers), so no survivor was tried for equivalence, and the survivors
include the ``equal_pair`` compare that the prover showed equivalent
before, a reset of ``history_we`` and the ``flush`` arm of the
scheduler's ``wb_start``. Run again on a later revision with the same RTL
and testbench, the check gives the same figures and survivors. No sequence
at the pins can show the last two, as the last two rows of the table and
the paragraphs on them explain, so they have no test. With the RTL that
holds ``rx_ready`` low from the synchronized BIST mode and waives p(28) in
the end-of-utterance merge, the check catches 26 of the 30 and 14 of the
20 again, once the release run's pending back-off case keeps an entry of
the best prefix (its old frames no longer depended on the back-off). Line
numbers are those of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Module, line
     - Change
     - Test or reason
   * - ``mbist_mode_ctrl``, 60, ``rx_clk`` copy
     - ``arm`` raised in every step but idle while BIST mode is set, and
       not on entry
     - caught by the bist run, program with failing reads on frame buffer
       port A alone
   * - ``topk_sorter``, 217
     - ``sorted_key[i] != KEY_NONE`` stuck at 1 in the payload data of
       entry 7
     - redundant term
   * - ``beam_writeback``, 1182
     - the release step no longer clears ``released_forced[words]``
     - redundant write
   * - ``rx_receiver``, 93
     - ``~bist_hold_rx`` stuck at 1 in ``accept``
     - redundant term, ``rx_ready`` being low from the synchronized BIST
       mode on
   * - ``ctcdec_core``, 72
     - scan enable stuck at 0
     - raised in the tap run, but the RTL has no scan chains
   * - ``mbist_fb_engine``, 92, port A
     - the program copied in every phase instead of the first
     - the copy can differ only if ``rx_clk`` stops during BIST
   * - ``frame_sched``, 763
     - the early take of the next frame removed from ``take_ok``
     - timing only, in a case that no run reaches
   * - ``frame_sched``, 947
     - ``core == CO_EPOCH && last_two`` stuck at 1 in ``finish_now``
     - timing only, records leave earlier
   * - ``working_beam``, 80, bank 2, slot 6
     - ``fields[37:33] == fill_entry`` stuck at 1 in ``backoff_write``
     - caught by the history run, fill of slot 6 in bank 2
   * - ``epoch_prep``, 98
     - bit 6 of ``pend_backoff[fetch_slot]`` stuck at 0 in the fetch context
     - caught by the release run, back-off of a word waiting for its push
       in beam slot 0 after a forced release
   * - ``beam_writeback``, 424
     - ``gather_record.sym == gather_record_b.sym`` stuck at 1 in
       ``equal_pair``
     - no input can show it, the second read lane of the copy being tied
       off (the tool's proof of this ran on commits before 435830a only)
   * - ``history_unit``, 58
     - reset of ``history_we`` removed
     - changes the write enable of the history macro only while its memory
       enable is low
   * - ``frame_sched``, 1100
     - ``flush`` stuck at 0 as the condition of the flush arm of
       ``wb_start``
     - equivalent, because ``copy_start`` is low during a flush

The mode control's mutant keeps ``arm`` of the ``rx_clk`` copy high for the
whole BIST instead of pulsing it at entry. That signal clears port A's
diagnosis, so a failure seen on port A alone never reaches the frame buffer
field. The other programs of the run cannot show this. With the built-in,
short and write-only programs no read fails, and with the all-fail program
port B fails wherever port A does, so the field carries port B's first
failure and a saturated count. The bist run therefore loads a program whose
A fields read the inverted background and whose B fields read the true one.
The frame buffer field must then report port A's first failure (0x080, with
bit 8 of the address set) and a count of 255, and with the mutant it reports
no failure. The same run then stops ``rx_clk`` about five edges after
Update-DR of ``TEST_CTRL`` clears BIST mode, while the ``rx_clk`` mode
control is in its stop step, and starts it again after BIST mode is set for
the first of the write-only runs. The ``rx_clk`` mode control then passes
from its exit steps straight into the next BIST. That BIST must pass, which
fails a design that clears port A's diagnosis only on an idle cycle with
BIST mode clear.
Both changes were made by hand in a copy of the RTL, and each failed the
bist run.

Two survivors are redundant logic. A sorter candidate whose key is
``KEY_NONE`` (0x1FFF) is never kept, because ``kept[i]`` requires list entry
15-i to lie above the candidate's key and no 13-bit key lies above 0x1FFF.
The term that the mutant removes is therefore implied by ``kept[i]`` for
every input, and no sequence at the pins can show it. In the write-back only
bit 0 of ``released_forced`` is ever set, and it is set together with
``words`` = 1, while both are cleared at the start of every write-back, so
the bit that a release clears is always 0 already. The sign-off tool's proof
does not finish on the whole chip for these two. Module-level checks in
Yosys, run on copies of the two modules, settle both. The sorter with the
key test removed from every payload entry is equivalent to the original
(``equiv_simple``), and the invariant that keeps the cleared bit at 0 holds
by induction (``sat -tempinduct``). Each check was also seen to fail on a
broken copy. These checks ran once on edited copies of the modules outside
the repository, and are not part of ``make test``.

The receiver's mutant removes the BIST hold from the header accept. The
registered ``rx_ready`` falls on the ``rx_clk`` edge that follows the
synchronized BIST mode, which is the edge that raises the hold, so
``rx_ready`` is already low in every cycle of the hold and the term is
implied by ``rx_ready``. No sequence at the pins can show the mutant. The
last of the back-to-back BIST runs still sends a header in the first
``rx_clk`` cycle of the hold and checks that no record follows and that
``RX_DROPS`` counts it once.

The scan enable reaches only the test-enable pins of the clock gates in the
working beam, the sorter payload, the scheduler's posterior banks and the
word-history store. In test mode with ``rx_valid`` high those registers
load their functional inputs on every ``clk`` edge. ``tx_data`` carries the
chain outputs, which are tied low until the chains are stitched, so no
shifted pattern reaches the pins in the RTL. The changed registers hold
decoder state, which the specification leaves undefined after a scan load,
and after ``rst_n`` the decoder writes each of them before it reads it. The
tap run raises scan enable for 32 ``rx_clk`` cycles with a pattern on
``rx_data``, applies ``rst_n`` and checks the pins and the counters. This
shows that the chip is usable after a shift and a reset, but it cannot catch
the mutant, and the run passes with the change made by hand. On the stitched
netlist a scan enable stuck at 0 would stop every gated register from
shifting, which the scan shift simulation of the chains would find.

The port A BIST engine copies ``program_q`` in the first phase. The mutant
copies it again at the start of the later phases, but ``program_q`` changes
only at the arm pulse of the ``clk`` mode control, which follows a fall and
a new rise of BIST mode. A fall reaches the ``rx_clk`` copy after two
synchronizer stages and stops the port A engine in the next cycle, sending
it back to its first phase, while two updates of ``TEST_CTRL`` are at least
six TCK cycles (300 ns) apart. A later phase could therefore copy a
different program only if ``rx_clk`` stopped during a BIST across both
updates, and the integration notes require ``rx_clk`` to run during BIST.

A history fill writes the words of a loaded beam entry by entry in rising
entry order, and a record with two entries takes its back-off from the fill
of its newer entry. The mutant lets every fill into bank 2 write the
back-off of slot 6, so the slot keeps the back-off of the highest entry
that the beam names. Fills happen only when a beam is loaded from the beam
store, and a probe in a copy of the bench found every load of the other
runs in bank 0 or 1. With frames sent back to back the next frame claims
its bank before the current frame claims its write-back bank. The last case of the history run (section 4) therefore
sends its frames with gaps. A probe in a copy of the bench counted 80 loads
among the 92 frames of that case, 34 of them into bank 2. With the change
made by hand in a copy of the RTL, the history run fails on record 563, a
record of that case, and the run passes without it.

The epoch preparation takes the context of a fetched slot from the pending
list while the write-back has not yet pushed the slot's new word. That
context is used only for a word end reached at the slot's first fetch. A
record with a pending word was made by a word end, so its node is the root,
and the lexicon compiler never gives the root a word-end child. Every
back-off of the supplied tables is also below 64. The release run therefore
raises one back-off to 95 and moves ``ROOT_START`` to a list that opens with
a word-end child (section 4). The pushes run after the release decision,
lowest slot first and two cycles each, beside the next frame, which fetches
one slot an epoch. Without a forced release, or after one that drops every
entry of the best prefix, the pushes finish before the next frame fetches
the slot. A forced release that keeps an entry of the best prefix shifts
the records one slot a cycle before the pushes start, so a frame taken at
the hand-over fetches slot 0 while its word is still pending. In the first
utterance of the release run, slot 0 is fetched 10 cycles after the
hand-over and its word is pushed 19 cycles after it. The generator
therefore changes the back-off in slot 0 alone. Utterances chosen with
every pushed word changed no longer depend on that fetch once the
end-of-utterance merge leaves out p(28) (specification 6.4 and 6.7). With
the mutant, the release run fails on record 147, the end-of-utterance
record of the first of the two utterances, whose first word is "so" where
"son" is expected.

The pair compare of the write-back belongs to the copy that read two places
a cycle after a restart. That second read lane is now tied off
(``cand_valid_b`` is 0), so ``gather_valid_b`` and ``equal_valid_b`` never
rise and the registered pair flag reaches only terms that they gate. No
input can therefore show the mutant, and the sign-off tool's proof now
replaces it. On the
revision that still used the lane, the input that could show it is two
letter candidates that end on different leaves with the same entries,
ranked next to each other in a frame whose list is disturbed during the
copy, because the lexicon compiler gives every leaf the list start 0, which
is also the root's list in the 50-word lexicon. No run was written for it.

The two scheduler survivors change only when things happen. Without the
early take, a frame that waits while the previous write-back copy starts is
taken one or two cycles later, and no run has a frame waiting at that moment.
With ``finish_now`` forced, the write-back copy starts at the first epoch
instead of the second last and restarts at each insertion until the list
settles. Simulated in all eleven runs, it gives the same records, and in
eight runs some of them leave up to 8 ``clk`` cycles earlier, never later.
The specification bounds frame cost and result latency from above only and
does not fix the cycle in which a frame is taken, so a run could catch these
two only against a cycle-exact reference that the specification does not
give.

The history port registers its request, write enable, address and data in
front of the word-history macro, and the macro sees ``history_we`` only
through ``A_WEN`` and through ``A_REN``, which the wrapper gates with the
request. Without its reset, ``history_we`` keeps its value from the
assertion of ``rst_n`` to the next ``clk`` edge and then loads its input,
which is low while the write-back is held in reset. ``history_req`` is
cleared by the same reset, and the PDK's model of the macro neither reads
nor writes on an edge at which ``A_MEN`` is low. Every edge with the reset
released loads both registers from the same inputs, so whenever
``history_req`` is high the write enable is the same as in the design. The
sign-off tool sets such a change aside as one that moves a RAM's pins only
while the RAM is idle, but on this design it could not run that analysis.
In the mutated model that the tool simulates, the flip-flop's reset input is
tied inactive, so it loads its input on every edge, reset or not. A Yosys
miter of ``history_unit`` against a copy written that way, and against a
copy that holds ``history_we`` during reset, with every input free and from
a start of zeros, keeps the request and ``load_grant`` equal in every
cycle, the write enable and address equal whenever the request is high,
and the write data equal on every write. Both proofs close by induction of length 1 (``sat
-tempinduct``, after ``async2sync``). A copy whose write enable ignores
``wb_req`` fails the same check in its base case.

In the scheduler, ``wb_start`` is cleared in the flush arm and otherwise
loads ``copy_start``, which already requires ``flush`` low. With the arm
removed, a flush leaves ``wb_start`` to load ``copy_start``, which is then
low, so the register takes the same value for every input and state, and
no sequence at the pins can show the mutant. ``equiv_make`` and
``equiv_simple`` in Yosys, run on ``frame_sched`` against a copy with the
mutant's ``wb_start`` logic, prove all 5,128 equivalence points, with the
clock gates as black boxes. A copy in which ``wb_start`` loads the copy
condition without its ``flush`` term leaves ``wb_start`` unproven. These
checks ran once on edited copies of the modules outside the repository,
and are not part of ``make test``.
