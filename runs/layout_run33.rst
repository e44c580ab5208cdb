.. ===========================================================================
.. layout_run33.rst : scaled estimates, count-field copies, gated roots
.. ===========================================================================

==============================================================
Scaled estimates, count-field copies and gated tree roots
==============================================================

1. Starting point
=================

Run 29 ("Count-field bank select, capture and sizing ECOs") missed setup
by 0.486 ns at the slow corner (160 endpoints), on paths from the
write-back unit's ``count_bank`` copy through five ``sg13g2_buf_16`` in
series, and on weak gates that the pre-route estimates had left on long
nets: its first extraction read -2.621 ns against -0.270 ns at global
routing. Its current-density check read 76.7% on a 0.26 um Metal1 piece.
Run 33 reruns the whole flow from synthesis with these changes:

- ``count_bank`` becomes one copy of the bank select for each group of
  four slots (commit a3087a4, an RTL change after the freeze with run 29's
  report as its reason), and the synthesis hook keeps ``new_bank`` as well
  as the copies (commit 0a5fab4, see section 2);
- every stage that repairs at the slow corner scales the signal wires'
  capacitance in its estimates by 1.37 (design review, finding L28);
- the setup ECOs remove chains of single-load buffers whose end misses
  setup (commit d583cbf, section 3);
- a last ECO stage, 5_9, moves a gated branch's root buffer beside its
  clock gate (commit e73b685, section 4);
- the current-density check judges the grid solver's merged nodes at the
  rail's width (commit 3d97751, section 6).

The flow ran at 12 threads. Stages 1 to 5_8 ran with the inputs of commit
d583cbf, and 5_9, fill and GDS with those of commit e73b685, whose other
stage inputs are the same.

2. A first attempt, stopped after the tree
==========================================

The first attempt (commit a3087a4 alone) was stopped in its hold stages.
After the tree, its worst setup paths started at ``count_bank[7]``,
through eight placement buffers in series (2.6 ns). A trace of the buffer
trees on the tree stage's database showed why:

.. code-block:: text

   TREE u_core.u_decoder.u_writeback.count_bank\[5\]$_DFFE_PN0P_ depth 0 leaves 3 buffers 0
   TREE u_core.u_decoder.u_writeback.count_bank\[6\]$_DFFE_PN0P_ depth 11 leaves 1850 buffers 309
   TREE u_core.u_decoder.u_writeback.count_bank\[7\]$_DFFE_PN0P_ depth 13 leaves 586 buffers 97

The netlist held no ``new_bank`` register. Synthesis had merged it into
the last copy, which the hook kept, so that copy drove the whole record
multiplexer. Run 29's netlist holds no ``new_bank`` either, so its single
copy had done the same. With ``new_bank`` kept too, the netlist has both:
``new_bank`` drives the record multiplexer (about 2,450 loads) and each
copy 3 to 15 loads, and no count-field path is among the worst after the
tree.

3. Stages
=========

=================================== ==========================================
Stage                               Result
=================================== ==========================================
synthesis (115 s)                   ``new_bank`` and 8 ``count_bank``
                                    registers kept
floorplan, pads, macros, scan, grid 17 s
global and detailed placement       255 s and 327 s; worst slack -1.40 ns
                                    in timing-driven placement (-0.64 ns
                                    in run 29, unscaled)
clock trees and repair              setup -1.238 ns before and -0.433 ns
(4_1 to 4_7, 778 s)                 after repair, on the scaled estimate;
                                    the worst functional paths run from
                                    ``u_writeback.index[1]`` to ``floor``
global routing (531 s)              no overflow, Metal2 at 44.2%; setup
                                    -2.449 ns before and -0.684 ns after
                                    repair and antenna diodes
detailed routing (2,031 s)          40,318 violations after the first
                                    iteration, none after the sixth
setup ECO, slow (func, 867 s)       -0.153 ns (TNS -0.29) on the first
                                    extraction; +0.005 ns in the resizer's
                                    view after 2 resized cells; 124 hold
                                    buffers for -0.917 ns of slow-corner
                                    hold; no buffer chain missed setup
