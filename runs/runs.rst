.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=========
Flow runs
=========

The runs that decided something are listed below, oldest first. Timing is
the functional mode at the slow corner (1.08 V, 125 C) with 5% OCV and 3%
setup uncertainty, ideal clocks and placement parasitics. Hold is with
ideal clocks and no hold repair. Overflow and DRC count stay empty until
the flow reaches global and detailed routing. Area is the standard cell
area after placement. From run 13 on, timing is with propagated clocks at
the stage named, and hold is at the fast corner where that stage repairs
it; DRC is the detailed router's count after its first iteration.

=== ================================ ========= ======== ======== ====== ======== ======= ========== ============================================
Run Change                           Stage     WNS (ns) TNS (ns) Hold   Overflow DRC     Area (um2) Record
=== ================================ ========= ======== ======== ====== ======== ======= ========== ============================================
1   partial core, plan's floorplan   gpl abort                                                      Timing-driven placement aborts on tx_clk
2   tx_clk removed during gpl        placement -1.44                                                Timing-driven placement aborts on tx_clk
3   full core on the plan's 1,988 um synthesis                                                      Die and core from the first full synthesis
4   die 3,012.5 um, core 2,302 um    placement -15.45                                               Die and core from the first full synthesis
5   default repair_timing added      stalled                                                        Setup repair after placement
6   sizing repair, BSR clock bound   placement -1.475   -9.127   -0.664                             Setup repair after placement
7   first ci-flow end to end         check                                                          Placement buffers without supplies
8   global_connect after placement   ci-flow   -0.271   -0.840   -0.673                  1,883,848  CI checks of the placed design on bad inputs
9   scan enable from clock gates     ci-flow   -0.018   -0.276   -0.670                  1,865,259
10  CI, clean clone, commit 1043e14  ci-flow   -0.031   -0.047   -0.682                  1,847,760  this table; placed utilization 59.5%
11  scan chains stitched             ci-flow   +0.004   0        -0.688                  1,848,384  Scan chains stitched after placement
12  CI, clean clone, commit 4d2f4a3  ci-flow   +0.004   0.000    -0.688                             chains 1,753 to 1,754 flops
13  first tree, corners together     cts       -2.739   -398.1   -6.883                             Clock trees and routing, first pass
14  one corner a session             cts       -0.328   -3.0     -1.995                             Clock trees and routing, first pass
15  tx pad hold cells, first grt     grt                         -0.006 GRT-0281                    Clock trees and routing, first pass
16  modes free in the flow           place     -5.066   -55283                                      Clock trees and routing, first pass
17  flow exceptions, ports held      grt       -0.281   -0.85    -0.033 0        46,538  2,098,629  Clock trees and routing, first pass
18  CI, clean clone, commit 7229e93  ci-flow                                                        9 steps passed
19  CI, clean clone, commit 6424205  ci-flow   -0.570   -2.733   -0.683                  1,874,515  9 steps passed; chains re-stitched, 8 lockups
20  tree of buf_4/buf_8, no NDR      signoff   -0.557   -146.2   -2.571 0        37,986  2,038,047  First routed chip and its sign-off run
21  pin-edge budgets, test holds     signoff   -1.064   -282.6   -0.465 0        39,066  2,057,635  First routed chip and its sign-off run
23  ECOs on extraction, diode nets   signoff   -0.795   -21.76   +0.051                  2,059,571  Routed ECOs, power workloads and metal fill
24  resynthesis, scan-pin SDC        signoff   -0.264   -9.05    +0.046 0        39,638  2,078,644  Resynthesis, scan-pin constraints and ECO design rules
25  CI, clean clone, selective keep  ci-flow   -0.346   -1.992   -0.672                             9 steps passed; selective keep, chains 1,765
26  selective keep, rx_clk pad buf   signoff   -1.279   -54.2    -0.047 0        39,686  2,061,616  Selective keep, rx_clk pad buffer and ECO limits
27  CI, clean clone, commit 11247fb  ci-flow                                                        sdc fails on tdo at 9.6 pF
28  CI, clean clone, commit 2939153  ci-flow   -0.095   -0.348   -0.683                             9 steps passed; chains 1,765
29  count-field bank select, ECOs    signoff   -0.486   -19.4    +0.014 0        39,567  2,063,403  Count-field bank select, capture and sizing ECOs
30  run 26 signed off again          signoff   -1.279   -54.2    -0.047                  2,061,616  rtl fails beside run 29's flow; see below
31  CI, clean clone, commit aed639f  ci-flow                                                        floorplan check fails on macro-grid Metal5
32  CI, clean clone, commit 164a9aa  ci-flow   -0.236   -1.167   -0.655                             9 steps passed; chains 1,765
33  scaled estimates, gated roots    signoff   +0.005   0        -0.094 0        40,318  2,117,403  Scaled estimates, count-field copies and gated tree roots
34  CI, clean clone, commit a2a3998  ci-flow   -0.568   -18.812  -0.668                             10 steps passed; chains 1,766
35  rx-pin SCD cut, last sizing ECO  signoff   -0.060   -0.244   +0.029 0                2,112,370  Scan inputs cut from the crossing bound, last sizing ECO
38  CI, clean clone, commit a1016f0  ci-flow                                                        10 steps passed
39  two-period SCD bound, whole flow signoff   +0.107   0        -0.031 0        39,990  2,122,380  Whole flow with the two-period scan-input bound and 0.25 ns margin
40  CI, clean clone, commit fe0fefa  ci-flow   -0.568   -18.812  -0.668                             10 steps passed; chains 1,766
41  CI, clean clone, commit 6ed8e38  ci-flow   -0.568   -18.812  -0.668                             10 steps passed; SCD bound from rx_clk
42  tdo at 5 pF, fixes of run 39     cts       stopped                                              stage 4_5 on an unset variable; see below
43  frame cost, attempt 1            placement -1.359   -232.2   -0.660                             Single-frame cost and the write-back hand-over
44  frame cost, attempt 3            placement -0.256   -9.017   -0.667                  1,707,525  Single-frame cost and the write-back hand-over
45  CI, clean clone, commit 6988f9e  ci-flow                                                        10 of 12 steps; utilization 56.9%, mutants 25 of 30
46  one copy lane, review fixes      placement -1.740   -172.8   -0.674                  1,616,458  stopped in its clock-tree repair; see below
47  mutants on commit 8bea673        mutants                                                        25 of 30, 16 of 20
48  pipelined release, bank select   grt       -0.498   -11.55   -1.196 0                1,635,007  closure run, commit 435830a; see below
49  CI, clean clone, commit 4f3b1f7  ci-flow   -0.550   -68.612  -0.631                             12 steps passed in 1,336 s; mutants 26 of 30
50  tree buffers off the macros      signoff   +0.143   0        +0.050 0        48,318  2,281,130  Whole flow to sign-off with the tree buffers off the macros
51  CI, clean clone, commit 28aefd6  ci-flow                                                        12 steps passed in 2,525 s beside run 50
52  release sign-off, commit 6ef9311 signoff   +0.143   0        +0.050                  2,281,130  Release 1.0: sign-off of run 50's layout; SIGNOFF OPEN
53  CI, clean clone, commit 6ef9311  ci-flow   -0.147   -1.740   -0.646                             12 steps passed in 2,176 s beside run 52
54  six RTL defects mended           signoff   +0.228   0        +0.039 0        48,169  2,256,200  Mended RTL laid out from synthesis, with the enable and clock input repairs
55  CI, clean clone, commit 49c2809  ci-flow   -0.284   -6.727   -0.667                             12 steps passed in 1,032 s beside run 54
56  run 54 sign-off at stage 5_10    signoff   +0.159   0        +0.029                             stopped; electrical failed at the clk pad's p2c pin
57  run 54 sign-off, commit 7af3a3d  signoff   +0.228   0        +0.039                  2,256,200  SIGNOFF OPEN; only routing (tool:) and the goals open
58  release attempt, commit c534a54  signoff                                                        stopped after 13 minutes for run 59
59  release sign-off, commit a24a278 signoff   +0.228   0        +0.039                  2,256,200  Release 1.1: sign-off of run 54's layout; SIGNOFF OPEN
60  CI, clean clone, commit ba9134e  ci-flow   -0.652   -24.295  -0.673                             12 steps passed in 559 s, alone on the machine
61  routing check again, run 54      routing                                                        tool: row still open, 34 bond-pad shapes on TopMetal2
62  latency run, bound at 173.0      bench                                                          bench fails: frame 191 at 177.3 cycles (runs/latency_bound.rst)
63  latency bound 229.04, c6a04e8    bench                                                          bench, coverage, mutants pass; longest idle frame 178.0 cycles
64  CI, clean clone, commit d70b65e  ci-flow   -0.652   -24.295  -0.673                             13 steps passed in 1,074 s beside run 65
65  release sign-off, commit d70b65e signoff   +0.228   0        +0.039                  2,256,200  Release 1.2: run 54's layout, latency bound; SIGNOFF OPEN
66  CI, clean clone, commit 799d1dd  ci-flow   -0.652   -24.295  -0.673                             13 steps passed in 698 s, alone on the machine
=== ================================ ========= ======== ======== ====== ======== ======= ========== ============================================

