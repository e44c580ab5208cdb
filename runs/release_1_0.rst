.. ===========================================================================
.. release_1_0.rst : the release sign-off (run 52)
.. ===========================================================================

====================================
Release 1.0: sign-off of run 50's layout
====================================

1. What was run
===============

Run 52 is one ``make signoff``, run from a clean clone of commit 6ef9311,
the release commit. Its build folder held run 50's stages, and every
layout stage read "up to date" because the stage hashes hold contents.
So the sign-off judged run 50's GDS and database, with the bench of
commit d6434d5 (design review, finding L38) and with ``signoff/pending``
without the slack, clocks and electrical rows. ``make signoff`` ran the
sign-off tool with ``--record`` and then the project's own checks.
``make handoff`` had built the views from the same database at commit
c5be56d; its inputs are the same at the release commit.

2. The tool's verdict
=====================

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1480 s
   PASS  electrical   37 of 37 items passed, 1639 s
   PASS  slack        78 of 78 items passed, 1677 s
   PASS  clocks       53 of 53 items passed, 2430 s
   OPEN  routing      5 of 6 items passed, 3352 s
         fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1436.000 2907.000 um, ...
   PASS  drc          3 of 3 items passed, 5270 s
   PASS  lvs          28 of 28 items passed, 5901 s
   OPEN  goals        4 of 6 items passed
         fail bench_frame_cycles_max: 142 (at most 128)
         fail result_latency_over_frame_cycles: 48.6 (at most 48)
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: routing, goals; not applicable:
   lock, frozen, rebuilt, levels, faults, record

Every check that the tool ran passed, apart from the three open rows of
``signoff/pending``. Lock is not applicable in a clone outside the
project's folder, where the locked limits are not at hand to compare.
The figures written to ``runs/signoff.csv`` are those of run 50's own
sign-off, unchanged:

.. code-block:: text

   setup_slack_ns 0.14288   hold_slack_ns 0.050094   power_mw 117.87
   cell_area_um2 2.2811e+06 wire_length_um 1.0215e+07 die_area_um2 9.0752e+06

Since ``signoff/pending`` is not empty, the run does not use the release
bars (``--release``). The rows that keep it from them are the routing
``tool:`` row and the two goals that three attempts missed, each with its
figure and cause in ``signoff/pending``.

3. Own checks
=============

``make own-checks`` ran after the tool, in the order of ``OWN_CHECKS`` in
the Makefile, on run 50's final netlist and database. Every check passed:

.. code-block:: text

   PASS  pinout                  9 s  64 pads match the allocation, the specification
                                      and the interface reference
   PASS  power-decoding       3950 s  103.75 mW decoding; IR drop 0.93% and 0.95%
   PASS  check-current-density 169 s  worst 55.8% of the DC limit (VDD Metal1 rail,
                                      BIST at 1.25 times)
   PASS  scan-shift            174 s  8 chains of 1,792 and 1,793 flops, 14,340 flops,
                                      errors=0, test mode entered through the TAP
   PASS  netlist-bist          263 s  all ten macros done by cycle 21,453 on the TAP,
                                      stuck bit read back as macro 6, 0x26B, bit 13
   PASS  check-bsdl             34 s  29 cells, 60 patterns in SAMPLE and EXTEST
   PASS  check-final-chains     12 s  1,792 to 1,793 flops (0.06%), 10 lockup latches
   PASS  check-hold-buffers      8 s  1.46% of cell area (2,020 cells)
   PASS  check-final-ports      11 s  328.9 um worst (tdo, north), 43.1 um east
   PASS  check-top-layer        11 s  no signal wire above Metal5 in 2,519,775 segments
   PASS  check-scan-enable      20 s
   PASS  four-state-final       46 s  errors=0, tdo at z in reset

The heavier load is BIST of all ten macros (117.87 mW against 103.75 mW
decoding), and the sign-off uses it.
