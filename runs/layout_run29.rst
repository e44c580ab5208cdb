.. ===========================================================================
.. layout_run29.rst : count-field bank select, capture and sizing ECOs
.. ===========================================================================

==================================================
Count-field bank select, capture and sizing ECOs
==================================================

1. Starting point
=================

Run 26 ("Selective keep, rx_clk pad buffer and ECO limits") left setup at
-1.279 ns at the slow corner (141 endpoints), almost all on paths from the
write-back unit's ``new_bank`` register to the scheduler, a capture-mode
hold miss of 0.047 ns at ``tx_data[3]``, a lockup latch's enable at
164.8 ps against 150 ps, and a Metal1 rail at 74.6% of its current limit.
Run 29 reruns the whole flow from synthesis with these changes:

- the write-back unit reads the slots' count fields through
  ``count_bank``, a copy of its bank select, kept by the synthesis hook
  (design review, finding L25; an RTL change after the freeze, listed in
  the README);
- the ECO's clock-pin repair reads the lockup latches' enables too (L27);
- a capture-mode hold ECO at the fast corner, stage 5_7 (L26);
- TopMetal1 straps at 63.0 um instead of 75.6 um (L29);
- a second slow-corner setup ECO with the resizer's sizing moves only,
  stage 5_8 (``flow/eco_sizing.tcl``). It was added while the run was in
  its ECOs, after the first setup ECO had left -0.49 ns; the flow stopped
  at fill for want of its database, and ``make gds`` went on from 5_8.

The flow ran at 12 threads with the stage inputs of commit 164a9aa
(commit 575de39 for the stages before 5_8, whose inputs are the same).

2. Stages
=========

=================================== ==========================================
Stage                               Result
=================================== ==========================================
synthesis (207 s)                   95,577 logic cells (size check: at most
                                    96,000), ``count_bank`` kept
floorplan, pads, macros, scan, grid 30 s
global and detailed placement       402 s and 114 s
clock trees and repair              setup -0.528 ns after repair on the
(4_1 to 4_7, 1,416 s)               flow's free-mode view, on one
                                    rx_clk to ring_clk scan path that
                                    sign-off's modes do not time; -0.165 ns
                                    in run 26
global routing (607 s)              no overflow, Metal2 at 44.1%; setup
                                    -1.928 ns before and -0.270 ns after
                                    repair and antenna diodes
detailed routing (3,047 s)          39,567 violations after the first
                                    iteration, none after the fifth
setup ECO, slow (func, 1,373 s)     -2.621 ns (TNS -2,776.6) on the
                                    extraction of the routed chip; 26 limit
                                    buffers, 7 clock drivers sized up;
                                    -0.400 ns in the resizer's own view
                                    after 331 resized cells and 104 pin
                                    swaps, no buffer inserted (RSZ-0075)
hold ECO, fast (func, 586 s)        hold +0.022 ns before; 1 limit buffer
hold ECO, slow (shift, 623 s)       hold +0.090 ns before; 1 limit buffer,
                                    1 clock sink buffer
hold ECO, fast (shift, 520 s)       hold +0.003 ns before; 1 hold buffer
hold ECO, fast (capture, 491 s)     hold +0.014 ns before; nothing inserted
                                    (RSZ-0064 within the 0.05 ns margin)
setup ECO, slow, sizing (1,221 s)   -0.489 ns (TNS -77.5) before, on the
                                    extraction; -0.157 ns in the resizer's
                                    own view after 92 resized cells and 77
                                    pin swaps; 182 nets routed again
fill and GDS                        15 s and 117 s
=================================== ==========================================

The setup figure of -2.621 ns on the first extraction, against -0.270 ns
after the repair at global routing, comes from weak gates that the
estimates had left on long nets: the worst path passes an
``sg13g2_a21oi_1`` into 149 fF (2.15 ns) and an ``sg13g2_inv_1`` into
268 fF (2.46 ns) on its way from the write-back state register to a
working-beam slot. A comparison of the global-route estimate of run 29
with its extraction (``estimate_parasitics -global_routing -spef_file``
on ``5_1_grt.odb`` against ``5_2_route_slow.spef``, scaled back to
nominal) gave, by estimated net capacitance:

.. code-block:: text

   est 0-0.01 pF:    n=81183  median ext/est=0.517  p90=0.908
   est 0.01-0.03 pF: n=20263  median ext/est=0.815  p90=1.176
   est 0.03-0.1 pF:  n=8945   median ext/est=1.046  p90=1.597
   est 0.1-0.3 pF:   n=1060   median ext/est=1.226  p90=1.663

So the long nets, on which setup turns, are estimated 20 to 40% light at
the slow corner once sign-off's factor of 1.12 is counted (design
review, finding L28).

3. Setup on the routed chip
===========================

The worst path after the ECOs runs from the new ``count_bank[1]`` to
``u_sched.fill_named[1]`` (-0.486 ns, 160 endpoints, 19.4 ns in all, in
func, capture and bist at the slow corner). The copy of the bank select
no longer passes ``new_bank``'s record-multiplexer tree, but the fanout
repair hung five ``sg13g2_buf_16`` in series on its decoded line (each
driving seven or eight loads and the next), and further on an
``sg13g2_nand4_1`` drives 65 fF (1.10 ns) and an ``sg13g2_o21ai_1`` 92 fF
(0.83 ns):

.. code-block:: text

   0.4422    3.5705 ^ u_core.u_decoder.u_writeback.count_bank[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   0.1137    3.6843 v _174250_/Y (sg13g2_inv_4)
   0.3780    4.0622 ^ _174251_/Y (sg13g2_nor2_2)
   0.2853    4.3476 ^ place65794/X (sg13g2_buf_16)
   0.1986    4.5462 ^ place65739/X (sg13g2_buf_16)
   0.1362    4.6823 ^ place65729/X (sg13g2_buf_16)
   0.1557    4.8380 ^ place65728/X (sg13g2_buf_16)
   0.1280    4.9660 ^ place65727/X (sg13g2_buf_16)
   ...
   1.0992    8.7604 v _180804_/Y (sg13g2_nand4_1)
   ...
   0.8332   10.9108 v _303699_/Y (sg13g2_o21ai_1)
   ...
            12.2731   data arrival time
            11.7876   data required time
            -0.4855   slack (VIOLATED)

The worst path of each mode and corner, from the sign-off's timing
tables (ns):

.. code-block:: text

   func, capture, bist  slow  setup -0.486  count_bank[1] -> u_sched.fill_named[1]
                              hold  +0.182  u_beam slot field -> next slot's scan input
                        fast  setup +2.891  rx_data[4] -> u_prep.stage_head[200] scan input
                              hold  +0.056  lane 3 out_cand[2] -> u_sorter.held[215] (func, bist)
                              hold  +0.014  u_tx.write_ptr[4] -> tx_data[4] pin (capture)
                        typ   setup +1.916, hold +0.113
   shift                slow  setup +1.990  u_tap.tdo -> tdo pin; hold +0.090 (rx drops Gray
                                            count -> ring synchronizer)
                        fast  setup +5.497, hold +0.056
                        typ   setup +4.320, hold +0.090

4. Sign-off
===========

The whole sign-off run with ``--record`` (run A) read commit 164a9aa with
the pending list of run 26 and gave SIGNOFF FAIL, 25 checks passed:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.035e+04 fF (at most 1e+04)
   OPEN  slack        75 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.48553 ns (at least 0), u_core.u_decoder.u_writeback.count_bank[1]$_DFFE_PN0P_/Q
              to u_core.u_decoder.u_sched.fill_named[1]$_DFFE_PN0P_/D; 160 of 29907 endpoints miss, by 19.4 ns in all
   FAIL  clocks       56 of 57 items passed
         fail pending/*: nothing fails under the pending row ctcdec:clocks: remove the row
   PASS  rtl          6 of 6 items passed, 1461 s
   OPEN  routing      5 of 6 items passed
         fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1436.000 2907.000 um, ...
   PASS  drc          3 of 3 items passed, 2421 s
   PASS  lvs          28 of 28 items passed, 3486 s
   SIGNOFF FAIL ctcdec (not signed off): 25 passed; failed: clocks; open: routing, slack, electrical

The clock pin that run 26 missed now meets its limit, so its pending row
went, and the slack, electrical, routing and current-density rows were
brought up to run 29's figures. A second whole run with ``--record``
(run B, on the same netlist and GDS, with the mended pending list, the
machine otherwise running only ``make power-decoding`` and the density
deck) gave SIGNOFF OPEN, and its figures equal run A's but for the RTL
simulation time; its row is the one in ``runs/signoff.csv``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1097 s
   OPEN  routing      5 of 6 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 2019 s
   PASS  lvs          28 of 28 items passed, 3075 s
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: routing, slack, electrical;
           not applicable: frozen, rebuilt, levels, faults, record

The figures of run A and of the project's own checks are listed below,
against run 26.

================================== ===================== ===================
Figure                             Run 26                Run 29
================================== ===================== ===================
logic cells (size check)           95,326                95,577
setup, slow corner                 -1.279 ns, 141 ends   -0.486 ns, 160 ends
hold, worst                        -0.047 ns (capture,   +0.014 ns (capture,
                                   fast, tx_data[3])     fast, tx_data[4])
clock pin slew, typical            164.8 ps (lockup)     146.95 ps
tdo pad load                       10.35 pF (fail)       10.35 pF (fail)
power, BIST of all ten macros      115.5 mW              115.14 mW
power, decoding                    98.83 mW              98.56 mW
IR drop, BIST                      1.05%                 1.02%
IR drop, decoding                  0.96%                 0.94%
DRC and LVS                        clean, 28 of 28       clean, 28 of 28
rtl and equiv                      6 of 6, 6 of 6        6 of 6, 6 of 6
coverage, lines and branches       99.0%, 97.5%          99.0%, 97.5%
mutants                            27 of 30, 15 of 20    90%, 75% (same)
hold buffers                       1.53%                 1.81%
current density, worst             74.6% (fail)          76.7% (fail)
port registers, worst              328.9 um              328.9 um (tdo)
scan shift on the netlist          8 x 1,765 flops       8 x 1,765 flops
BIST on the netlist                21,453 cycles         21,453 cycles
Metal2 density with fill           43.05%                43.06%
standard cell area                 2,061,616 um2         2,063,403 um2
global routing, Metal2             44.4%                 44.1%
================================== ===================== ===================

The project's checks ran through ``make`` on run 29's final database,
since the committed inputs are those the flow ran with:

.. code-block:: text

   VDD    Metal1      630210     0.1994    0.26 um     0.7668   1.00   76.7%  (368.48, 1009.26)  FAIL
   check_current_density: FAIL (1 findings)
   check_scan_enable shift: pass, SCE at 1 on all 14120 scan flops
   scan_shift: PASS on .../6_final.v, chains of 1765 ... flops, 14120 scan flops
   netlist_bist: PASS on .../6_final.v, done by cycle 20641 on the ring and 21453 on the TAP
   check_port_registers: PASS (worst north 328.9 um tdo, west 325.0 um, east 43.1 um)
   check_hold_buffers: PASS (1.81%, limit 8.00%)
   check_top_layer: PASS (2,193,346 wire segments, top layer Metal5)
   density: KLayout DRC Check Passed (Metal2 43.06%, Activ 38.20%, Metal1 48.42%)

The worst current-density item sits beside the first TopMetal1 strap at
the west core edge, on the boundary row between an ``sg13g2_nor2_1`` and
an ``sg13g2_nand2_1``. Its width of 0.26 um is that of the cells' own VDD
pin stub (``RECT 0.77 2.89 1.03 4`` in the cell LEF), and its 0.199 mA is
far above a two-input gate's own current, so the segment seems to carry
rail current where the grid solver's mesh joins the strap's via stack
through the stub. That has not been examined further; the closer strap
pitch did not lower the figure (design review, finding L29).

5. Open after run 29
====================

- Setup at the slow corner (-0.486 ns): a copy of the count-field select
  for each group of slots, so that no copy drives more than the fanout
  limit of eight and the fanout repair builds no chain; and layer
  capacitances of the slow corner's estimates fitted to the extraction
  (finding L28).
- The current-density item beside the west strap (finding L29).
- The tdo pad's load (kit tables end at 10 pF).
- The sign-off routing check on the pads' TopMetal2 ports (a ``tool:``
  row, tried again in run 29).
