.. ===========================================================================
.. release_1_2.rst : the release sign-off (run 65)
.. ===========================================================================

===========================================
Release 1.2: run 54's layout, latency bound
===========================================

1. What was run
===============

Run 65 is one ``make signoff`` followed by ``make handoff``, run from a
clean clone of commit d70b65e, the release commit, at 12 threads. The
layout is release 1.1's: the build folder was the copy of run 54's stages
that run 59 used, and every layout stage read "up to date", because no RTL
or flow input changed after commit 7af3a3d. The release differs from 1.1
in the bench, whose latency run gained beam-load frames over the
``rx_clk`` phase and merged forced releases and holds every frame to the
derived bound of 229.04 cycles, in the latency segment check, and in the
documents and ``signoff/pending`` that give that bound
(``runs/latency_bound.rst``). ``make signoff`` took 4,773 s with the
project's own checks. CI ran beside it at the lowest priority (run 64).

2. The tool's verdict
=====================

.. code-block:: text

   PASS  bench        18 of 18 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  slack        78 of 78 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1224 s
   OPEN  routing      5 of 6 items passed, 1251 s
         fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1436.000 2907.000 um, ...
   PASS  drc          3 of 3 items passed, 1947 s
   PASS  lvs          28 of 28 items passed, 2452 s
   OPEN  goals        4 of 6 items passed
         fail bench_frame_cycles_max: 142 (at most 128)
         fail result_latency_over_frame_cycles: 62.7 (at most 48)
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: routing, goals; not applicable:
   lock, frozen, rebuilt, levels, faults, record

Every check that the tool ran passed, apart from the three open rows of
``signoff/pending``. Gate-level simulation ran every bench run, the longer
latency run among them, on the synthesized and the final netlists. The
routing ``tool:`` row still counts the 34 bond-pad port shapes on
TopMetal2. In ``runs/signoff.csv`` only the latency figures changed: the
bench's longest idle frame reads 178 cycles (173 before) and the goal 62.7
(57.7). The tool reads the longest measured frame, while the pending row
gives the derived 113.7 cycles over the mean frame cost. The other figures
equal run 59's:

.. code-block:: text

   setup_slack_ns 0.228249   hold_slack_ns 0.038638   power_mw 117.896
   ir_drop_pct 1.012         mutants 26 of 30, 14 of 20

3. Own checks
=============

``make own-checks`` ran after the tool on run 54's final netlist and
database. Every check passed with run 59's figures:

.. code-block:: text

   PASS  pinout                  2 s
   PASS  power-decoding       2044 s  103.7 mW decoding; IR drop 0.955% (VDD) and
                                      0.934% (VSS)
   PASS  check-current-density  62 s  worst 69.4% of the DC limit (VDD Metal1,
                                      412.99, 1069.74 um)
   PASS  scan-shift            106 s  14,351 flops in chains of 1,793 and 1,794, errors=0
   PASS  netlist-bist           34 s  done by cycle 21,453 on the TAP, diagnosis 6:0x26b:13
   PASS  check-bsdl             17 s  29 cells, 60 patterns in SAMPLE and EXTEST
   PASS  check-final-chains      5 s  1,793 to 1,794 flops (0.06%), 10 lockups
   PASS  check-hold-buffers      4 s  1.51% of cell area
   PASS  check-final-ports       4 s  328.9 um worst (tdo, north), 43.1 um east
   PASS  check-top-layer         5 s  no signal wire above Metal5 in 2,513,053 segments
   PASS  check-scan-enable       7 s
   PASS  four-state-final       20 s

The pinout check wrote ``doc/pinout.rst`` again, identical to the
committed file. ``make handoff`` found every stage up to date, so the
hand-off views are release 1.1's, built from the same database.
