.. ===========================================================================
.. layout_eco.rst : routed ECOs, power workloads and metal fill
.. ===========================================================================

==============================================
Routed ECOs, power workloads and metal fill
==============================================

1. Starting point
=================

Run 21 ("First routed chip and its sign-off run", section 6) left setup
at -1.064 ns at the slow corner, where the flow's own view after its ECO
had read -0.332 ns, 21 antenna violations from the ECO reroute, hold misses
of -0.270 ns (func) and -0.465 ns (shift), no power figure, and the density
rules of the DRC deck. Runs 22 and 23 restart from run 21's detailed
routing (``5_2_route.odb``), whose placement and routing are unchanged, and
redo only the ECOs, the filler cells and the GDS.

2. Power workloads
==================

The power check takes each clock's period over the whole run of the
workload. A window over the decoding alone, with the tables loaded at
8.2 ns and the decoding at 50 ns, still failed (``power_try``):

.. code-block:: text

   SIGNOFF clock ring_clk 8.200000 7610
   fail period/ring_clk: the workload +test=workload runs ring_clk at 8.2 ns,
        and the mode func signs it off at 50 ns

The bench now has two runs outside its list of eleven: ``power``, the
decoding workload with ``ring_clk`` at 50 ns throughout (the tables take
5.7 ms to load, and the records equal the workload's), and ``bist_power``,
the built-in BIST of all ten macros with every clock at its sign-off period.
Each prints the window that power reads. On run 21's database both were
run with ``signoff run --only power,ir`` and the figures are listed below.

================================ ===================== =====================
Figure                           Decoding (``power``)  BIST (``bist_power``)
================================ ===================== =====================
window                           5,864,669 to          9,368 to 207,031 ns
                                 6,193,517 ns
total power                      98.21 mW              115.01 mW
of which macros, clock, pads     15.6, 29.3, 8.9 mW    41.2, 28.8, 8.5 mW
static IR drop, VDD and VSS      0.97%, 0.95%          1.05%, 1.03%
check run time                   3,435 s               540 s
================================ ===================== =====================

BIST is the heavier load, so it is the workload of ``make signoff``, and
``make power-decoding`` runs the other. The project's current density
check on BIST's grid currents (1.25 times, 70% of the LEF's DC limits)
passed on run 21, with Metal1 of VDD the worst at 65.2%.

3. ECOs on sign-off's parasitics
================================

Run 21's ECOs read parasitics extracted before their own reroute, with the
kit's nominal capacitance, while sign-off scales it by 1.12 at the slow
corner. They now read a fresh extraction of their input database, scaled
as sign-off scales it, and time the sign-off modes' own constraints. On
the first try the extraction ran inside the ECO session, and the router
then stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(648.96, 691.65)
                    end=(648.48, 704.76), layer Metal2 on net net71404

Extraction drops the router's patches, so it runs in a session of its own
before each ECO. With the same parasitics, the flow's view of run 21's
route (-1.106 ns, TNS -378.7 ns) lies close to sign-off's of run 21's
final database (-1.064 ns, TNS -282.8 ns). Each ECO now also repeats the
antenna check and repair after its reroute. The ECO stages are func at
slow (design rules, setup, hold, clock pin slew), func at fast (design
rules, hold) and shift at slow (design rules, hold).

4. Run 22
=========

Run 22 is the whole sign-off (``signoff run signoff/ctcdec.toml
--record``, 4,403 s) on the GDS of commit 6724d64. Every check ran, and the
verdict was SIGNOFF OPEN, with each miss on the pending list.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   13 of 37 items passed
   OPEN  slack        72 of 78 items passed
   PASS  gatesim      22 of 22 items passed
   OPEN  clocks       52 of 56 items passed
   PASS  sdc          41 of 41 items passed
   PASS  power        6 of 6 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  rtl          4 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  drc          3 of 7 items passed
   PASS  lvs          28 of 28 items passed
   SIGNOFF OPEN ctcdec (not signed off): 23 passed; open: rtl, routing,
   drc, slack, clocks, electrical

The other checks (lock, design, bench, placement, size, structure,
coverage, crossings, equiv, grid, mutants, parasitics, corners,
exceptions, constrained, macros and goals) passed. Every hold check is met
(worst +0.053 ns), the antennas pass, and LVS passes. Setup is worse, at
-1.935 ns over 2,293 endpoints:

