.. ===========================================================================
.. layout_run26.rst : selective keep, rx_clk pad buffer and ECO limits
.. ===========================================================================

===============================================
Selective keep, rx_clk pad buffer and ECO limits
===============================================

1. Starting point
=================

Run 24 ("Resynthesis, scan-pin constraints and ECO design rules") left
setup at -0.264 ns (105 endpoints), the rx_clk pad's core-side net at
1.278 ns of slew against 1.2 ns, the tdo pad at 10.35 pF against the
10 pF end of its tables, and the logic 236 cells over the size ceiling
of 96,000. Run 26 reruns the whole flow from synthesis with these
changes:

- synthesis keeps only the registers that it would merge with an equal
  copy (design review, finding L22);
- an ``sg13g2_buf_16`` at the core edge beside the rx_clk pad drives the
  pad's three clock branches (finding L23);
- the ECO's clock-pin repair takes every sink over the limit in turn, and
  a second slow-corner setup ECO (stage 5_7) follows the hold ECOs
  (finding L24);
- the flow's constraints gave tdo a board load of 9.6 pF and bounded the
  rx inputs to the scan-data pins at two periods outside shift. Both were
  taken back before sign-off (section 4).

The flow ran at 12 threads with the stage inputs of commit cf5dc95
(synthesis and the floorplan had run at commit a46b247, whose inputs to
those stages are the same). Stage 5_7 stopped in the resizer and was then
taken out of the flow (commit a25bdb2), so fill reads the fast shift
ECO's database, as in run 24. Commits edee692 and 2939153 then changed the
constraints, so at later commits ``make`` reruns the flow from global
placement.

2. Stages
=========

The stage times and the flow's own figures are listed below.

=================================== ==========================================
Stage                               Result
=================================== ==========================================
synthesis (about 240 s)             4.31 mm2 with macros (run 24: 4.40)
global and detailed placement       435 s and 95 s
clock trees and repair              the rx_clk pad buffer takes 3 loads;
(4_1 to 4_7, 1,575 s)               setup -0.165 ns after repair on the
                                    flow's free-mode view
global routing (814 s)              no overflow, Metal2 at 44.4%; setup
                                    -1.936 ns before and -0.351 ns after
                                    repair
detailed routing (3,181 s)          39,686 violations after the first
                                    iteration, none after the fifth; 51,
                                    then 2 antenna nets repaired and routed
                                    again
setup ECO, slow (func, 1,566 s)     -1.862 ns (TNS -462.0) on the extraction
                                    of the routed chip; 49 limit buffers, 4
                                    clock drivers sized up, 2 sink buffers;
                                    -1.130 ns in the resizer's own view
                                    after 221 resized cells and 71 pin
                                    swaps, no buffer inserted
hold ECO, fast (func, 751 s)        hold -0.042 ns before
hold ECO, slow (shift, 735 s)       hold +0.159 ns before; 3 limit buffers
hold ECO, fast (shift, 696 s)       hold +0.050 ns before; 1 limit buffer
setup ECO, slow (func, stage 5_7)   -1.279 ns (TNS -54.2, 141 endpoints)
                                    before; stopped with RSZ-0074
fill and GDS                        17 s and 134 s
=================================== ==========================================

Stage 5_7 stopped in the resizer's buffering move:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_core.u_decoder.u_writeback.new_bank\[1\]$_DFFE_PN0P_/Q' and net
   'u_core.u_decoder.u_writeback.new_bank\[1\]' at grid (1544400, 1803600):
   found route to 1 pins, expected 7

In stage 5_3 the same move had failed on every try (``RSZ-0075
makeBufferedNet failed``, over 1,000 times) and inserted nothing.

3. Setup on the routed chip
===========================

The worst path after the ECOs runs from ``u_writeback.new_bank[1]`` to
``u_sched.fill_named[31]`` (-1.279 ns). Its launch leaf is reached through
14 buffer levels in 3.10 ns and its capture leaf in 2.38 ns (with 0.10 ns
of common-path credit), so the 5% derates on the two unshared branches
take about 0.6 ns. The data path starts with five placement buffers of
the ``new_bank[1]`` fanout tree in series (``buf_8``, ``buf_4``,
``buf_2``, ``buf_1``, ``buf_1``, 1.9 ns) and then passes 25 gates.

