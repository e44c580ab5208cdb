.. ===========================================================================
.. layout_run39.rst : whole flow with the two-period scan-input bound
.. ===========================================================================

==================================================================
Whole flow with the two-period scan-input bound and 0.25 ns margin
==================================================================

1. Starting point
=================

Run 35 ("Scan inputs cut from the crossing bound, last sizing ECO") met
hold in every mode and corner and missed setup by 0.060 ns at the slow
corner; its sign-off failed the constrained and crossing checks on the
cut of the rx-pin scan-data paths, and the gate-level tap test on a bench
fault. Run 37 carried these fixes through detailed routing and was
stopped in its first ECO. Run 39 reruns the whole flow from synthesis,
in an empty build folder, at commit fe0fefa, which carries:

- a bound of two periods (19.23 ns, clock latency ignored) on the paths
  from the ``rx`` pins to the scan flops' SCD pins in func, capture and
  bist, in place of the cut (commit 5646c9d);
- the tap scenario's unchecked window on the east pins from before test
  mode is entered (commit a1016f0);
- stage 5_10's setup margin at 0.25 ns, to cover the 0.163 ns shift from
  its own view to the sign-off extraction seen in run 35.

Every stage ran at 12 threads. Synthesis and placement shared the
machine with run 40 (``make test`` from a clean clone, at the lowest
scheduling priority), so their times are longer than alone.

2. Placement, trees and global routing
======================================

Global placement does not repeat at 12 threads (section 2 of run 35's
record); its first iteration differs again from the clean clone's
placement of run 40:

.. code-block:: text

   run 39  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00660528 HPWL: 15067535640
   run 40  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00473612 HPWL: 15067589640

The tree and hold stages ended with hold repaired in every mode at both
corners; capture at the slow corner read -0.176 ns of setup on estimates
after its hold repair, which the routed ECOs judge on extraction:

.. code-block:: text

   TIMING cts_slow_repaired setup WNS -0.522 TNS -1.463 hold WNS -0.042 TNS -0.042
   TIMING cts_fast_repaired setup WNS 1.290 TNS 0.000 hold WNS 0.050 TNS 0.000
   TIMING shift_slow_repaired setup WNS 1.639 TNS 0.000 hold WNS 0.097 TNS 0.000
   TIMING capture_slow_repaired setup WNS -0.176 TNS -0.908 hold WNS 0.131 TNS 0.000
   TIMING shift_fast_repaired setup WNS 5.361 TNS 0.000 hold WNS 0.099 TNS 0.000
   TIMING capture_fast_repaired setup WNS 3.740 TNS 0.000 hold WNS 0.100 TNS 0.000

Global routing (1,008 s) had no overflow on any layer, with Metal2 at
44.28% of its capacity, and its repair took the slow corner's scaled
estimates from -1.376 ns to -0.590 ns:

.. code-block:: text

   Metal2          497352        220205           44.28%             0 /  0 /  0
   Total          4113094       1205546           29.31%             0 /  0 /  0
   TIMING grt_repaired setup WNS -0.590 TNS -6.285 hold WNS 0.099 TNS 0.000
   TIMING grt_antenna setup WNS -0.589 TNS -8.975 hold WNS 0.099 TNS 0.000

3. Detailed routing
===================

Detailed routing (4,538 s) left 39,990 violations after its first
iteration (run 37: 521), 87 after the fourth and none after the seventh.
The antenna check then found 27 nets (45 diodes inserted; the router's
passes after them went from 521 violations to none) and, in a second
round, one net (7 diodes; 58 violations to none); the third round found
none. Wire length before the antenna repair is 8,825,825 um, none of it
above Metal5.

4. ECO stages
=============

Each ECO read a fresh extraction of its input at its own corner. The
first setup ECO opened at -0.125 ns on the routed extraction, the same
figure as run 37's on another placement (run 35: -0.610 ns):

