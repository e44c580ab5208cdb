.. ===========================================================================
.. layout_routed.rst : first routed chip and its sign-off run
.. ===========================================================================

==========================================
First routed chip and its sign-off run
==========================================

1. Starting point
=================

The first pass (run 17, "Clock trees and routing, first pass") reached
global routing with no overflow, but detailed routing stalled at about a
hundred Metal2 violations in the packed beam banks. Run 20 changed only
the clock tree, ran every stage to the GDS at 8 threads, and then ran the
whole sign-off (``make signoff``). Run 21 carries the fixes that the
sign-off reports called for. Both runs are on the frozen RTL.

2. Clock tree buffers
=====================

Left to choose, the tree builder had taken ``sg13g2_buf_16`` for 4,119
buffers, 0.187 mm2 or 9% of the cell area, and doubled the spacing of 653
clock nets. Binning the standard cells in 40 um squares showed where the
area went: the squares at or above 90% utilization rose from one after
detailed placement to 57 after the tree. Run 20 builds leaves and trunks
from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, the root from
``sg13g2_buf_16``, and applies no non-default rule.

The figures of the two passes are listed below.

============================================ ============ ============
Figure                                       Run 17       Run 20
============================================ ============ ============
clock buffers, ``buf_16`` / ``buf_8``        4,119 / 101  1,380 / 2,718
clock buffer area (mm2)                      0.187        0.127
40 um squares at 90% or more, after hold     57           38
setup at global route after repair (ns)      -0.281       -0.134
Metal2 usage at global route                 46%          44%
detailed routing, violations after iter. 0   46,538       37,986
detailed routing, last count                 103 (stopped) 0
============================================ ============ ============

3. Detailed routing
===================

Detailed routing converged in its fifth iteration, in 37 minutes. Three
rounds of antenna repair followed (56 nets, then 3, then none), each with
a detailed routing pass of 6 minutes. The whole stage took 70 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37986.
   [INFO DRT-0199]   Number of violations = 9249.
   [INFO DRT-0199]   Number of violations = 8489.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ANTENNA round 1: 56 nets
   ANTENNA round 2: 3 nets
   ANTENNA round 3: 0 nets

The extracted slow corner read -0.710 ns (TNS -20.9), all at the clock
gates of the beam slots, whose clock arrives at the top of their own
subtree. The setup ECO resized 42 cells and rerouted 170 nets, giving
+0.007 ns. The hold ECO at the fast corner added 8 buffers (-0.023 ns to
+0.023 ns). Filling placed 192,316 filler cells, and the GDS step took
228 s.

4. Sign-off run
===============

The whole sign-off ran on the run 20 GDS with decoding as the power
workload. Its verdicts are listed below. Placement, structure, antenna,
equiv, grid, parasitics, corners, macros, crossings and lvs fail only on their
pending rows, which named misses that no longer occurred and have since
been removed. The sdc check failed with no pending row.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 32 s
   FAIL  placement    3 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 76 s
   FAIL  structure    7 of 8 items passed, 91 s
   FAIL  antenna      1 of 2 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 333 s
   FAIL  equiv        6 of 7 items passed, 362 s
   FAIL  grid         11 of 12 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 966 s
   FAIL  parasitics   3 of 4 items passed, 994 s
   OPEN  gatesim      21 of 22 items passed, 1170 s
   OPEN  electrical   1 of 37 items passed, 1252 s
   OPEN  slack        63 of 78 items passed, 1358 s
   FAIL  corners      18 of 19 items passed, 1432 s
   PASS  constrained  33 of 33 items passed, 1433 s
   PASS  exceptions   3 of 3 items passed, 1434 s
   OPEN  clocks       52 of 56 items passed, 1434 s
   FAIL  sdc          33 of 41 items passed, 1437 s
   FAIL  macros       19 of 20 items passed, 1459 s
   FAIL  crossings    17 of 18 items passed, 1466 s
   OPEN  power        5 of 6 items passed, 1518 s
   OPEN  ir           0 of 1 items passed, 1518 s
   OPEN  routing      5 of 6 items passed, 1647 s
   OPEN  rtl          4 of 6 items passed, 1772 s
   FAIL  lvs          28 of 29 items passed, 4707 s