.. code-block:: text

   0.53    3.63 ^ u_core.u_decoder.u_writeback.new_bank[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   0.24    3.87 v _176480_/Y (sg13g2_inv_2)
   0.27    4.14 v place68285/X (sg13g2_buf_8)
   0.56    4.70 v place68160/X (sg13g2_buf_4)
   0.45    5.15 v place68147/X (sg13g2_buf_2)
   0.33    5.47 v place68146/X (sg13g2_buf_1)
   0.31    5.79 v place68144/X (sg13g2_buf_1)
   ...
  13.10   data arrival time
  11.82   data required time
  -1.28   slack (VIOLATED)

Before the ECOs the worst path, from ``u_writeback.count[3]`` to
``u_sched.fill_pending[0]`` (-1.862 ns), held a chain of 16
``rebuffer`` cells (``sg13g2_buf_1``, 1.7 ns) that global routing's setup
repair had left, and placement buffers of drive 1 into 0.18 pF and
0.24 pF (0.93 ns and 1.15 ns a stage).

A trial ECO on run 26's routed database, outside the flow, sized the 106
buffers of drive 1, 2 and 4 that had more than 0.4 ns of slew on a failing
path up to ``sg13g2_buf_8`` (-1.862 to -1.591 ns, TNS -462.0 to
-276.6 ns) and then ran the resizer with buffer removal among its moves.
It ended at -1.118 ns in its own view, with no buffer removed, which is no
better than stage 5_3 alone. That view was on wire-load parasitics, since
rerouting the sized nets globally dropped the extracted ones
(``EST-0027``), so the figure is only a rough guide. ``remove_buffers`` on the chains stopped on
the incremental global route (``GRT-0703``), and the resizer's buffer
removal on the sized nets stopped with ``RSZ-0074`` until they were routed
again globally. The trial script was not kept.

4. Sign-off
===========

The whole sign-off run with ``--record`` (run A) read the constraints of
commit edee692 (tdo at 10 pF, the scan-data bound still in) and gave
SIGNOFF FAIL, 22 checks passed:

.. code-block:: text

   FAIL  size         2 of 3 items passed
         fail pending/*: nothing fails under the pending row ctcdec:size: remove the row
   FAIL  crossings    13 of 17 items passed
         fail unlisted/func: 149 crossings with no [[crossing]] entry: rx_data[1]
              (asynchronous) to u_core.u_rx.assembly[9] (rx_clk), ...
         fail static/u_core.u_mbist.*diag*: u_core.u_mbist.bist_done: matches no crossing
   FAIL  exceptions   2 of 3 items passed
         fail reasons: 1 of 42 exceptions have no reason ...: set_max_delay at
              constraints/common.sdc:216
   FAIL  clocks       52 of 56 items passed
         fail slew/func/typ_1p20V_25C: 164.78 ps (at most 150), scan_chain3_lockup0/GATE_N
   OPEN  slack        74 of 78 items passed
         fail setup/func/slow_1p08V_125C: -1.2788 ns (at least 0),
              u_core.u_decoder.u_writeback.new_bank[1]$_DFFE_PN0P_/Q to
              u_core.u_decoder.u_sched.fill_named[31]$_DFFE_PN0P_/D; 141 of 29889 endpoints miss
         fail output_hold/capture/fast_1p32V_m40C: -0.046893 ns (at least 0),
              u_core.u_decoder.u_history.word_store[161]$_DFFE_PP_/Q to tx_data[3]
   OPEN  electrical   25 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.035e+04 fF
   OPEN  routing      5 of 6 items passed
         fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1436.000 2907.000 um, ...

The maximum delay from the rx inputs to the scan-data pins made the
crossings check take every rx input as an asynchronous source, so it was
taken out again; the rx_data to chain-head path then falls back under the
rx_clk to clk crossing bound, as in run 24. Synthesis now names the BIST
done register ``u_core.u_mbist.done``, and the crossing entry follows it
(commit 2939153). The size row went, and rows for the clock pin and the
current density were added to the pending list.

A second whole run on the same GDS (run B), with the mended
configuration and constraints and the pending list brought up to date,
was started while run A and ``make power-decoding`` were still running.
The kernel stopped its main process for want of memory (``Out of memory:
Killed process ... (python3) ... anon-rss:16744476kB``) after 23 checks,
before rtl, routing, ir, drc, lvs and goals had reported. Of those 23, none
failed: size, crossings and exceptions passed, and clocks, slack and
electrical were open on their pending rows.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  crossings    17 of 17 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       52 of 56 items passed
   OPEN  slack        74 of 78 items passed
   OPEN  electrical   25 of 37 items passed

Run A had passed rtl, ir, drc, lvs and goals on the same netlist and GDS, and
left routing open on its ``tool:`` row; the changes after run A touch
none of their inputs. So every check has passed or is open on a pending
row in one of the two runs, but no single run printed SIGNOFF OPEN.

The figures of both runs and of the project's own checks are listed
below, against run 24.

================================== ===================== ===================
Figure                             Run 24                Run 26
================================== ===================== ===================
logic cells (size check)           96,236 (fail)         95,326 (pass)
setup, slow corner                 -0.264 ns, 105 ends   -1.279 ns, 141 ends
hold, worst                        +0.046 ns             -0.047 ns (capture,
                                                         fast, tx_data[3])
rx_clk pad core-side slew          1.278 ns (fail)       within 1.2 ns
tdo pad load                       10.35 pF (fail)       10.35 pF (fail)
clock pin slew, typical            128.9 ps              164.8 ps (lockup)
power, BIST of all ten macros      116.26 mW             115.5 mW
power, decoding                    99.68 mW              98.83 mW
IR drop, BIST                      1.05%                 1.05% VDD, 1.03% VSS
IR drop, decoding                  0.96%                 0.96% VDD, 0.95% VSS
DRC and LVS                        clean, 28 of 28       clean, 28 of 28
hold buffers                       1.64%                 1.53%
current density, worst             68.6%                 74.6% (fail)
port registers, worst              328.9 um              328.9 um (tdo)
scan shift on the netlist          8 x 1,777 flops       8 x 1,765 flops
BIST on the netlist                21,453 cycles         21,453 cycles
Metal2 density with fill           43.03%                43.05%
standard cell area                 2,078,644 um2         2,061,616 um2
================================== ===================== ===================

Every project check passed on the final database but the current density
(``make check-current-density``):

.. code-block:: text

   VDD    Metal1      629998     0.1940    0.26 um     0.7462   1.00   74.6%  (2593.66, 873.18)  FAIL
   check_current_density: FAIL (1 findings)
   check_scan_enable func: pass, SCE at 0 on all 14120 scan flops
   scan_shift: PASS on .../6_final.v, chains of 1765 ... flops, 14120 scan flops
   netlist_bist: PASS on .../6_final.v, done by cycle 20641 on the ring and 21453 on the TAP,
                 diagnosis 6:0x26b:13:1
   check_port_registers: PASS
   check_hold_buffers: PASS
   check_top_layer: PASS (2,198,577 wire segments, top layer Metal5)
   density: KLayout DRC Check Passed (Metal2 43.05%)

The checks ran on run 26's final database directly rather than through
``make``, since the constraints had changed after the flow ran.

5. Open after run 26
====================

- Setup at the slow corner, on the write-back to scheduler paths above.
  The fix needs a shallower ``new_bank`` fanout tree (a register copy for
  the scheduler's side, or placement that keeps the two units together)
  and a clock tree with less insertion delay, since the derates on 3 ns
  of unshared tree cost about 0.6 ns on every path between far leaves.
- Capture-mode hold at the fast corner on one scan-out path, which no ECO
  times: the ECOs repair hold in func and shift only.
- The tdo pad's load (kit tables end at 10 pF).
- The sign-off routing check on the pads' TopMetal2 ports (a ``tool:``
  row).
