.. ===========================================================================
.. layout_first_pass.rst : clock trees, repair and routing, first pass
.. ===========================================================================

==========================================
Clock trees and routing, first pass
==========================================

1. Starting point
=================

The flow ended at detailed placement, timed with ideal clocks at the slow
corner (func WNS +0.004 ns, hold -0.688 ns before repair). This record
covers the stages added after it: clock trees, repair at each corner,
global routing and detailed routing. Every run used 8 threads on the
netlist of commit 4d2f4a3's RTL, which did not change.

2. Two corners in one session
=============================

The first tree was built and repaired with the slow and fast views loaded
together, as the stock flow does. Hold read -6.88 ns at every ``tx_*`` pin.

.. code-block:: text

   TIMING cts_tree setup WNS -2.739 TNS -398.071 hold WNS -6.883 TNS -198.190
   Endpoint: tx_data[3] (output port clocked by tx_clk)  Corner: fast
      4.91   10.42 ^ u_pad_tx_clk/pad (sg13g2_IOPadOut30mA)
     -6.80   slack (VIOLATED)

The clock side of that path carries the slow corner's pad delay (4.91 ns)
against fast data (1.39 ns). With both views loaded, the forwarded clock's
latency mixes the corners. Each repair session now loads one corner:
setup and hold at the slow corner in ``cts_repair.tcl``, hold at the fast
corner in ``hold.tcl``.

3. Hold at the tx pins
======================

In single-corner sessions the ``tx_*`` hold was real: -2.00 ns at the slow
corner and -1.18 ns at the fast one. The data leave on the ``clk`` edge that
raises ``tx_clk``, and the pad's falling data edge (3.94 ns) is faster than
its rising clock edge behind the divider (4.91 ns). ``repair_timing`` left
these endpoints (RSZ-0064), because it does not buffer ahead of a pad. The
flow now adds ``sg13g2_dlygate4sd3_1`` cells on each output register's own
net until the pin has 0.1 ns. The first version placed them ahead of the
pad, where they also delayed the boundary-scan paths from ``tck`` and broke
their 19.23 ns bound by 2.94 ns, so they moved to the register's net.

.. code-block:: text

   PAD HOLD tx_valid slack 0.310 after 1 delay cells      (slow)
   PAD HOLD tx_data[3] slack 0.188 after 2 delay cells    (slow)
   PAD HOLD tx_valid slack 0.101 after 1 delay cells      (fast)

4. Scan enable left unbuffered
==============================

The first global routing warned of one net with 14,293 pins.

.. code-block:: text

   [WARNING GRT-0281] Net _087980_ has a large fanout of 14293 terminals.
   sigtype SIGNAL iterms 14293   DRIVER _336941_ sg13g2_inv_1   SCE 14292 Y 1

This is the scan enable. The functional constraints hold test mode at 0,
so the net is constant and repair never saw it, and shift paths got no
hold repair. The flow now reads ``func.sdc`` with ``flow_modes_free`` set,
which leaves test and BIST mode free. Timed that way, three kinds of paths
that exist only in test mode failed as functional crossings, and the flow
alone cuts or widens them (``flow_exceptions`` in ``flow/corners.tcl``).

======================================================= ========= ==========================
Path                                                    Slack     Flow setting
======================================================= ========= ==========================
``u_tap.test_mode`` to 13,740 SCE and 2,890 reset pins  -5.07 ns  ``tck`` to ``clk`` bounded
``rx_valid`` to the clock gates' SCE                    -4.37 ns  false path
``rst_n`` through the test bypass to the resets         -2.24 ns  40 ns as in capture
======================================================= ========= ==========================

The first row needed a change of ``constraints/common.sdc``, where the
``tck`` to ``clk`` bound already stood for capture and shift. Global
placement's own repair then buffered the scan enable.

5. Port registers
=================

The new port-register check found 165 registers beyond 400 um from their
pads, the worst 2,316 um (``ring_load``). The registers are now fixed in
ranks beside their pads during global placement. The check passes with the
worst register at 328.9 um on the west and north sides and 43.1 um on the
east.

6. Figures of the current pass
==============================

The tree has 979 leaf buffers on the ``clk`` register tree (7,041 direct
sinks, depth 12 to 13) and 71 on the tree of the SRAMs and clock gates
(depth 8). Timing through the stages at the corner of each session is
listed below in ns.

====================== ======= ========= ======== ==========
Stage                  Corner  Setup WNS Setup TNS Hold WNS
====================== ======= ========= ======== ==========
tree built             slow    -0.768    -184.5   -1.878
setup and hold repair  slow    -0.081    -0.14    -0.003
hold repair            fast    +1.404    0        +0.050
global route           slow    -1.842    -94.9    -0.043
after repair at grt    slow    -0.280    -0.83    -0.043
after antenna repair   slow    -0.281    -0.85    -0.033
====================== ======= ========= ======== ==========

Hold repair added 276 buffers at the slow corner and 847 at the fast
one, 1.58% of the cell area on the hold-check count of an earlier pass.
Global routing ended with no overflow on any layer (Metal2 46%, Metal3 43%,
Metal4 28%, Metal5 19% of the derated capacity), 2,138 diodes at the SRAM
edges and no antenna violation after two repair rounds.

The sign-off tool's checks that need no routing were run on the
global-route database, with the lockup and scan-out nets renamed as the
fill stage does. Placement, macros and grid passed every item, structure
and equiv passed every item but their pending rows, and crossings passed
16 of 17 once the boundary-scan, BIST-program and ``trst_n`` crossings were
listed. The seventeenth is the lockup latch behind
``u_rx_reset.u_sync.stage[0]`` (finding L6 of the layout review).

7. Detailed routing
===================

Detailed routing converges slowly. Each iteration took 4 to 25 minutes at 8
threads, and the numbers of violations after each are listed below.

========= ==========
Iteration Violations
========= ==========
0         46,538
1         13,150
2         11,895
3         1,517
4         642
5         401
6         272
7         192
8         173
9         138
10        103
========= ==========

After iteration 0 most were Metal2 spacing (9,799) and shorts (7,437).
The router's report after iteration 10 holds 97 spacing markers and 6
shorts, nearly all on Metal2 in the working-beam banks around (1,000 to
1,100, 1,800 to 1,900) um and at (567, 2,259) um, and nearly all between a
gated clock net of a beam slot and a signal net.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_016096_ net:clknet_1_0_0_u_core.u_decoder.u_beam.g_bank\[2\].g_slot\[2\].u_count_gate.gated_clk
     bbox = (1017.7350, 1804.8400) - (1017.7350, 1805.0150) on Layer Metal2

Binning the standard cells of the global-route database in 40 um squares
gives 83 squares at or above 90% utilization, against a placed average of
60%, and the beam banks are among them. The clock nets there carry the
tree builder's default non-default rule, which widens their spacing. The
next pass is to build the tree with ``-apply_ndr none`` below the root and
to pad the cells in detailed placement; neither has been run. The run was
stopped in its eleventh iteration when the working session ended, so the
ECO stages, filler cells, GDS and the sign-off checks of the routed layout
did not run on this pass.
