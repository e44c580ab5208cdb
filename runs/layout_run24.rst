.. ===========================================================================
.. layout_run24.rst : resynthesis, scan-pin constraints and ECO design rules
.. ===========================================================================

======================================================
Resynthesis, scan-pin constraints and ECO design rules
======================================================

1. Starting point
=================

Run 23 ("Routed ECOs, power workloads and metal fill") left these sign-off
items open: setup at -0.795 ns (181 endpoints in func and bist, 82 in
capture), the ``rx_ready`` pin at -0.105 ns, 63 pins over their slew limit
at the slow corner with the frame buffer's ``A_DIN[13]`` at 1.72 ns against
0.595 ns, three boundary-scan clock pins at up to 184.5 ps at the typical
corner, and the rtl check with 1,094 registers and 156 macro inputs
unmatched. Each fix below was first tried on run 23's databases, and
run 24 then reran the whole flow from synthesis with all of them.

2. Trials on run 23
===================

rtl check on a trial synthesis
------------------------------

A synthesis with ``-nofsm`` and ``keep`` on every flip-flop (design review,
finding L17) was linked into a database of its own and given to the rtl
check alone (``signoff run --only rtl`` with a scratch configuration that
points ``files.odb`` at it, outside the repository):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 114 s

On run 23's final netlist the same check had left 1,094 of 14,582
registers and 156 of 1,792 macro inputs unmatched, after 1,662 s.

Scan-pin exceptions
-------------------

The new constraints (findings L15 and L16) were timed on run 23's final
database with ``signoff run --only slack,sdc,constrained,exceptions`` in
three rounds:

- A false path to the scan flops' ``SCD`` pins in func, bist and capture
  removed the bound of the crossings into them: the lockup latches pass
  from one clock tree to another, and a false path overrides a maximum
  delay.

  .. code-block:: text

     FAIL  constrained  30 of 33 items passed
        fail crossings/func: rx_clk to clk: no bound on the paths to
        u_core.u_decoder.u_beam.g_bank[0].g_slot[2].score_bits[1]$_DFF_P_/SCD, ...
        rx_clk to ring_clk: no bound on the paths to u_core.u_ring.reply[5]$_DFFE_PN0P_/SCD

- A multicycle path of 2 on the same pins, with the hold at its default
  start clock, moved the hold check of the one ``rx_clk`` (10 ns) to
  ``ring_clk`` (50 ns) path by launch periods:

  .. code-block:: text

     fail hold/func/slow_1p08V_125C: -31.801 ns (at least 0),
          scan_chain7_lockup0/Q to u_core.u_ring.reply[5]$_DFFE_PN0P_/SCD

- With the hold counted at the capture end (``-hold 1 -end``) every hold
  check passed again (worst +0.054 ns), constrained and exceptions passed,
  and setup on run 23's unchanged layout fell from 181 to 83 failing
  endpoints in func and bist, and from -0.466 to -0.184 ns in capture.
  Exceptions lists the multicycle paths as in need of the project's proof;
  ``make check-scan-enable`` is that proof:

  .. code-block:: text

     check_scan_enable func: pass, SCE at 0 on all 14029 scan flops
     check_scan_enable bist: pass, SCE at 0 on all 14029 scan flops
     check_scan_enable capture: pass, SCE at 0 on all 14029 scan flops
     check_scan_enable shift: pass, SCE at 1 on all 14029 scan flops

  It fails on the functional constraints without their case analysis and
  on the shift constraints checked for 0:

  .. code-block:: text

     check_scan_enable func_bad: FAIL, 14029 of 14029 scan flops do not hold SCE at 0:
        u_core.u_beam_store.rdata[0]$_DFF_P_/SCE=X, ...
     check_scan_enable shift_as_0: FAIL, 14029 of 14029 scan flops do not hold SCE at 0:
        u_core.u_beam_store.rdata[0]$_DFF_P_/SCE=1, ...

Slew on the extracted parasitics
--------------------------------

The ECO's ``repair_design`` ran with the extracted parasitics loaded and
reported ``EST-0027 no estimated parasitics. Using wire load models``: it
does not read them. With placement estimates the frame buffer's
``A_DIN[13]`` read 0.41 ns, against 1.72 ns extracted. Its net, driven by
an ``sg13g2_buf_1`` at (391, 1418) to the pin at (592, 1395), was routed
over 1,145 um (Metal2 440, Metal3 241, Metal4 463 um) for a 225 um span;
the worst other net, ``_053474_``, ran 1,286 um for 201 um, 844 um of it
on Metal5. Both end at the frame buffer's pin edge.

Clock sinks on trunks
---------------------

``u_core.u_bsr.cells[1]`` (248 ps at the slow corner) hangs on
``clknet_4_1_1_tck_in``, a trunk from an ``sg13g2_buf_16`` that also feeds
five leaf buffers and a diode, 0.45 pF over about 1,500 um. The ECO had
already sized that driver up, and nothing else was left to size.

``rx_ready`` pin
----------------