hold ECO, fast (func, 902 s)        hold -0.009 ns before
hold ECO, slow (shift, 492 s)       hold -0.130 ns before; 17 hold buffers
hold ECO, fast (shift, 474 s)       hold -0.063 ns before
hold ECO, fast (capture, 626 s)     hold +0.038 ns before; nothing inserted
setup ECO, slow, sizing (649 s)     -0.232 ns before, on one endpoint (the
                                    rx_data[4] scan input, section 5);
                                    +0.005 ns after 2 resized cells
gated tree roots (499 s)            one root moved, 276 um (section 4)
fill and GDS                        18 s and 118 s
=================================== ==========================================

The stages from synthesis to GDS took 9,046 s (run 29: 11,189 s).

The first extraction of the routed chip read -0.153 ns of setup, where run
29's read -2.621 ns (TNS -2,777 ns), so the scaled estimates let the
repairs before routing see the long nets that sign-off times. The repair
at global routing left the one path that it could not mend with a chain
of eleven ``sg13g2_buf_1``, each driving only the next and all within
20 um, which took 1.4 ns of it:

.. code-block:: text

   0.09   10.46 ^ _287445_/Y (sg13g2_nand2_2)
   0.16   10.62 ^ rebuffer80278/X (sg13g2_buf_1)
   0.15   10.77 ^ rebuffer80277/X (sg13g2_buf_1)
   ...
   0.11   11.80 ^ rebuffer80269/X (sg13g2_buf_1)
   0.12   11.92 ^ place56840/X (sg13g2_buf_1)

The setup ECOs now remove such chains when their end misses setup, which
was tried on run 29's routed database (one chain of three). In run 33 no
chain was left on a failing path at the first extraction.

4. Gated tree root
==================

A sign-off run of the slack, electrical, clocks and routing checks on the
5_8 database failed the port skew of one register in shift and capture:

.. code-block:: text

   FAIL  clocks       52 of 56 items passed, 684 s
         fail port_skew/shift/slow_1p08V_125C/clk: 1.5289 ns (at most 1.2), u_core.u_decoder.u_history.backoff_store[190]$_DFFE_PP_/CLK at 4.584, mean 3.055; 1 of 9 port registers over
         fail port_skew/capture/slow_1p08V_125C/clk: 1.5289 ns (at most 0.5), ...

That register ends a scan chain, so it is a port register in the test
modes. It sits in the history store, whose clock gate (an
``sg13g2_slgcp_1``) drove 276 um of wire to the root buffer that the tree
builder had placed among the store's registers, 1.11 ns at the slow
corner. Paths into the store had at least 3.23 ns of setup slack and
paths out of it 2.79 ns, so stage 5_9 moves that root beside the gate and
routes its two nets again. The clocks check then passed all 56 items.

5. The rx_data[4] scan input
============================

The scan input of chain 4 runs from the ``rx_data[4]`` pad through the
shift-mode hold delay cells to ``u_prep.stage_tail[126]/SCD``. In func,
capture and bist, the constraints' bound between rx_clk and clk (9.615 ns,
clock latency ignored) also times this path, and it takes precedence over
the one-period relaxation that the constraints give every SCD in those
modes. The sizing ECO met it (-0.232 ns to +0.005 ns at the slow corner)
by speeding up two of the delay cells, which left hold in shift short:

.. code-block:: text

   fail hold/shift/typ_1p20V_25C: -0.042494 ns (at least 0), rx_data[4] to u_core.u_decoder.u_prep.stage_tail[126]$_SDFF_PP0_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.093853 ns (at least 0), rx_data[4] to u_core.u_decoder.u_prep.stage_tail[126]$_SDFF_PP0_/SCD

A delay cell costs about 1.7 times at the slow corner what it gives at the
fast one, so no delay on this path meets both bounds. The constraints
must exempt the SCD pins from the rx_clk to clk bound in the modes where
the scan enable is low, as they intend; that changes the constraints of
every stage and waits for the next whole run.

6. Sign-off
===========

The whole sign-off run with ``--record`` read commit a2a3998's pending
list on run 33's final database, with the machine otherwise running the
project's own checks and, during its LVS, the decoding power run, and it
printed SIGNOFF OPEN. Its row is the one in
``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 551 s
   OPEN  slack        76 of 78 items passed, 565 s
         fail hold/shift/typ_1p20V_25C: -0.042494 ns (at least 0), rx_data[4] to u_core.u_decoder.u_prep.stage_tail[126]$_SDFF_PP0_/SCD
         fail hold/shift/fast_1p32V_m40C: -0.093853 ns (at least 0), rx_data[4] to u_core.u_decoder.u_prep.stage_tail[126]$_SDFF_PP0_/SCD
   PASS  clocks       56 of 56 items passed, 1180 s
   PASS  rtl          6 of 6 items passed, 1381 s
   OPEN  routing      5 of 6 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 2581 s
   PASS  lvs          28 of 28 items passed, 3866 s
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: routing, slack, electrical;
           not applicable: frozen, rebuilt, levels, faults, record