5. Findings and fixes
=====================

Port budgets at the pins
  The SDC counted every port delay from the registers' mean clock
  arrival, while the specification gives the interface budgets at the
  pads, and the sign-off tool times pad ports against the clock pin. The
  ``rx`` inputs sat 1.99 ns late and ``rx_ready``'s output budget was
  short by the same amount. Run 21 counts every port delay from the clock
  pin's edge.

Outputs through slow pads
  With budgets at the pins, ``rx_ready`` missed by 1.87 ns after the tree
  (pad 4.4 ns of its 6.7 ns into 10 pF, rx_clk tree 2.2 ns) and ``tdo``
  by 0.83 ns (tck tree 2.9 ns around the die). In run 21 their registers
  take the clock from a buffer or inverter on the clock pad's own net,
  placed beside them, and are listed as timing offsets.

Hold in the test modes
  The flow repaired hold under the functional constraints only. In shift
  the tester runs ``clk``, ``rx_clk`` and ``ring_clk`` as one clock, so
  the ring request synchronizer missed hold by 1.17 ns at the slow corner
  (95 endpoints). In capture the scan-out muxes pass the chains to the
  ``tx_data`` pins, and hold there missed by 2.57 ns. Run 21 repairs hold
  under the shift and capture constraints at both corners, with delay
  cells on the scan-out mux inputs for the pins.

Design rules
  36 of 37 electrical items failed. Setup repair had removed buffers and
  left nets of up to 25 loads, long wires gave slews over the SRAM input
  limits (1.37 ns at the frame buffer against 0.60 ns), and the tree
  builder left the ring_clk root buffer with 32 loads. Run 21 repairs the
  design rules before setup repair after the tree and in both ECOs, with
  margins for the tighter SRAM limits at the typical and fast corners, no
  longer removes buffers in later repair, and splits clock buffers over
  the fanout limit.

Gate simulation of the tap run
  The tap run failed on the final netlist after ``rst_n`` in test mode:
  the east-pin monitor was strict again while ``tx_data`` still carried
  the chain outputs, which the reset cleared between ``tx_clk`` edges. The
  scenario now leaves the pins unchecked until test mode ends. The RTL
  bench passes all 17 items with it, and gate simulation of the run 20
  netlists passes every run (``--only gatesim``, 22 of 23 items, the
  23rd being the pending row that named the miss).

Open after run 20
  The tdo pad's load (10.35 pF with its wire) lies beyond its delay
  tables' 10 pF. The power run cannot start, because the decoding
  workload runs ``ring_clk`` at 8.2 ns against the 50 ns that func signs
  off, and at 50 ns the workload does not end within its 6 ms watchdog
  (138 of 320 records), so IR drop is not known either. Four clock pins
  in the east port registers reach 277 ps of slew at the typical corner
  (limit 150 ps). The rtl check finds 1,094 of 14,582 registers whose next
  state it could not match to the RTL, with 212 RTL registers and 31
  netlist registers left without a partner; equiv, synthesized against
  final netlist, passes. LVS passes. The density deck finds Metal2 at
  29.64% over the die against a minimum of 35%, and 23 windows of 800 um
  on Metal2 to Metal4 under 25%, all over the core: the metal fill keeps
  1 um from the cells' TRANS marking (MFil.d), so it leaves the cell rows
  unfilled. The other rule decks had not ended after 100 minutes. The routing check counts the 34 signal ports,
  which are the bond pads' TopMetal2 openings, as wires above Metal5; the
  own check ``make check-top-layer`` finds no signal wire above Metal5.

6. Run 21
=========