.. code-block:: text

   u_core.u_decoder.u_writeback.new_bank[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     8   80.1177  0.0849  0.2215   3.6436 ^ fanout71250/X (sg13g2_buf_8)
     2   61.7214  0.3939  0.3737   4.1643 ^ fanout73845/X (sg13g2_buf_1)
     8  260.1593  1.6233  1.3776   5.5419 ^ fanout73940/X (sg13g2_buf_1)

The resizer counts antenna diodes as loads, which sign-off leaves out of
the fanout limit, so 97 nets were over the limit in its view only, and
with no estimated parasitics it mended them with ``sg13g2_buf_1`` chains.
The ECO now holds those nets do-not-touch during design-rule repair (10
buffers in 63 nets, where run 22 put 160). The clock pin slews of the
boundary-scan registers fell from 233 ps to 172 ps at typical after their
drivers were sized up, and two pins are still over 150 ps.

5. Metal fill
=============

The fill units (squares of 3.2 um on a 4.2 um pitch, bars and small
squares) need free strips wider than the channels between core routes
mostly are, and the fill tool places one pattern a free area. In the worst
800 um window of Metal2, 44% of the area was free after the 0.42 um
keep-out, and filler covered 7.5%. The fill is now cut out of the free
area itself: slots across the routing direction, at most 5 um apart, cut
it into pieces of 1 to 5 um, and open areas take a square grid. On run
21's merged layout the kit's density check then passed, as did its metal
filler table.

============ ================ ================ ==================== ====================
Layer        Global before    Global after     Worst window before  Worst window after
============ ================ ================ ==================== ====================
Metal1       42.60%           48.46%           36.85%               42.19%
Metal2       29.54%           43.15%           19.33%               37.70%
Metal3       43.88%           51.47%           21.78%               37.38%
Metal4       46.43%           52.33%           23.89%               35.91%
Metal5       48.53%           51.00%           27.52%               42.51%
============ ================ ================ ==================== ====================

No window is over 75% and no layer over 60%. The fill keeps the filler
rules of the SG13G2 Layout Rules, section 5.18, including the width and
spacing that the deck does not check (MFil.a1 and MFil.b). The extracted
parasitics do not include the fill.

6. Run 23
=========

Run 23 repeats the ECOs with the diode-only nets held out of design-rule
repair, and the GDS with the new fill, at commit 502c33d. Its ECO figures
are listed below, each at the corner of its session.

======================================= =========================================
Stage                                   Result
======================================= =========================================
func, slow                              -1.106 ns (TNS -378.7) before, 97 nets
                                        held, 10 buffers in 63 nets, 170 cells
                                        sized up, 60 hold buffers, 514 nets
                                        rerouted, antennas 4, 1, 0
func, fast                              hold -0.045 ns before, 168 nets
                                        rerouted, no antenna violation
shift, slow                             hold -0.823 ns before, 6 nets rerouted
GDS                                     176 s, the kit's density check passes
                                        (Metal2 43.18%)
======================================= =========================================

The whole sign-off ran again with ``--record``. Setup at the slow corner
is -0.795 ns over 181 endpoints, from -1.935 ns in run 22 and -1.064 ns in
run 21, and every hold check is met. The worst paths fall in four groups.

========================================================= ============ ============
Group                                                     Worst (ns)   Finding
========================================================= ============ ============
``rx_first`` to ``rx_ready`` and ``fb_addr``               -0.795       L16
scan-data pins in capture (lockup latch to ``u_ring``)      -0.466       L16
BIST program copy from the TAP, timed as a ``clk`` path     -0.377       L15
write-back to the beam banks                                -0.184       none yet
``rx_ready`` at its pin                                     -0.105       L9
========================================================= ============ ============

The first three are paths that the constraints should bound or cut, and
their delay cells came from hold repair of those same paths. Each fix
changes a constraint file that every stage from the clock tree reads, so
it waits for the next full run.

The whole run took 3,881 s and ended SIGNOFF FAIL, on one item only: the
drc check passed its deck, with no marker of the main rules or the density
rules, but failed because the pending row for drc, left from run 22 when
the run started, had nothing left under it. The row is removed. LVS passed
(28 of 28), as did antenna, power (114.96 mW on the BIST workload), IR
drop (1.05%), gatesim, sdc and every function check. Open are slack,
electrical (SRAM input slews up to 1.72 ns, the tdo pad load), clocks
(three boundary-scan register clock pins, up to 184.5 ps at the typical
corner), rtl and the routing tool row. The project's current density
check on run 23's BIST currents passed, with VDD Metal1 the worst at
65.1%.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   13 of 37 items passed
   OPEN  slack        72 of 78 items passed
   OPEN  clocks       52 of 56 items passed
   PASS  power        6 of 6 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  rtl          4 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row ctcdec:drc
   PASS  lvs          28 of 28 items passed
   SIGNOFF FAIL ctcdec (not signed off): 23 passed; failed: drc; open: rtl,
   routing, slack, clocks, electrical
