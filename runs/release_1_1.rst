.. ===========================================================================
.. release_1_1.rst : the release sign-off (run 59)
.. ===========================================================================

====================================
Release 1.1: sign-off of run 54's layout
====================================

1. What was run
===============

Run 59 is one ``make signoff`` followed by ``make handoff``, run from a
clean clone of commit a24a278, the release commit, at 12 threads. Its build
folder held a copy of run 54's stages, and every layout stage read "up to
date", because the stage hashes hold contents and no flow input changed
after commit 7af3a3d. So the sign-off judged run 54's GDS and database: the
RTL of commit e7c0acb with the six mends, the bench of commit f85aeda, and
the documents and ``signoff/pending`` of the release commit. ``make
signoff`` ran the sign-off tool with ``--record`` and then the project's
own checks, 4,516 s in all. ``make handoff`` found its stages up to date as
well, having built them from the same database earlier in the session
(section 4).

Run 58, a first attempt at commit c534a54, was stopped after 13 minutes in
favour of this run, since two sign-offs side by side would not fit in the
machine's memory (the tool held 17 GB).

2. The tool's verdict
=====================

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  electrical   37 of 37 items passed, 811 s
   PASS  slack        78 of 78 items passed, 874 s
   PASS  clocks       53 of 53 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1158 s
   OPEN  routing      5 of 6 items passed, 1182 s
         fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 1436.000 2907.000 um, ...
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  lvs          28 of 28 items passed, 2367 s
   OPEN  goals        4 of 6 items passed
         fail bench_frame_cycles_max: 142 (at most 128)
         fail result_latency_over_frame_cycles: 57.7 (at most 48)
   SIGNOFF OPEN ctcdec (not signed off): 26 passed; open: routing, goals; not applicable:
   lock, frozen, rebuilt, levels, faults, record

Every check that the tool ran passed, apart from the three open rows of
``signoff/pending``. Lock is not applicable in a clone outside the
project's folder, where the locked limits are not at hand to compare. The
routing ``tool:`` row was tried again with signoff 1.6d and still counts
the 34 bond-pad port shapes on TopMetal2. The figures written to
``runs/signoff.csv`` equal run 57's, so the file did not change:

.. code-block:: text

   setup_slack_ns 0.228249   hold_slack_ns 0.038638   power_mw 117.896
   ir_drop_pct 1.012         clock_slew_ps 142.481    logic_cells 108,237
   cell_area_um2 2,256,176   wire_length_um 10,282,177

IR drop is 1.012% on VDD and 0.977% on VSS under the BIST load, at the
load itself, against 1.6%. Since ``signoff/pending`` is not empty, the run
does not use the release bars (``--release``).

3. Own checks
=============

``make own-checks`` ran after the tool, in the order of ``OWN_CHECKS`` in
the Makefile, on run 54's final netlist and database. Every check passed:

.. code-block:: text

   PASS  pinout                  3 s  64 pads match the allocation, the specification
                                      and the interface reference
   PASS  power-decoding       1922 s  103.67 mW decoding; IR drop 0.955% (VDD) and
                                      0.934% (VSS)
   PASS  check-current-density  56 s  worst 69.4% of the DC limit (VDD Metal1 rail,
                                      BIST at 1.25 times)
   PASS  scan-shift             77 s  8 chains of 1,793 and 1,794 flops, 14,351 flops,
                                      errors=0, test mode entered through the TAP
   PASS  netlist-bist           24 s  all ten macros done by cycle 21,453 on the TAP,
                                      stuck bit read back as macro 6, 0x26B, bit 13
   PASS  check-bsdl             16 s  29 cells, 60 patterns in SAMPLE and EXTEST
   PASS  check-final-chains      4 s  1,793 to 1,794 flops (0.06%), 10 lockup latches
   PASS  check-hold-buffers      3 s  1.51% of cell area (2,079 cells)
   PASS  check-final-ports       4 s  328.9 um worst (tdo, north), 43.1 um east
   PASS  check-top-layer         4 s  no signal wire above Metal5 in 2,513,053 segments
   PASS  check-scan-enable       7 s
   PASS  four-state-final       18 s  errors=0, tdo at z in reset

The pinout check wrote ``doc/pinout.rst`` again, identical to the committed
file. The netlist-bist compile took 1 s because the script reuses a
simulator built from the same inputs, which the copied build folder held
from run 57's check (104 s there).

4. Hand-off views
=================

``make handoff`` built the views from run 54's final database at commit
c534a54, in 3 minutes; their inputs are the same at the release commit, and
run 59's ``make handoff`` found every stage up to date. The folder holds the
GDS with seal ring and fill, the abstract LEF, the netlists with and
without supply pins, SPEF and Liberty at the slow and fast corners, the SDC
of the four modes, and the chain lists: 14,351 flops in 8 chains, chain 0
of 1,793 flops and chains 1 to 7 of 1,794, with 10 lockup latches. The
chain summary is given in the integration notes, section 5.5.
