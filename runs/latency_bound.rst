.. ===========================================================================
.. latency_bound.rst : longest idle result latency, runs 61 to 63
.. ===========================================================================

=================================
Longest idle result latency
=================================

1. Finding
==========

The idle result latency was listed as missed at 173.0 cycles, 57.7 over
the workload's mean frame cost of 115.3, the longest of the 130 frames
that the latency run measured. That was the longest of a sample, not a
bound. The same kind of frame, a forced release of two words, reads longer
when the channel's beam has left the working banks and is loaded again
from the beam store, and at other ``rx_clk`` phases.

2. Derivation
=============

The longest idle latency is now derived from the RTL step by step and
given in specification section 10: 229.04 cycles, 113.7 over the mean
frame cost. Its steps are the take after a beam load naming 32 history
entries (40.04), 16 epochs after the long preparation (118), the copy's
last restart 11 cycles after the last fetch and a copy of 16 places with a
duplicate last (31), 8 merges (9), the forced release, floor, two releases
and a back-off read with the record load (10), and a record of seven bytes
(21). The merge step rests on the rule that a text has at most two
sources among the candidates. A one-off count over every write-back of the
model during scenario generation (608,104) found at most 7 duplicates in a
frame and at most two candidates of one text. That count is not kept as a
check.

3. Runs
=======

Run 61 is the sign-off tool's routing check alone on run 54's database
with signoff 1.6d, run again because the tool's notes asked for every
``tool:`` row to be tried again. It reads the same 34 bond-pad shapes:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 432 s
         fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1436.000 2907.000 um, ...

Run 62 is ``signoff run --only lock,design,bench`` after the latency run
gained its new frames (commit cdd7657), with each measured frame held to
the listed 173.0 cycles. It fails, as it must:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 19 s
         fail run/test=latency: BENCH FAIL frame 191: record 191 after 177.3 cycles,
         over the bound of 173.00

Run 63 is ``signoff run --only lock,design,bench,coverage,mutants`` at
commit c6a04e8, with the bound at the derived 229.04 cycles and 0.03 for the
bench's 9.616 ns ``clk`` cycle. Every check passes, the bench's runs take
28 s together (24 s before), and the mutants are caught as before, 26 of
30 and 14 of 20:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 159 s
   figures: bench_frame_cycles=115.3 ... bench_result_latency_cycles=178 ...

The latency segment check on the same run splits every measured frame at
the take, the last fetch and the record load and passes on all 153:

.. code-block:: text

   frame  record   total      A    B   C   D  live  short      load     restarts  merges  forced  r  read  held  bytes  path
     319     319  178.03  16.02  115  32  15    16    yes   -17.0/8  F+6:1,F+7:0       0     yes  1    no     0      5  copy
     481     481  173.99  13.97  115  30  15    16    yes   -17.0/6        F+5:3       1     yes  1    no     0      5  copy
     175     175  172.96  10.94  115  32  15    16    yes         -  F+6:1,F+7:0       0     yes  1    no     0      5  copy
   most history reads of a load  10 of 32  frame 466
   most restart after F           7 of 11  frame 86
   most merges                    6 of 8   frame 49
   most long preparations         0 of 1   frame 22
   restart after F, merge and forced release of two words: 14
   check_latency_path: PASS

4. Before and after
===================

The figures below are in ``clk`` cycles.

=============================== ============= ================
Item                            Listed before Now
=============================== ============= ================
longest idle latency            173.0         229.0, derived
over the mean frame cost        57.7          113.7
longest measured frame          173.0         178.0 (frame 319)
measured frames                 130           153
frames with a beam load         0             16
=============================== ============= ================

5. Not checked
==============

No frame reaches the derived figure. The run's longest beam load reads 10
of the 32 history entries allowed, no frame takes the long preparation,
no restart falls later than 7 cycles after the last fetch, and no frame
with a restart after the last fetch also reads the back-off of its last
released word. The seven merged forced releases were chosen by seed for a
copy restart after the last fetch on the present RTL, and must be chosen
again when the decoder's timing changes.
