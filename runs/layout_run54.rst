.. ===========================================================================
.. layout_run54.rst : the mended RTL laid out from synthesis
.. ===========================================================================

==================================================
Mended RTL laid out from synthesis (run 54)
==================================================

1. Starting point
=================

Commit e7c0acb mends six defects of the release RTL in ``cfg_ring``,
``frame_sched``, ``beam_writeback``, ``epoch_prep``, ``rx_receiver`` and
the BIST mode control, and adds one handshake signal (``tbl_taken``) from
the table port. The build folder of run 50 was not available, so run 54 is
a whole flow from synthesis in an empty build folder, from a clone of its
own, with every stage at the 12 threads of the Makefile's settings. No
flow setting changed before stage 5_9.

2. Placement to detailed routing
================================

Synthesis took 90 s and gave 215,296 cells in all. The stages ran as
follows:

.. code-block:: text

   TIMING mode=func wns=-0.541 tns=-56.511 whs=-0.665            placed (run 48: -0.389)
   TIMING cts_slow_repaired setup WNS -0.701 TNS -1.174 hold WNS -0.257
   TIMING cts_fast_repaired setup WNS 1.565 TNS 0.000 hold WNS 0.049
   Metal2          497352        239014           48.06%             0 /  0 /  0
   TIMING grt_repaired setup WNS -0.910 TNS -15.916 hold WNS 0.130 TNS 0.000
   TIMING grt_antenna setup WNS -0.908 TNS -16.975 hold WNS 0.130 TNS 0.000
   5_2 route   48,169 violations after the first iteration, none after the fifth,
               antenna rounds of 42, 3 and 1 nets, 10,293,195 um of wire, 2,799 s

The placed figure lies beyond the 5% mark of -0.48 ns. CI's placement of
the same RTL (run 55) reads -0.284 ns, so the difference is the placer's
spread at 12 threads (physical flow document, section 7). The worst paths
after the tree and after global routing end at the enables of the working
beam's clock gates, as in run 50. Global routing left no overflow, hold
was met in every mode, and detailed routing was started.

3. ECO stages
=============

Each ECO stage opened on a fresh extraction of its input at its own
corner:

.. code-block:: text

   5_3 setup, slow, func       TIMING func_slow setup WNS -1.558 TNS -168.122 hold WNS 0.070
                               239 nets rerouted, 905 s
   5_4 hold, fast, func        TIMING func_fast setup WNS 3.595 hold WNS -0.041 TNS -0.087
                               tx_data[0] output hold +0.208 ns, 104 nets rerouted, 852 s
   5_5 hold, slow, shift       TIMING shift_slow setup WNS 2.550 hold WNS -0.394 TNS -11.258
                               122 nets rerouted, 464 s
   5_6 hold, fast, shift       TIMING shift_fast setup WNS 5.786 hold WNS -0.321 TNS -9.403
                               204 nets rerouted, 845 s
   5_7 hold, fast, capture     TIMING capture_fast setup WNS 3.864 hold WNS 0.044
                               nothing changed, 74 s
   5_8 sizing, slow, func      TIMING func_slow setup WNS -0.760 TNS -0.823 hold WNS 0.123
                               99 cells sized up, 190 nets rerouted, -0.190 ns estimated, 873 s

The first extraction's worst paths ran through weak cells on long routed
nets (an ``sg13g2_or4_1`` at 2.43 ns, an ``sg13g2_nor2_1`` at 2.17 ns),
which stage 5_3 sized. Stage 5_8 opened on two endpoints, both clock-gate
enables of the working beam:

.. code-block:: text

   0.15    9.92 ^ place63484/X (sg13g2_buf_1)
   1.81   11.73 v _390083_/Y (sg13g2_nand3_1)
   0.67   12.40 v wire87355/X (sg13g2_buf_8)
   0.02   12.43 v u_core.u_decoder.u_beam.g_bank[2].g_slot[15].u_word0_gate.u_cell/GATE (sg13g2_slgcp_1)
          -0.76   slack (VIOLATED)

The ``sg13g2_nand3_1`` drives 275 um of wire into a repeater that stands
381 um from the gate. The kit has no stronger three-input NAND, so the
sizing stages cannot mend it, and the resizer's buffering move had failed
on this net in stage 5_3 (RSZ-0075). Stage 5_9 therefore now also moves
each lone repeater of a clock-gate enable beside its weak driver, and puts
a new ``sg13g2_buf_8`` beside each weak driver that drives an enable over
more than 300 um itself (commit e97cbdb). On the database of stage 5_7
that step found 38 repeaters and 14 such drivers, and legalizing the 52
cells moved none more than 13.4 um.

Stage 5_9 moved the 38 repeaters and inserted the 14 buffers on its own
input, rerouted their 104 nets (1,092 violations after the first
iteration, none after the fourth, one antenna round of 5 nets) in 835 s.
The extraction of its result opened stage 5_10 with setup met:

.. code-block:: text

   5_9 gates and enables       38 repeaters moved, 14 buffers inserted, 104 nets rerouted
   5_10 sizing to 0.25 ns      TIMING func_slow setup WNS 0.055 TNS 0.000 hold WNS 0.189


Stage 5_10 sized 19 cells and swapped 11 pin pairs to reach +0.250 ns in
its own view, and rerouted 38 nets. Fill took 11 s and GDS 86 s.

4. First sign-off and the clock input
=====================================

Run 56 was the sign-off of that database (``signoff run --record``, with
the project's own checks beside it). It was stopped after its timing and
electrical checks had reported, once the electrical failure below was
known, so its DRC, LVS, power, IR, crossings and clocks checks did not
finish and its own checks ran only as far as the pinout:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 742 s
   FAIL  electrical   29 of 37 items passed, 810 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_clk/p2c 528.1 fF (at most 511.9)
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_clk/p2c 1.467 ns (at most 1.2)
   PASS  slack        78 of 78 items passed, 853 s

Setup was met by +0.159 ns at the slow corner in func, capture and bist,
and hold by +0.029 ns (shift, fast corner). The failure is the same pin in
every mode. The tree builder places the roots of the register tree and of
the macro tree at their sinks' centre (x = 1,492 to 1,504 um, y = 1,508 to
1,561 um), about 1.1 mm below the north ``clk`` pad at y = 2,692 um, and
the pad's core pin drives that wire. Run 50's roots had left the pad just
inside its limit. Stage 5_11 (commit 7af3a3d) inserts an
``sg13g2_buf_16`` at the pad's core pin, which takes both roots, and
reroutes the two nets. Being ahead of both trees, it delays every ``clk``
sink alike. It was placed at (1,436, 2,446) um, inside the core's north
edge.

Stage 5_11 rerouted its two nets clean (5 violations after the first
iteration, none after the second, no antenna). Fill and GDS followed.

5. Sign-off
===========

Run 57 is the sign-off of the final database, from the run's clone at
commit 7af3a3d: ``signoff run signoff/ctcdec.toml --record`` (2,575 s),
with the project's own checks run beside it, as ``make own-checks`` runs
them, and the current-density check after it on its IR output. It wrote
its row of ``runs/signoff.csv`` and gave:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 793 s
   PASS  electrical   37 of 37 items passed, 886 s
   PASS  slack        78 of 78 items passed, 937 s
   PASS  clocks       53 of 53 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 1256 s
   OPEN  routing      5 of 6 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 2019 s
   PASS  lvs          28 of 28 items passed, 2564 s
   OPEN  goals        4 of 6 items passed, 0 s
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: routing, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The open items are the pending rows: the routing ``tool:`` row (the 34
bond-pad port shapes on TopMetal2) and the two frame-cost goals. The
worst paths of each mode are in ``runs/paths_run54.txt``. The table
compares the figures with run 50's on the release RTL.

====================================== ================== ==================
Figure                                 Run 50             Run 57
====================================== ================== ==================
setup, slow corner                     +0.143 ns          +0.228 ns
hold                                   +0.050 ns          +0.039 ns
clock pin slew, typical corner         128.76 ps          142.48 ps
logic cells, buffers and ties aside    108,761            108,240
cell area                              2,281,130 um2      2,256,200 um2
wire length                            10,215,000 um      10,282,000 um
power, BIST of all ten macros          117.87 mW          117.9 mW
power, decoding                        103.75 mW          103.67 mW
IR drop, VDD and VSS (BIST)            1.01%, 0.97%       1.01%, 0.98%
current density, worst                 55.8%              69.4%
hold buffers                           1.46%              1.51%
scan flops, chains                     14,340 in 8        14,351 in 8
====================================== ================== ==================

The project's own checks all passed:

.. code-block:: text

   PASS  pinout                 64 pads match the allocation
   PASS  power-decoding         103.67 mW, IR drop 0.934% and 0.955%
   PASS  scan-shift             chains of 1,793 and 1,794 flops, 14,351 scan flops
   PASS  netlist-bist           done by cycle 21,453 on the TAP, diagnosis 6:0x26b:13
   PASS  check-bsdl             29 cells, 60 patterns, 5,399 TCK cycles
   PASS  check-final-chains     1,793 to 1,794 flops, 0.06%, 10 lockups
   PASS  check-hold-buffers     1.51% (limit 8%)
   PASS  check-final-ports      328.9 um worst (north), 43.1 um east
   PASS  check-top-layer        no wire above Metal5 in 2,513,053 segments of 151,513 nets
   PASS  check-scan-enable      SCE as each mode requires on all 14,351 scan flops
   PASS  four-state-final       no unknown control output after reset
   PASS  check-current-density  69.4% worst, VDD Metal1 rail at (413.0, 1069.7) um

The current density's worst rail stands at 69.4% of the DC limit at 1.25
times the BIST load, under the 70% mark but with little margin (run 50:
55.8%). It was not traced further. The hand-off views were not built from
this database (``make handoff`` was not run), and no clean clone repeated
this sign-off.