In run 4 the worst path is the ``clk`` pin sampled by the boundary-scan
register before any clock tree, and the worst register path is -2.52 ns.
In run 6 it is the ``tdo`` pad path (-1.475 ns), which is met in run 8 on
later RTL. Runs 8 and 9 passed every check of ``make ci-flow``, in 913 s
and 872 s from synthesis. Run 9 also carries later RTL.

Run 10 is the flow as CI runs it, from a clean clone with an empty HOME,
on the RTL whose back-to-back frames of one channel cost 125.6 cycles. Its
timing lines, one per mode (slow corner, 5% OCV, ideal clocks, placement
parasitics; hold is before any hold repair):

.. code-block:: text

   TIMING mode=func wns=-0.031 tns=-0.047 whs=-0.682
   TIMING mode=shift wns=2.057 tns=0.000 whs=-0.683
   TIMING mode=capture wns=-0.031 tns=-0.047 whs=-0.682
   TIMING mode=bist wns=-0.031 tns=-0.047 whs=-0.682
   CHECK PASSED: macros, placement and supplies
   check_floorplan: all passed
   ci-flow: passed in 794 s

The whole CI run, with the unit benches and the sign-off tool's mutant
run, took 27 minutes on this machine.

Run 11 adds the stitching stage between global placement and repair, and
ran with 4 threads on the netlist of run 10. ``make ci-flow``, with the new
chain check, passed in 283 s from the placed database.