Run 21 carries the fixes of section 5 from the clock tree on, at commit
7dcb9d7 (the placement of run 20 is unchanged apart from the pin-edge
constraints, which timing-driven placement reads). Its figures through the
flow are listed below, at the corner of each stage's session.

======================================= =========================================
Stage                                   Result
======================================= =========================================
clock tree                              ring_clk root split in 4 groups of 8,
                                        tdo and rx_ready on early branches
setup repair, slow                      -0.650 ns (rx_ready pin), 388 hold buffers
hold repair, fast                       +0.050 ns, 759 hold buffers
shift hold, slow                        -2.518 to +0.100 ns, 198 hold buffers
capture hold, slow                      -2.529 to +0.100 ns, 17 delay cells on
                                        the scan-out mux inputs
shift hold, fast                        -0.211 to +0.100 ns, 795 hold buffers
capture hold, fast                      -0.197 to +0.100 ns
global routing                          no overflow, setup -1.129 ns after repair
detailed routing                        39,066 violations after iteration 0,
                                        none after iteration 4, 65 minutes
setup ECO, slow                         -0.545 to -0.332 ns, 157 buffers from
                                        design-rule repair, 845 nets rerouted
hold ECO, fast                          -0.004 to +0.024 ns
======================================= =========================================

The worst setup path after global routing runs from ``rx_first`` to the
``rx_ready`` register: capture-mode hold repair, which sees the ``rx``
inputs change at the clock pin, put four delay cells on the segment of
``rx_first`` that the other receiver registers share, and the early
``rx_ready`` clock leaves that path no room for them. Hold repair in
capture needs the functional input budget as its setup guard, or the delay
cells belong on the branches to the later-clocked registers.

The sign-off checks of the layout and timing ran on the run 21 GDS
(``--only`` without the decks, power, rtl and the function checks that
CI runs). Their verdicts are listed below.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   FAIL  antenna      0 of 1 items passed (21 nets, worst ratio 773)
   PASS  crossings    17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   13 of 37 items passed
   OPEN  slack        63 of 78 items passed
   PASS  corners      18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   OPEN  clocks       52 of 56 items passed
   FAIL  sdc          41 of 42 items passed (only the pending row of run 20)

The pin-edge budgets pass the sdc check, gate simulation passes every run,
capture hold at the ``tx_data`` pins is met, shift hold fell from -1.174 ns
to -0.465 ns (8 endpoints from ``rx_first``), and ``rx_ready`` at its pin
from -1.87 ns to -0.125 ns. Setup at the slow corner is worse, -1.064 ns
over 1,348 endpoints against the flow's own -0.332 ns after the ECO: the
ECO rerouted 845 nets after design-rule repair and timed them with the
parasitics of the route before it. The ECOs also reran routing on those
nets without antenna repair, which left 21 antenna violations. SRAM input
slews on the bigram macros still reach 2.24 ns, and the hold miss at the
BIST program copy from the TAP (-0.270 ns in func) is unchanged. The next
pass is to extract again inside the ECO before judging it, to repair
antennas in the ECO as in routing, to buffer the SRAM inputs at their
pins, and to run capture hold repair with the functional input budget as
its setup guard.

7. Own checks of the routed chip
================================

The project's own checks ran on the run 20 and run 21 databases and
netlists, as listed below.

====================== ================================= =================================
Check                  Run 20                            Run 21
====================== ================================= =================================
scan shift             8 chains of 1,753 and 1,754       the same, pass
                       flops, 14,029 scan flops, pass
netlist BIST           done by cycle 21,453 on the TAP,  the same, pass
                       all ten macros pass, stuck bit
                       read back at macro 6, 0x26B,
                       bit 13
hold buffers           1,137 cells, 0.91% of the cell    2,144 cells, 1.70%
                       area (limit 8%)
port registers         worst 328.9 um (limit 400),       worst 328.9 um, utilization
                       utilization 63.1%                 63.5%
signal wires           none above Metal5                 none above Metal5
                       (2,152,256 segments)              (2,168,278 segments)
====================== ================================= =================================
