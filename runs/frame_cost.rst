.. ===========================================================================
.. frame_cost.rst : single-frame cost after the freeze
.. ===========================================================================

=============================================
Single-frame cost and the write-back hand-over
=============================================

1. Finding
==========

The bench measures the cost of every decoded frame at the pins: the
spacing in core cycles between the header of its result record and the
previous one, for every frame whose last byte entered the west pads at
least 48 cycles before the previous header (``FIGURE frame_cycles_max``,
verification document, section 4). A new bench run, ``stress``, sends
back-to-back frames of one channel in which every survivor completes a
word, frames with six or seven merges, and then channels in turn after
such frames. On the frozen RTL every run passed, and the figure read:

.. code-block:: text

   FIGURE frame_cycles 118.8
   FIGURE frame_cycles_max 184
   FIGURE same_channel_frame_cycles 125.6

The worst frames were word pushes: a forced release with six pushes after
a frame of 16 survivors cost 184 cycles, and 16 pushes 178. A frame of the
channel just decoded waited until write-back had copied the list, merged,
released, pushed every word and compacted the bank. Probes of the
scheduler and write-back showed a push at 2 cycles, a merge at 4, a forced
release at 21 and the copy's re-read after a late insertion at one place
a cycle.

2. Attempts
===========

Each attempt was measured on every bench run. Placed timing is the func
mode at the slow corner on the scaled estimates, from the flow's placed
timing check.

=========== ============================================ ======= ======= ============ ===========
Attempt     Change                                       Longest Mean    Idle latency Placed WNS
                                                         frame   frame   over mean    (TNS), ns
=========== ============================================ ======= ======= ============ ===========
frozen      --                                           184     118.8   43.0 (69.4)  -0.568
1, 1db67c2  beam handed over once merges, forced drops   150     117.8   39.9         -1.359 (-232)
            and the floor are final; pushes, compaction
            and the beam-store pass beside the next frame
2           one merge a cycle, fixed record slot         144     118.2   45.9         not placed
3, 6988f9e  list settles once nothing is in flight,      136     115.5   44.6 (46.6)  -0.256 (-9.0)
            two-stage merges, second copy lane
final,      attempt 3 with one copy lane, the review's   142     115.3   48.6         -0.389 (-7.9)
435830a     fixes, and the release decision and the
            preparation's bank select pipelined
=========== ============================================ ======= ======= ============ ===========

The idle latency of the frozen RTL and attempts 1 to 3 is the
end-of-utterance frame that the latency run measured then; the figure in parentheses is a
forced-release frame with two releases, which the latency run holds since
the review (design review, finding F7).

Attempt 1's placed timing failed on the new release decision, which
compared the words and the pending words through the bank select's tree
in about 25 levels (run 43, ``new_bank[0]`` to ``released_word[27]``,
-1.36 ns). Attempt 3 moved the decision after the registered merge steps
and placed at -0.256 ns (run 44), better than the frozen RTL, but its
synthesized cells took the starting utilization to 56.9%:

.. code-block:: text

   FAIL  starting utilization 56.9% within 50% to 56% (cells 1707525 um2, macros 1307322 um2)

Without the second copy lane the cells come to 1,616,458 um2, 55.2%, and
the longest frame to 142 cycles. That RTL with the review's fixes (commit
6b76891) placed at -1.740 ns in run 46, on the EXTEST select's bound to
the rx_ready pad and on two families of about 35 levels, from the
scheduler's core state through the preparation's bank select to the
bigram hash and from ``new_bank`` through the release decision to the
history fill. Commit 435830a registers the bank select and computes the
release compares a cycle early, with the bench's records unchanged, and
run 48 places it at -0.389 ns with 55.5% starting utilization.

3. Review
=========

An independent review of attempt 3 worked cases cycle by cycle through
the RTL and found two serious faults that no bench run reached (a
start-of-utterance frame inheriting the closed utterance's word, and a
stale compaction mask after a flush), a record hold re-armed by the next
frame, and the idle-latency case above. A bench test written for each
failed on attempt 3 and passes on the final RTL; a BIST test found one
more fault, a record half written into the output queue at BIST entry
(design review, section 4, findings F3 to F7).

4. Result
=========

The final RTL reads 142 cycles for the longest frame (workload, stress,
same_channel and bist runs), 115.3 for the workload's mean and 115.7 for
back-to-back frames of one channel, and 163.9 cycles of idle latency,
48.6 over the mean frame cost. Both goals stay open in
``signoff/pending``. A frame of the channel just decoded cannot be taken
earlier than 13 cycles after its predecessor's last fetch, after a full
beam 128 cycles at best and 131 when the first prefix needed a language-model lookup, so the
limit needs the next frame prepared from the sorter's list before the
hand-over, with the merges in the sorter.

Not run on the final RTL in this record: the gate-level simulations, the
equivalence and rtl checks and the routed timing, which the closure run's
sign-off gives.