Run 12 is the stitched flow as CI runs it, from a clean clone at 8 threads,
with the whole of ``make test`` passing (8 steps, 27 minutes):

.. code-block:: text

   TIMING mode=func wns=0.004 tns=0.000 whs=-0.688
   TIMING mode=shift wns=2.057 tns=0.000 whs=-0.689
   balance  1753 to 1754 flops, 0.06% (limit 2%), 7 lockups in all
   check_chains: PASS
   pass  placed utilization 59.5% at most 70%
   tests: 8 passed, 0 failed

Runs 13 to 17 carry the flow past placement, each on a fix found in the
run before. Run 15 showed the scan enable unbuffered (GRT-0281, one net of
14,293 pins), and run 16 timed the test-mode paths that the free modes
expose. Run 17 is the current pass: global routing with no overflow, and
detailed routing down from 46,538 violations after its first iteration to
401 after its sixth; its later iterations are in the run record "Clock
trees and routing, first pass". Run 18 is ``make test`` from a clean clone
with an empty HOME, at the commit that added these stages (9 steps passed).
Run 19 is the same at the commit that fixed stitching at the synchronizers.
Its placed timing, with ideal clocks and the functional case analysis, is
0.57 ns worse than run 12's, because the port registers are now held at
their pads and repair works on the paths of every mode; the tree and its
repair recover it (run 17). Its timing lines:

.. code-block:: text

   TIMING mode=func wns=-0.570 tns=-2.733 whs=-0.683
   TIMING mode=shift wns=3.227 tns=0.000 whs=-0.683
   balance  1753 to 1754 flops, 0.06% (limit 2%), 8 lockups in all
   worst west    325.0 um  rx_first (u_core.u_rx.discarding$_DFFE_PN0P_), limit 400.0 um
   worst north   328.9 um  tdo (u_core.u_tap.tdo_en$_DFF_NN0_), limit 400.0 um
   check_port_registers: PASS
   tests: 9 passed, 0 failed

Run 20 is the first routed chip, at commit bb82763: detailed routing ended
with no violation, and its slack, hold and area figures above are those of
the whole sign-off run on its GDS (slow corner setup, worst hold of any
mode, cell area of the final netlist). Run 21, at commit 7dcb9d7, carries
the fixes that run 20's sign-off called for; its figures come from the
sign-off checks of layout and timing, without the decks. Its main
figures are recorded in ``runs/signoff.csv``, which that sign-off run
wrote with ``--record``.

Runs 22 and 23 restart from run 21's detailed routing with the reworked
ECOs (run record "Routed ECOs, power workloads and metal fill"). Run 22,
at commit 6724d64, is the first whole sign-off in which every check ran,
with BIST of all ten macros as the power workload: SIGNOFF OPEN, with
antenna, hold, power, IR drop and LVS passing and setup at -1.935 ns from
the ECO's fanout repair. Run 23, at commit 502c33d, holds the diode-only
nets out of that repair and carries the new metal fill: setup -0.795 ns,
hold met, and the kit's density check passes. Its figures are in
``runs/signoff.csv``, which its sign-off run wrote with ``--record``. A
clean clone at commit bf10cd0 passed ``make test`` with an empty HOME
(9 steps passed, 0 failed, 36 minutes while the flow ran beside it).