The path from the ``rx_ready`` register to its pin runs through the
boundary-scan mux ``_268749_`` (``sg13g2_a21oi_2``) at (911, 2011), 520 um
from both its register at (370, 2393) and the pad's buffer at (381, 2071):
the mux and its input inverter took 0.68 ns into 123 fF and 85 fF of wire,
and the pin missed by 0.105 ns.

3. Run 24
=========

Run 24 is the whole flow from synthesis, 12 threads, built from a tree
that holds the flow of commit 39d45de without the selective keep, the
per-sink clock-pin repair, the second setup ECO, the rx_clk pad buffer and
the scan-data bound (that tree is not kept in the history). The stage
times and the flow's own figures are listed below.

=================================== ==========================================
Stage                               Result
=================================== ==========================================
synthesis (146 s)                   4,404,428 um2 with macros (run 23:
                                    4,368,104); 14,216 scan flops
global placement (353 s)            175 port registers and output-pad cells
                                    held at their pads
clock trees and repair              setup -0.853 ns after repair, on the
(4_1 to 4_7, 1,380 s)               flow's free-mode view, which still times
                                    the scan-data pins
global routing (593 s)              no overflow, Metal2 at 44.3%; design rules
                                    repaired on its estimates (21 slew, 7
                                    capacitance violations, 21 buffers);
                                    setup -2.325 ns before and -0.318 ns after
                                    repair
detailed routing (3,049 s)          39,638 violations after the first
                                    iteration, none after the seventh; 44,
                                    then 2 antenna nets repaired and routed
                                    again
setup ECO, slow (func, 1,323 s)     -2.173 ns (TNS -268.5) on the extraction
                                    of the routed chip; 23 limit buffers, 7
                                    clock drivers sized up, 2 sink buffers;
                                    -0.233 ns in the resizer's own view after
                                    278 resized cells and 66 pin swaps
hold ECO, fast (func)               hold -0.083 ns before, 3 hold buffers
hold ECO, slow (shift)              hold +0.043 ns before; 1 limit buffer,
                                    3 clock sink buffers
hold ECO, fast (shift)              hold -0.090 ns (49 endpoints) before
fill and GDS                        164 s; the four extractions
                                    and ECOs took 3,561 s
=================================== ==========================================

The setup ECO's first reading of the routed chip was dominated by
``u_sched.frame_delay`` to the sorter's clock-gate enables (-2.17 ns), a
path of ``sg13g2_buf_1`` placement buffers into a ``sg13g2_nand4_1`` that
took 2.11 ns, and by ``rx_data[4]`` to the first scan flop of chain 4
(-1.07 ns), which the crossing from ``rx_clk`` to ``clk`` bounds to the
``clk`` period. The ECO sized both out of the worst paths.

The project's own checks on the final database, all passed:

.. code-block:: text

   hold buffers  2083
   cell area     2078643.8 um2 (134877 cells)
   share         1.64% (limit 8.00%)
   worst west    325.0 um  rx_first (u_core.u_rx.index\[1\]$_DFFE_PN0P_), limit 400.0 um
   worst east     43.1 um  tx_clk (u_core.u_tx.tx_clk$_DFF_PN0_), limit 400.0 um
   worst north   328.9 um  tdo (u_core.u_tap.tdo_en$_DFF_NN0_), limit 400.0 um
   utilization 63.9% (cells 2078644 um2, macros 1307322 um2, core 5299434 um2)
   check_scan_enable func: pass, SCE at 0 on all 14216 scan flops
   check_scan_enable bist: pass, SCE at 0 on all 14216 scan flops
   check_scan_enable capture: pass, SCE at 0 on all 14216 scan flops
   check_scan_enable shift: pass, SCE at 1 on all 14216 scan flops
   nets 134340, wire segments 2188570, top layer Metal5
   scan_shift: PASS on 6_final.v, chains of 1777 1777 1777 1777 1777 1777 1777 1777 flops,
      14216 scan flops
   netlist_bist: PASS on 6_final.v, done by cycle 20641 on the ring and 21453 on the TAP
      (stuck run 20641 and 21453), diagnosis 6:0x26b:13:1
   Metal2     Density % = 43.03%  [Min = 35.00%,  Max = 60.00%]
   VDD    Metal1      637029     0.1784    0.26 um           0.6861   1.00   68.6%  (385.93, 1000.96)  pass
   check_current_density: PASS

The current density reads the sign-off run's BIST currents at 1.25 times.
Its worst, a Metal1 rail at 68.6% of the DC limit against the 70% target,
is up from 65.1% in run 23; run 24 has 0.9% more cell area and 1.3 mW more
BIST power. The rail's current has not been traced to its cells.

4. Sign-off of run 24
=====================

``signoff run signoff/ctcdec.toml --record`` ran every check on run 24's
GDS in 4,181 s and gave SIGNOFF FAIL, 22 passed. Its lines, shortened:

.. code-block:: text

   FAIL  size         1 of 2 items passed
         fail cells: 96236 cells (at most 96000), buffers and ties aside; 64000 planned
   FAIL  crossings    16 of 17 items passed
         fail synchroniser/u_core.u_rx.wr_gray: u_core.u_rx.wr_bin[5], u_core.u_rx.hdr_bin[5],
              u_core.u_rx.drops[15]: matches no crossing that an earlier entry has not taken
   OPEN  electrical   21 of 37 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_rx_clk/p2c 1.278 ns (at most 1.2)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.035e+04 fF
   OPEN  slack        75 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.26355 ns (at least 0),
              u_core.u_decoder.u_writeback.index[0]$_DFFE_PN0P_/Q to
              u_core.u_decoder.u_writeback.beam_floor[8]$_DFFE_PN1P_/D; 105 of 30100 endpoints miss
   FAIL  clocks       56 of 57 items passed
         fail pending/*: nothing fails under the pending row ctcdec:clocks: remove the row
   FAIL  rtl          6 of 7 items passed
         fail pending/*: nothing fails under the pending row ctcdec:rtl: remove the row
   PASS  power        6 of 6 items passed
   OPEN  routing      5 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3167 s
   PASS  lvs          28 of 28 items passed, 4181 s
   SIGNOFF FAIL ctcdec (not signed off): 22 passed; failed: size, rtl, crossings, clocks;
           open: routing, slack, electrical

The rtl and clocks checks found nothing under their pending rows: every
real item passed. The crossings entry named the binary top bits that
synthesis had merged with their Gray bits up to run 23; with every
flip-flop kept, the Gray bits cross alone, and the entry now names only
them (``signoff run --only crossings``: ``PASS crossings 17 of 17 items
passed``). Size is new: keeping every flip-flop costs 1,938 logic cells
over run 23 and puts synthesis 236 cells over its ceiling (design review,
finding L22).

======================================= ========================= =========================
Figure                                  Run 23                    Run 24
======================================= ========================= =========================
setup, slow corner                      -0.795 ns, 181 endpoints  -0.264 ns, 105 endpoints
rx_ready pin                            -0.105 ns                 met
hold, worst of every mode and corner    +0.051 ns                 +0.046 ns
clock pin slew, typical                 184.5 ps (3 pins over)    128.9 ps
pins over slew, capacitance, slow       63, 7                     1 (rx_clk p2c), 1 (tdo)
rtl check                               1,094 registers unmatched 6 of 6 items pass
logic cells                             94,298                    96,236 (ceiling 96,000)
power, BIST of all ten macros           114.96 mW                 116.26 mW
IR drop, VDD and VSS                    1.05%, 1.03%              1.05%, 1.04%
LVS, DRC                                pass, pass                pass, pass
======================================= ========================= =========================

The pending rows for rtl and clocks were then removed, rows for size and
the new electrical and slack figures written, and the crossings entry
corrected, and the whole sign-off ran again on the same GDS, without
``--record`` (``--out build/signoff/ctcdec_b``, about 3,900 s beside a
clean-clone CI run and the decoding power run):

.. code-block:: text

   OPEN  size         1 of 2 items passed
   PASS  crossings    17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          28 of 28 items passed, 3620 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: size, routing, slack, electrical;
           not applicable: frozen, rebuilt, levels, faults

Every miss now stands under a pending row. ``make power-decoding`` on the
same GDS gave 99.68 mW and static IR drops of 0.96% (VDD and VSS) with
decoding as the workload, against 116.26 mW and 1.05% for BIST, which stays
the sign-off workload.

5. What is left
===============

- Setup: the worst paths are ``u_writeback.index`` to
  ``u_writeback.beam_floor`` (-0.264 ns, through an ``sg13g2_nand2_2`` that
  drives 184 fF of wire in 0.75 ns) and ``u_writeback.new_bank`` to
  ``u_sched.fill_named`` (-0.204 ns), and ``rx_data[4]`` to the first scan
  flop of chain 4 (-0.051 ns), which the crossing from ``rx_clk`` to
  ``clk`` bounds. The flow repairs setup once, before the hold ECOs
  (finding L24).
- The rx_clk pad's output net (finding L23) and the tdo pad's load.
- The logic size (finding L22). After run 24 the keep was narrowed to the
  registers that synthesis had merged with an equal copy, named after the
  wires they drive. A trial synthesis with it, linked into a database of
  its own and checked with ``signoff run --only size,rtl``:

  .. code-block:: text

     PASS  size         2 of 2 items passed, 31 s
           (cells: 95326 cells (at most 96000), buffers and ties aside)
     PASS  rtl          6 of 6 items passed, 170 s

  The layout has not been rebuilt with it.
- The ECO's clock-pin repair took one sink per trunk net (finding L24).
  After run 24 it takes each sink behind a strongest driver in turn, and
  a second setup ECO follows the hold ECOs. On run 24's final database,
  with the limit lowered to 165 ps at the slow corner to make it act, the
  repair gave ``u_core.u_bsr.cells[7]``, on the trunk whose other sink run
  24 had buffered, a buffer of its own. Neither change has been through
  the flow.