The electrical item is the tdo pad's load and the routing item the bond
pads' TopMetal2 ports, both as in run 29. The figures of the sign-off run
and of the project's own checks are listed below, against run 29.

================================== ===================== ===================
Figure                             Run 29                Run 33
================================== ===================== ===================
logic cells (size check)           95,577                94,802
setup, worst of every mode, corner -0.486 ns, 160 ends   +0.005 ns
hold, worst                        +0.014 ns             -0.094 ns (shift,
                                                         fast, one end)
clock pin slew, typical            146.95 ps             142.39 ps
tdo pad load                       10.35 pF (fail)       10.35 pF (fail)
power, BIST of all ten macros      115.14 mW             115.72 mW
power, decoding                    98.56 mW              99.40 mW
IR drop, BIST                      1.02%                 1.02%
IR drop, decoding                  0.94%                 0.93%
DRC and LVS                        clean, 28 of 28       clean, 28 of 28
rtl and equiv                      6 of 6, 6 of 6        6 of 6, 6 of 6
coverage, lines and branches       99.0%, 97.5%          99.0%, 97.5%
mutants                            90%, 75%              90%, 75%
hold buffers                       1.81%                 1.78%
current density, worst             76.7% (fail)          53.3%
port registers, worst              328.9 um              328.9 um (tdo)
scan shift on the netlist          8 x 1,765 flops       8 x 1,766 flops
BIST on the netlist                21,453 cycles         21,453 cycles
Metal2 density with fill           43.06%                43.02%
standard cell area                 2,063,403 um2         2,117,403 um2
global routing, Metal2             44.1%                 44.2%
================================== ===================== ===================

The project's checks ran through ``make`` on run 33's final database:

.. code-block:: text

   VDD    Metal1      654730     0.2346    0.44 um     0.5332   1.00   53.3%  (433.15, 1137.78)  pass
   VSS    Metal1      629067     0.2274    0.44 um     0.5168   1.00   51.7%  (2656.51, 1632.96)  pass
   check_current_density: PASS
   check_scan_enable shift: pass, SCE at 1 on all 14128 scan flops
   scan_shift: PASS on .../6_final.v, chains of 1766 ... flops, 14128 scan flops
   netlist_bist: PASS on .../6_final.v, done by cycle 20641 on the ring and 21453 on the TAP
   check_port_registers: PASS (worst north 328.9 um tdo, west 325.0 um, east 43.1 um)
   check_hold_buffers: PASS (1.78%, limit 8.00%)
   check_top_layer: PASS (2,224,430 wire segments, top layer Metal5)

Run 29's current-density figure came from the check's reading of the
grid solver's EM file. At its worst item the file holds a slanted line
from the rail at (368.48, 1009.26) um to (368.56, 1010.00) um, inside a
cell's 0.26 um VDD pin stub, with the rail's 0.16 mA on it, and the
currents at that end and at the rail point (369.50, 1009.26) um each fail
to sum to zero while together they do. The solver had merged the nodes of
the cell's pin and written the merged node at one of its points. The check
now judges such a line at the width of the rail that holds or touches the
shapes at both of its ends (design review, finding L29). Read so, run 29's
worst Metal1 item is 49.6% on a 0.44 um rail, and every line over 50%
there had been such a line.

7. Open after run 33
====================

- Hold in shift on the ``rx_data[4]`` scan input (-0.094 ns, fast corner):
  the constraints must leave the SCD pins out of the rx_clk to clk bound in
  func, capture and bist, ahead of the next whole run (finding L32).
- The tdo pad's load (kit tables end at 10 pF).
- The sign-off routing check on the pads' TopMetal2 ports (a ``tool:``
  row, tried again with signoff 1.6d).
- The repair's fanout trees are chains: ``new_bank`` reaches its 2,450
  loads through up to 13 buffer levels. No such path misses setup now.