Run 24 reruns the whole flow from synthesis, with the
synthesis that keeps every flip-flop and the RTL's state encodings, the
scan-pin constraints, design-rule repair on the extracted parasitics in
every ECO, a fourth ECO for shift hold at the fast corner, and the output
logic held at the pads during placement (run record "Resynthesis, scan-pin
constraints and ECO design rules"). Its whole sign-off run, with
``--record``, passed rtl, clocks, antenna, power, IR drop, DRC and LVS, and
left setup at -0.264 ns, two electrical pins and the logic size 236 cells
over its ceiling; with its pending rows brought up to date, a second whole
run on the same GDS gave SIGNOFF OPEN (26 passed). Run 24 was built from
a tree that holds the flow of commit 39d45de without the selective keep,
the per-sink clock-pin repair, the second setup ECO, the rx_clk pad
buffer and the scan-data bound; that tree is not kept in the history. In runs 23 to 26 the TNS column is the sign-off's sum of
the setup misses, the hold column its worst hold slack of any mode and
corner, and the area the final database's cell area. A clean clone of
the tree of run 24 with its check scripts passed ``make test`` with an
empty HOME (9 steps passed, 0 failed, 38 minutes beside the detailed
routing of run 24).

Run 25 is ``make test`` from a clean clone with an empty HOME of a tree
that follows run 24 with the selective keep in synthesis, the clock-pin
repair per sink and the second setup ECO, the flow of commit 39d45de
without the rx_clk pad buffer and the scan-data bound (9 steps passed,
0 failed, 24 minutes beside run 24's second sign-off run). Its placed
timing, with ideal clocks and the functional case analysis, and its
chains:

.. code-block:: text

   TIMING mode=func wns=-0.346 tns=-1.992 whs=-0.672
   TIMING mode=shift wns=3.218 tns=0.000 whs=-0.672
   balance  1765 to 1765 flops, 0.00% (limit 2%), 8 lockups in all
   tests: 9 passed, 0 failed

Run 26 reruns the whole flow from synthesis with the selective keep, the
rx_clk pad buffer and the per-sink clock-pin repair (run record
"Selective keep, rx_clk pad buffer and ECO limits"). Its sign-off run with
``--record`` wrote its row of ``runs/signoff.csv``. Run 27, ``make test``
from a clean clone with an empty HOME at commit 11247fb, failed in the
sign-off tool's early run on the placed design:

.. code-block:: text

   FAIL  sdc          37 of 41 items passed, 139 s
         fail load/func: tdo: 9600 fF (above 0 and at least 10000)

The specification's load limit asks for 10 pF on every output, so tdo's
board load went back to 10 pF. Run 28, the same at commit 2939153, passed
(9 steps passed, 0 failed, 62 minutes beside run 26's sign-off runs):

.. code-block:: text

   TIMING mode=func wns=-0.095 tns=-0.348 whs=-0.683
   TIMING mode=shift wns=3.227 tns=0.000 whs=-0.683
   balance  1765 to 1765 flops, 0.00% (limit 2%), 8 lockups in all
   ci-flow: passed in 2330 s
   tests: 9 passed, 0 failed

Run 29 reruns the whole flow from synthesis with a copy of the write-back
unit's bank select for the count fields, a capture-mode hold ECO, a second
setup ECO by sizing only, the lockup-latch enables in the clock-pin repair
and TopMetal1 straps at 63.0 um (run record "Count-field bank select,
capture and sizing ECOs"). Its first whole sign-off gave SIGNOFF FAIL on
the pending row of a clock pin that now passes; the second, with the
pending list brought up to date, gave SIGNOFF OPEN and wrote the row of
``runs/signoff.csv``. Its hold figure is the worst of every mode and
corner, all met.

Run 30 is a whole sign-off of run 26's layout from a worktree at commit
40f6d0c, whose configuration and constraints had been mended after run
26's own sign-off. It ran beside run 29's flow at 12 threads, with
``-j 4``, and gave SIGNOFF FAIL on the rtl check alone: 75 registers and
67 macro inputs unmatched, and 79 registers of the RTL without partner,
on the same netlist and RTL on which run 26's sign-off had passed all six
items. Its log shows a conflict limit of 100 in the equivalence step of
ABC where run 26's had 3,000, and a second, optimised reading of the RTL
that run 26's had not; its rtl check took 77 minutes against 29. Every
other check passed or was open on its pending row. Run 29's sign-off,
with the machine otherwise lightly loaded, passed the rtl check on its
own netlist in 24 minutes.

Run 31 is ``make test`` from a clean clone with an empty HOME at commit
aed639f. It failed in the floorplan check:

.. code-block:: text

   FAIL  grid only on Metal1 rails, TopMetal1, TopMetal2 and Metal5 over macros (28 stray shapes)

The 28 shapes are the Metal5 straps of two trie macros' grids, which run
1.3 and 1.7 um past the macros' edges to a core TopMetal1 strap at the
new 63.0 um pitch, inside the 10 um halo that the macro grid covers; the
check now takes Metal5 within a macro's halo as part of its grid. Run 32,
the same at commit 164a9aa, passed (9 steps passed, 0 failed, 59 minutes
of which its placement was held stopped for 26 while run 29's sign-off
ran its rtl check):

.. code-block:: text

   TIMING mode=func wns=-0.236 tns=-1.167 whs=-0.655
   TIMING mode=shift wns=3.227 tns=0.000 whs=-0.655
   balance  1765 to 1765 flops, 0.00% (limit 2%), 8 lockups in all
   ci-flow: passed in 2360 s
   tests: 9 passed, 0 failed

Run 33 reruns the whole flow from synthesis with one copy of the
count-field bank select for each group of four slots, ``new_bank`` kept
by synthesis, slow-corner wire estimates scaled by 1.37, buffer-chain
removal in the setup ECOs and a last ECO stage that moves a gated tree's
root beside its clock gate (run record "Scaled estimates, count-field
copies and gated tree roots"). A first attempt without ``new_bank`` kept
was stopped in its hold stages. Setup is met in every mode and corner,
and its hold figure is the one miss, on the ``rx_data[4]`` scan input in
shift at the fast corner. Its whole sign-off with ``--record`` wrote the
row of ``runs/signoff.csv``.

Run 34 is ``make test`` from a clean clone with an empty HOME at commit
a2a3998, while run 33's decoding power run and density deck shared the
machine. It passed its ten steps, the current-density samples among them.
Its placed timing reads the slow corner's wire capacitance scaled by 1.37,
so func is -0.568 ns after placement where run 32 read -0.236 ns on the
kit's figures:

.. code-block:: text

   TIMING mode=func wns=-0.568 tns=-18.812 whs=-0.668
   TIMING mode=shift wns=3.093 tns=0.000 whs=-0.669
   balance  1766 to 1766 flops, 0.00% (limit 2%), 8 lockups in all
   ci-flow: passed in 899 s
   tests: 10 passed, 0 failed

Run 35 reruns the flow from placement on run 33's power grid with the
rx-pin SCD paths cut in func, capture and bist, the buffer-chain removal
taken out of the setup ECOs and a last sizing ECO, stage 5_10, with a
0.1 ns margin (run record "Scan inputs cut from the crossing bound, last
sizing ECO"). Its whole sign-off with ``--record`` wrote the row of
``runs/signoff.csv`` and gave SIGNOFF FAIL: hold met in every mode and
corner (+0.029 ns), setup -0.060 ns at the slow corner, and the
constrained, crossing and gate-level checks failed, the first two on the
cut and the third on a bench fault in the tap scenario. Run 36, ``make
test`` from a clean clone at commit 352a0a6, was not seen to its end.

Run 37 reruns the whole flow from synthesis at commit 5646c9d, with a
bound of two periods on the rx-pin SCD paths in place of the cut and the
last ECO's margin at 0.25 ns. The sign-off tool's early run on its
placement passed constrained (33 of 33), exceptions and sdc. Its
detailed routing ended with no violation after 10 iterations (521 after
the first, 4,950 s), and its first setup ECO read -0.125 ns at the slow
corner on the routed extraction (run 35: -0.610 ns). The run was stopped
in that ECO, before fill, GDS and sign-off; its figures are not final.

Run 38, ``make test`` from a clean clone with an empty HOME at commit
a1016f0, passed beside run 37's routing:

.. code-block:: text

   PASS  signoff  786 s
   PASS  flow  1734 s
   PASS  four_state  39 s
   tests: 10 passed, 0 failed

Run 39 reruns the whole flow from synthesis in an empty build folder at
commit fe0fefa, with the two-period bound on the rx-pin SCD paths, the
tap scenario's unchecked window and the last ECO's margin at 0.25 ns (run
record "Whole flow with the two-period scan-input bound and 0.25 ns
margin"). Global routing had no overflow, detailed routing ended with no
violation, and the first setup ECO opened at -0.125 ns on the routed
extraction; after the ECO stages setup read +0.107 ns at the slow corner,
and the last ECO, whose margin applied only below zero, changed nothing.
Its whole sign-off with ``--record`` wrote the row of
``runs/signoff.csv``: SIGNOFF FAIL, with setup met in every mode and corner
(+0.107 ns), hold met at every register, and three checks failed off the
pending list: output hold at ``tx_data[0]`` at the fast corner
(-0.031 ns), 148 unlisted crossings from the rx pins, set off by the
bound's start at the pins, and clock pin slew at the typical corner
(152.53 ps on 2 pins). Each has a fix in the constraints or the ECO
stages, not yet run in a whole flow.

Run 40 is ``make test`` from a clean clone with an empty HOME at commit
fe0fefa, at the lowest scheduling priority beside run 39's synthesis,
placement and routing:

.. code-block:: text

   TIMING mode=func wns=-0.568 tns=-18.812 whs=-0.668
   balance  1766 to 1766 flops, 0.00% (limit 2%), 8 lockups in all
   PASS  signoff  502 s
   PASS  flow  1482 s
   PASS  four_state  43 s
   tests: 10 passed, 0 failed
   ci rc=0 in 2714 s

Run 41 is ``make test`` from a clean clone with an empty HOME at commit
6ed8e38, which carries the constraint and ECO fixes of run 39's sign-off
(the ECO changes are not reached by the test command), beside run 39's
sign-off and a trial of the output-hold ECO:

.. code-block:: text

   TIMING mode=func wns=-0.568 tns=-18.812 whs=-0.668
   PASS  constrained  33 of 33 items passed
   balance  1766 to 1766 flops, 0.00% (limit 2%), 8 lockups in all
   PASS  signoff  507 s
   PASS  flow  1218 s
   PASS  four_state  30 s
   tests: 10 passed, 0 failed
   ci rc=0 in 2374 s

Run 42 starts a whole flow at commit ada72f5 with the revised limits (tdo
at 5 pF) and the fixes of run 39's sign-off. It stopped in stage 4_5, the
capture-mode hold repair at the slow corner:

.. code-block:: text

   Error: mode_hold.tcl, 22 can't read "estimate": no such variable
   stage 4_5_capture_slow: FAILED

The chain output hold repair read the ``estimate`` argument that commit
6ed8e38 had given only to the pad output hold repair; commit 1aa6ec1 gives
it to both. A second placement of the same commit, run beside run 42 from
identical floorplan databases, differs from it from the first iteration
of the initial placement (physical flow document, section 7).

Runs 43 and 44 place the first and third attempts at the single-frame
cost (run record "Single-frame cost and the write-back hand-over"). Run
43 was stopped in its clock-tree repair once its placed timing was read.
Run 44's ``make timing`` found the shared checkout's RTL changed by later
work and began to synthesize it again, so it was stopped, and the placed
database was timed with the flow's timing script directly. Its area
column is the synthesized cell area, which took the starting utilization
to 56.9%.

Run 45 is ``make test`` from a clean clone with an empty HOME at commit
6988f9e, beside run 44 and the bench work, in 1,691 s with the flow and
the other steps side by side. Ten of twelve steps passed. The floorplan
check failed on the starting utilization of attempt 3, and the mutant
check on three new survivors in the new write-back and preparation logic:

.. code-block:: text

   FAIL  starting utilization 56.9% within 50% to 56% (cells 1707525 um2, macros 1307322 um2)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Run 46 is a whole flow from synthesis in an empty build folder at commit
6b76891, the RTL with one copy lane and the review's fixes, run from a
clone of its own so that work in the checkout could not reach its stages.
Its starting utilization was 55.2% and every placed check passed, but its
placed timing read -1.740 ns in func:

.. code-block:: text

   TIMING mode=func wns=-1.740 tns=-172.771 whs=-0.674
   -1.74 u_core.u_tap.instruction[3]$_DFFE_NN0P_ rx_ready
   -1.12 u_core.u_decoder.u_sched.core[1]$_DFFE_PN0P_ u_core.u_decoder.u_lm.bigram_addr[17]$_DFF_PN0_
   -1.06 u_core.u_decoder.u_writeback.new_bank[1]$_DFFE_PN0P_ u_core.u_decoder.u_sched.fill_named[16]$_DFFE_PN0P_

The first is the EXTEST select's bound to the rx_ready pad, through an
``sg13g2_nand3_1`` into 0.12 pF (1.30 ns) and six placement buffers
across the die, which the later repairs size. The other two families run
about 35 levels from the scheduler's core state through the
preparation's bank select to the bigram hash, and from ``new_bank``
through the release decision to the history fill. Commit 435830a
registers the preparation's bank select, computes the release decision's
word compares a cycle early, and keeps a copy of ``new_bank`` for each
pair of slots; the bench's records and figures are unchanged. Run 46 was
stopped in its clock-tree repair.

Run 47 is the tool's mutant check on commit 8bea673. It caught 25 of 30
over all modules, under the bar of 26, with new survivors in the beam
bank's back-off write and the pending back-off of the preparation. The
bench tests of commit 4f3b1f7 catch both, each shown by a hand-made mutant
that fails its run.

Run 48 is the closure run: a whole flow from synthesis in an empty build
folder at commit 435830a, from a clone of its own, with every stage at
the 12 threads of the Makefile's settings. Its placed timing is the best
of the design so far, within the 5% mark of -0.48 ns. The design, floorplan,
chain (1,792 to 1,793 flops, 10 lockup latches), port-register and pinout
checks passed on it; the tool's early run was made on run 49's placement
of the same commit:

.. code-block:: text

   TIMING mode=func wns=-0.389 tns=-7.916 whs=-0.651
   TIMING mode=shift wns=3.696 tns=0.000 whs=-0.651
   pass  starting utilization 55.5% within 50% to 56% (cells 1635007 um2, macros 1307322 um2)
   pass  placed utilization 63.9% at most 70%

The worst setup paths run from the kept ``slot_bank`` copies to the
release decision's registered compares (-0.39 ns). The clock-tree stages
ended at -0.376 ns of setup at the slow corner with hold met in every
mode (run 39: -0.522 ns and -0.042 ns). Global routing removed its
overflow after 25 extra iterations (run 39: 17), with Metal2 at 48.11% of
its capacity (run 39: 44.28%), and its repair took setup to -0.498 ns
(run 39: -0.590 ns). Hold, met before global routing, read -1.196 ns at
the slow corner on the routed estimates, on the scan paths into the
output queue's registers:

.. code-block:: text

   TIMING grt setup WNS -8.468 TNS -2798.339 hold WNS -1.196 TNS -10.610
   TIMING grt_repaired setup WNS -0.498 TNS -11.560 hold WNS -1.196 TNS -10.523
   1.98    5.30 ^ clkbuf_leaf_556_clk_in_regs/X (sg13g2_buf_8)
   0.00    5.30 ^ u_core.u_tx.store[31]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
         -1.20   slack (VIOLATED)

The leaf buffer's own net is compact, with guides within 58 by 29 um. The
delay is the wire ahead of it: the tree branch ``clknet_8_236`` runs from
``clkbuf_8_236__f`` at x = 2,204 um to its five leaf buffers at x = 2,588
to 2,650 um and y = 1,680 to 1,756 um, about 400 um away, but its global
route spans x = 1,454 to 2,664 um and y = 756 to 1,807 um, 0.835 pF on
the routed estimates. The east macros stand in one column at x = 2,221 to
2,557 um and y = 922 to 2,076 um, and the branch's driver sits just west
of ``bigram_0`` while its leaves sit in the channel east of it, so the
route goes around the column's south end at y = 756 um, where the global
router met the macros' routing blockage (run 50 gives the cause). Detailed routing was not started.
The clock tree stage is to run again with the macros as obstructions
(``clock_tree_synthesis -obstruction_aware``, or the east channel's sinks
given a branch of their own) before routing.

Run 49 is ``make test`` from a clean clone with an empty HOME at commit
4f3b1f7, beside run 48's clock-tree stages, with the flow started first
and the other steps beside it:

.. code-block:: text

   TIMING mode=func wns=-0.550 tns=-68.612 whs=-0.631
   balance  1792 to 1793 flops, 0.06% (limit 2%), 9 lockups in all
   PASS  signoff  290 s
   PASS  flow  1231 s
   PASS  bsdl_cases  69 s
   tests: 12 passed, 0 failed
   ci rc=0 in 1336 s

Its placement of the same commit as run 48 reads -0.550 ns against run
48's -0.389 ns (physical flow document, section 7). The mutant check
caught 26 of 30 and 14 of 20, at the bars; the tool's prover could not
read its own model of this RTL, so no survivor was tried for equivalence.


Run 50 continues run 48 from its placement (the stage hashes of
synthesis to detailed placement are unchanged) with the clock tree built
again at commit 26eb519. The tree builder is obstruction aware by
default, and a buffer that it puts inside a macro is moved to the macro's
nearer edge. That is what had left the drivers of the east channel's
branches at x = 2,199 um, on the west edge of the bigram column, 400 um
from their loads. The clock-tree stage now moves a tree buffer whose
every load lies across one macro to the centre of its loads, and then its
parent where the same holds. It moved 41 buffers, and the worst clock
route over its pins' extent fell from 1,676 um (``clknet_8_236``) to
615 um:

.. code-block:: text

   TIMING cts_slow_repaired setup WNS -0.376 TNS -2.231 hold WNS 0.045 TNS 0.000
   Metal2          497352        238793           48.01%             0 /  0 /  0
   TIMING grt_repaired setup WNS -0.579 TNS -11.557 hold WNS 0.100 TNS 0.000
   TIMING grt_antenna setup WNS -0.579 TNS -12.061 hold WNS 0.106 TNS 0.000

Global routing (2,218 s) ended with no overflow, setup at -0.579 ns
(run 39: -0.590 ns) and hold met (run 48: -1.196 ns), so detailed routing
was started.

Detailed routing (7,274 s, with run 51 beside it for its first 40
minutes) left 48,318 violations after its first iteration (run 39:
39,990), 142 after the fourth and none after the fifth, with
10,215,874 um of wire (run 39: 8,825,825 um, on the frozen RTL with
14,000 fewer logic cells). The antenna check then found 53 nets; their
diodes cost a second route (1,315 violations to none in six
iterations), a second round found 3 nets, and the third none.

Run 51 is ``make test`` from a clean clone with an empty HOME at commit
28aefd6, run at the lowest scheduling priority beside run 50's detailed
routing. It passed its 12 steps in 2,525 s, of which the flow took
2,337 s. CI's time alone was not measured.

Run 50's ECO stages each opened on a fresh extraction of their input at
their own corner:

.. code-block:: text

   5_3 setup, slow, func     TIMING func_slow setup WNS -1.063 TNS -30.899 hold WNS 0.020
                             49 cells sized up, 218 nets rerouted, 2,397 s
   5_4 hold, fast, func      TIMING func_fast setup WNS 3.635 hold WNS -0.090 TNS -1.191
                             tx_data[0] output hold +0.097 ns, 238 nets rerouted, 1,519 s
   5_5 hold, slow, shift     TIMING shift_slow setup WNS 2.499 hold WNS -0.224 TNS -1.845
                             95 nets rerouted, 2,865 s
   5_6 hold, fast, shift     TIMING shift_fast setup WNS 5.770 hold WNS -0.177 TNS -4.586
                             168 nets rerouted, 2,537 s
   5_7 hold, fast, capture   TIMING capture_fast setup WNS 3.919 hold WNS 0.050
                             nothing changed, 183 s
   5_8 sizing, slow, func    TIMING func_slow setup WNS -0.244 TNS -0.244 hold WNS 0.137
                             52 nets to reroute, stopped with the session

The worst setup path of the first extraction runs from the write-back's
``count[1]`` through about 30 cells to the enable of the clock gate
``g_bank[0].g_slot[0].u_word0_gate``. The gates of the working beam sit on
the tree that the builder gives the macros, while the launching register
sits 16 buffers deep on the register tree. Read again on stage 5_8's
report, the gate's clock arrives 2.42 ns after the edge and the register's
3.79 ns after it, so the enable loses 1.37 ns to the trees before the
gate's 0.53 ns setup (the 2.02 ns and 1.8 ns first written here were
misread). Run 39 met the same check on the frozen RTL. Stage 5_8
opened at -0.244 ns on one endpoint. The run stopped there with the
session, before fill, GDS and sign-off; every stage up to 5_8_extract was
saved in its build folder.

The next session resumed run 50 at stage 5_8 from a clean checkout of
commit c5be56d (the stage hashes hold contents, and the commits after
435830a change no input of synthesis or placement):

.. code-block:: text

   5_8 sizing, slow, func    TIMING func_slow setup WNS -0.244 TNS -0.244 hold WNS 0.137
                             25 cells sized up, 12 pin swaps, 52 nets rerouted, 2,210 s
   5_9 gated roots           no root moved, nothing rerouted, 53 s
   5_10 sizing to 0.25 ns    TIMING func_slow setup WNS -0.015 TNS -0.015 hold WNS 0.137
                             55 cells sized up, 30 pin swaps, 108 nets rerouted, 2,283 s
   6_1_fill 22 s, 6_2_gds 177 s

Stage 5_8's resizer reached -0.104 ns in its own view; the extraction of
its reroute read -0.015 ns, and stage 5_10 took that to +0.154 ns in its
own view. A slow extraction of the final database, read in the func
constraints before the sign-off, gave +0.143 ns, and so did the sign-off.
Each reroute ended with no violation and no antenna.

The sign-off of run 50 (``make signoff`` from the same checkout,
commit c5be56d) gave SIGNOFF FAIL: setup +0.143 ns and hold +0.050 ns in
every mode and corner, and slack, clocks and electrical failed only
because nothing failed under their pending rows any more; gatesim failed
the tap run of the final netlist on a check of the bench. Its record is
``runs/layout_run50.rst``.

Run 52 is the release sign-off. It is one ``make signoff`` from a clean
clone of commit 6ef9311, with the build folder holding run 50's stages,
all up to date. The tool gave SIGNOFF OPEN, with 26 checks passed and
only the pending rows open: routing (``tool:``) and the two frame-cost
goals. The tap run of the final netlist passed with the bench of commit
d6434d5. All 12 of the project's own checks then passed on the same
database, among them:

- the scan shift through all eight chains (14,340 flops);
- BIST of all ten macros on the netlist, done by cycle 21,453, with the
  stuck bit read back;
- power with the decoding load, 103.75 mW against 117.87 mW with BIST.

The record is ``runs/release_1_0.rst``.

Run 53 is ``make test`` from a clean clone with an empty HOME at commit
6ef9311. It ran at the lowest scheduling priority beside run 52 and
passed its 12 steps in 2,176 s, of which the flow took 2,047 s:

.. code-block:: text

   TIMING mode=func wns=-0.147 tns=-1.740 whs=-0.646
   balance  1792 to 1793 flops, 0.06% (limit 2%), 10 lockups in all
   mutants  26 of 30 caught, 14 of 20 in control logic
   tests: 12 passed, 0 failed

CI's time alone was not measured, because every CI run of this closure
shared the machine with a flow or sign-off run.

Run 54 lays out the RTL of commit e7c0acb, which mends six defects of the
release RTL, from synthesis in an empty build folder, from a clone of its
own, at the 12 threads of the Makefile's settings. The record is
``runs/layout_run54.rst``. Its placement reads -0.541 ns in func (run 48:
-0.389 ns, and -0.550 ns in run 49's placement of the same commit), beyond
the 5% mark of -0.48 ns. The flow was not stopped for it, since run 50
closed from -0.389 and the worst paths again end at the working beam's
clock-gate enables, which the routed ECO stages size. Global routing
(599 s) left no overflow, Metal2 at 48.06%, setup at -0.908 ns and hold
met. Detailed routing (2,799 s) left 48,169 violations after its first
iteration and none after the fifth, then three antenna rounds (42, 3 and 1
nets), each rerouted clean, with 10,293,195 um of wire.

Run 55 is ``make test`` from a clean clone with an empty HOME at commit
49c2809, at the lowest scheduling priority beside run 54's ECO stages. It
passed its 12 steps in 1,032 s, the flow step 983 s of it, with the
mutant check at 26 of 30 and 14 of 20. Its placement of the same RTL reads
-0.284 ns against run 54's -0.541 ns (physical flow document, section 7).
CI's time alone was again not measured.

Run 54's ECO stages are in its record. Stage 5_8 opened at -0.760 ns on
clock-gate enables that an ``sg13g2_nand3_1`` drove over long wires, and
stage 5_9 now moves the enables' lone repeaters beside such weak drivers
(38 moved, 14 buffers added), after which stage 5_10 opened at +0.055 ns.
Run 56, its first sign-off, was stopped once it showed the ``clk`` pad's
core pin over its capacitance and slew limits (528.1 fF against 511.9).
Stage 5_11 now buffers that pin, and run 57, the sign-off of the result,
gave SIGNOFF OPEN with 26 checks passed and only the pending rows open,
and all 12 of the project's own checks passed.

Run 58 was a first attempt at the release sign-off from a clean clone of
commit c534a54. It was stopped after 13 minutes, once the documents of
commit a24a278 were ready, because the tool held 17 GB and two sign-offs
would not fit side by side. Run 59 is ``make signoff`` and ``make handoff``
from a clean clone of commit a24a278 with a copy of run 54's build folder:
every stage read up to date, the tool gave SIGNOFF OPEN with 26 checks
passed and the figures of run 57, and all 12 own checks passed, in 4,516 s.
It is release 1.1 (``runs/release_1_1.rst``).

Run 60 is ``.ci/run`` from a clean clone with an empty HOME at commit
ba9134e, with nothing else running: 12 steps in 559 s, the flow step 510 s
of it, the mutant check at 26 of 30 and 14 of 20. Its placement reads
-0.652 ns in func, against -0.284 ns in run 55 and -0.541 ns in run 54, on
the same RTL and placement inputs (physical flow document, section 7).

Runs 61 to 63 concern the idle result latency and its bound. Run 61 is the
routing check alone on run 54's database, tried again with signoff 1.6d; it
still counts the 34 bond-pad shapes. Run 62 holds each frame of the
extended latency run to the listed 173.0 cycles and fails on a frame with
its beam loaded again (177.3 cycles). Run 63 holds them to the derived
229.04 cycles and passes, with the longest frame at 178.0 cycles and the
mutant check at 26 of 30 and 14 of 20. The record is
``runs/latency_bound.rst``.

Run 64 is ``.ci/run`` from a clean clone with an empty HOME at commit
d70b65e, at the lowest priority beside run 65. It passed its 13 steps,
the latency segment check among them, in 1,074 s, the flow step 1,025 s
of it, with the mutant check at 26 of 30 and 14 of 20. Its placement reads
-0.652 ns in func, exactly as run 60's of the same flow inputs. Run 65 is
``make signoff`` and ``make handoff`` from a clean clone of commit d70b65e
with run 59's copy of run 54's build folder: every stage read up to date,
the tool gave SIGNOFF OPEN with 26 checks passed, and all 12 own checks
passed, in 4,773 s. Only the latency figures of ``runs/signoff.csv``
changed (178 cycles, 62.7 over the mean frame cost). It is release 1.2
(``runs/release_1_2.rst``).

Run 66 is ``.ci/run`` from a clean clone with an empty HOME at commit
799d1dd, with nothing else running: 13 steps in 698 s, the flow step 640 s
of it and the latency segment check 20 s. Its placement again reads
-0.652 ns in func.