.. code-block:: text

   5_3 setup, slow, func     TIMING func_slow setup WNS -0.125 TNS -0.128 hold WNS -0.200 TNS -0.200
                             2 cells sized up, 1 hold buffer, 27 nets rerouted, 1,751 s
   5_4 hold, fast, func      TIMING func_fast setup WNS 3.648 TNS 0.000 hold WNS -0.031 TNS -0.031
                             13 hold buffers, 26 nets rerouted, 1,080 s
   5_5 hold, slow, shift     TIMING shift_slow setup WNS 2.040 TNS 0.000 hold WNS 0.062 TNS 0.000
                             3 nets rerouted, 1,050 s
   5_6 hold, fast, shift     TIMING shift_fast setup WNS 5.519 TNS 0.000 hold WNS 0.052 TNS 0.000
                             nothing changed, 834 s
   5_7 hold, fast, capture   TIMING capture_fast setup WNS 3.913 TNS 0.000 hold WNS 0.052 TNS 0.000
                             nothing changed, 894 s
   5_8 sizing, slow, func    TIMING func_slow setup WNS 0.107 TNS 0.000 hold WNS 0.143 TNS 0.000
                             nothing changed, 876 s

Each ECO reroutes with the detailed router over the whole chip even where
it changed nothing, which sets its time (section 6).

5. The last ECO did nothing
===========================

Setup was met on the extraction of stage 5_7's database (+0.107 ns at
the slow corner), so stage 5_8 changed nothing, and the gated-root stage
5_9 moved no root. Stage 5_10 opened on the extraction of 5_9's database
at the same figure and changed nothing either:

.. code-block:: text

   TIMING func_slow setup WNS 0.107 TNS 0.000 hold WNS 0.143 TNS 0.000
   ECO nets rerouted: 0
   stage 5_10_eco_final: done in 967 s

Its margin of 0.25 ns is an argument of the resizer's setup repair, and
``flow/eco.tcl`` calls that repair only where the worst setup slack is
below zero, so the margin acts only on a database that already misses
setup. In run 35 the stage opened at -0.094 ns and the margin applied; in
run 39 it did not (design review, finding L33). Since nothing changed
after the extraction that read +0.107 ns, that extraction is also the
layout that the sign-off judges.

6. Stage times
==============

.. code-block:: text

   1_synth 211 s, 3_1_global_place 504 s, 3_2_detail_place 154 s
   4_3_hold 312 s, 5_1_grt 1,008 s, 5_2_route 4,538 s
   5_3 to 5_10 with their seven extractions: 8,675 s
   6_1_fill 21 s, 6_2_gds 166 s

The ECO stages that changed nothing (5_6 to 5_10) still took 712 to
967 s each, nearly all of it in the detailed router's pin access and
passes over the whole chip.

7. Sign-off
===========

The whole sign-off with ``--record`` on run 39's GDS (``make signoff``,
started beside nothing but the project's own checks) wrote its row of
``runs/signoff.csv`` and gave SIGNOFF FAIL (24 passed; failed: crossings, slack, clocks; open:
routing, electrical). The figures against run 35:

.. code-block:: text

   setup_slack_ns   +0.107403   (run 35: -0.059738)
   hold_slack_ns    -0.031032   (run 35: +0.029085), output hold at tx_data[0]
   power_mw         115.512     (run 35: 115.414), BIST of all ten macros
   cell_area_um2    2.12238e+06 (run 35: 2.11237e+06)
   wire_length_um   8.82321e+06 (run 35: 8.7929e+06)
   ir drop          1.03% VDD, 0.97% VSS (limit 1.6%)
   coverage         99.0% lines, 97.5% branches
   mutants          27 of 30, 15 of 20 caught
   drc, lvs         3 of 3, 28 of 28 items

Setup is met in every mode and corner, and so is hold at every register;
the shift hold miss of run 33 and the setup miss of run 35 are gone. It
passed lock, design, bench, placement, size, structure, antenna,
coverage, equiv, mutants, grid, parasitics, corners, gatesim (22 of 22,
the tap scenario among them), constrained (33 of 33), exceptions,
macros, sdc, power, rtl, ir, drc, lvs and goals. Electrical stayed open on its pending row (tdo at
10.35 pF) and routing on its ``tool:`` row (the 34 bond-pad port shapes
on TopMetal2; ``make check-top-layer`` finds no signal wire above Metal5
in 2,216,010 segments). Three checks failed off the pending list:

.. code-block:: text

   slack      output_hold/func/fast_1p32V_m40C: -0.031032 ns (at least 0),
              u_core.u_tx.tx_data[0]$_DFFE_PN0P_/Q to tx_data[0]; 1 of 13 endpoints miss
              (the same in bist)
   crossings  unlisted/func, unlisted/bist: 148 crossings with no [[crossing]] entry:
              rx_data[1] (asynchronous) to u_core.u_rx.assembly[9] (rx_clk), ...
   clocks     slew/func/typ_1p20V_25C: 152.53 ps (at most 150),
              u_core.u_decoder.u_writeback.stream_hold[88]$_DFF_P_/CLK; 2 of 14590 pins over
              (the same in shift, capture and bist)

8. Diagnosis and fixes
======================

**Output hold at tx_data[0].** Stage 5_4 read the same -0.031 ns at the
fast corner, inserted 13 hold buffers elsewhere and left this endpoint
(RSZ-0064): the resizer does not buffer ahead of a pad. The hold stage
before routing puts delay cells on the output register's own net for
that reason, to 0.1 ns on placement estimates, and no routed ECO did so.
The fast-corner ECO in func now does, to 0.05 ns on its own extraction
(design review, finding L35). A trial of that ECO on run 39's 5_10
database, with a fast extraction of its own, read:

.. code-block:: text

   TIMING func_fast setup WNS 3.648 TNS 0.000 hold WNS -0.031 TNS -0.031
   PAD HOLD tx_data[0] slack 0.226 after 1 delay cells
   ECO nets rerouted: 2
   [INFO DRT-0199]   Number of violations = 0.

**Crossings.** The bound of two periods from commit 5646c9d was set from
the rx pins (``set_max_delay -from`` the ports), and the crossing check
took the pins as asynchronous sources, as it had with run 35's cut. The
bound now starts at the clock rx_clk, which launches the pins through
their input delays (finding L36). A run of the crossing, constrained,
exception and SDC checks alone (``--only``, its own output folder) on
run 39's layout with the changed constraints passed all four:

.. code-block:: text

   PASS  crossings    17 of 17 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          41 of 41 items passed

**Clock pin slew.** The slow-corner ECOs size up the drivers of clock pins
over 200 ps at slow. On run 39's final database and the slow extraction
the failing pin read 188 ps, behind an ``sg13g2_buf_16`` driving six
loads on ``clknet_8_239__leaf_clk_in_regs``: 152.5 ps at typical is a
ratio of 1.23 to slow, where run 20 had shown 1.48. The limit at slow is
now 175 ps (finding L34).

**The last ECO's margin.** Section 5: the setup repair now runs wherever
the slack is under the stage's margin (finding L33), and an ECO stage
that touches no net skips the detailed router.

None of these fixes has been run in a whole flow. The constraint change
is read by every stage from placement on, so the next run starts there.

9. The project's own checks
===========================

On run 39's final database and netlist, beside the sign-off run:

.. code-block:: text

   hold buffers  2038, share 1.58% (limit 8.00%)           check_hold_buffers: PASS
   worst north   328.9 um  tdo, limit 400.0 um              check_port_registers: PASS
   nets 136247, wire segments 2216010, top layer Metal5     check_top_layer: PASS
   8 chains of 1766 flops, 14128 scan flops                 scan_shift: PASS
   done by cycle 21453 on the TAP, diagnosis 6:0x26b:13:1   netlist_bist: PASS
   SCE at 0 in func, capture and bist, at 1 in shift        check_scan_enable: pass
   VDD Metal1 58.1% of the DC limit at 1.25 times BIST      check_current_density: PASS

The current-density check ran as ``make check-current-density`` runs it,
by hand on the sign-off's IR output, since the Makefile target would have
rerun the ECO stages after the ECO changes of section 8.
