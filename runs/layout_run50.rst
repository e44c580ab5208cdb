.. ===========================================================================
.. layout_run50.rst : the closure run, from placement to sign-off
.. ===========================================================================

=================================================================
Whole flow to sign-off with the tree buffers off the macros (run 50)
=================================================================

1. Starting point
=================

Run 48 is a whole flow from synthesis, in an empty build folder, at
commit 435830a. That commit carries every fix found on run 39:

- the frame-cost changes of the write-back and scheduler;
- the 5 pF load of ``tdo``;
- the delay cells on the tx output registers' nets in the fast-corner
  ECO;
- the scan-data bound from ``rx_clk``;
- the 175 ps clock-pin slew repair at the slow corner;
- the 0.25 ns margin of the final ECO.

Run 48 lost hold at global routing (-1.196 ns) behind a tree branch that
the tree builder had routed around the east macro column (design review,
finding L37). Run 50 keeps run 48's synthesis and placement and builds the
tree again at commit 26eb519, with the buffers whose loads all lie across
one macro moved to their loads' side. Every stage ran at 12 threads, the
count set in the Makefile. The stages from 5_8 on, fill, GDS and the
sign-off ran from a clean checkout of commit c5be56d.

The run table (``runs/runs.rst``, run 50) gives the tree, global and
detailed routing and each ECO stage with its opening timing. In short:

.. code-block:: text

   TIMING cts_slow_repaired setup WNS -0.376 TNS -2.231 hold WNS 0.045 TNS 0.000
   TIMING grt_repaired setup WNS -0.579 TNS -11.557 hold WNS 0.100 TNS 0.000
   5_2 route       48,318 violations after the first iteration, none after the fifth,
                   antenna rounds of 53, 3 and 0 nets, 7,274 s
   5_3 setup ECO   opened at -1.063 ns (TNS -30.9) on the first slow extraction
   5_8 sizing      opened at -0.244 ns on one endpoint
   5_10 final      opened at -0.015 ns; +0.154 ns in its own view
   6_final         +0.143 ns on a slow extraction before the sign-off

2. Sign-off
===========

``make signoff`` ran the sign-off with ``--record`` on run 50's GDS. It
wrote its row of ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF FAIL ctcdec (not signed off): 22 passed; failed: gatesim, slack, clocks,
   electrical; open: routing, goals; not applicable: lock, frozen, rebuilt, levels,
   faults, record

Three of the four failures were pending rows under which nothing failed
any more:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed
         fail pending/*: nothing fails under the pending row ctcdec:electrical: remove the row
   FAIL  slack        78 of 79 items passed
         fail pending/*: nothing fails under the pending row ctcdec:slack: remove the row
   FAIL  clocks       53 of 54 items passed
         fail pending/*: nothing fails under the pending row ctcdec:clocks: remove the row

The fourth was the gate-level tap run on the final netlist:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
         fail final/test=tap: fails from seed1, seed2: BENCH FAIL tx_clk period 28.848 ns
         (test tap, step 277, time 120662278)

Routing stayed open on its ``tool:`` row: 34 nets above Metal5, each a
bond pad's TopMetal2 port shape. ``make check-top-layer`` on the final
DEF finds no signal wire above Metal5 in 2,519,775 segments of 152,421
nets. Goals stayed open on the frame-cost rows (142 cycles against 128,
and 48.6 cycles against 48).

3. Against run 39
=================

.. code-block:: text

   figure                 run 39 (fe0fefa)           run 50 (c5be56d)
   setup, slow, worst     +0.107 ns                  +0.143 ns
   hold, worst            -0.031 ns (tx_data[0])     +0.050 ns (register)
   tx_data[0] hold, fast  -0.031 ns                  +0.097 ns
   clock pin slew, typ    152.53 ps, 2 pins over     128.76 ps, 0 of 14,804 over
   electrical             12 of 37 fail (tdo, 10 pF) 38 of 38 pass (tdo at 5 pF)
   crossings              148 unlisted               17 of 17 pass
   IR drop, BIST load     1.03% VDD, 0.97% VSS       1.01% VDD, 0.97% VSS
   power, BIST load       115.51 mW                  117.87 mW
   cell area              2,122,380 um2              2,281,130 um2
   wire length            8,823,210 um               10,215,000 um (1.0215e7 as printed)
   synthesis cells        192,893                    221,300
   coverage               99.0% lines, 97.5% branch  98.6% lines, 97.0% branch
   mutants                27 of 30, 15 of 20         26 of 30, 14 of 20
   drc, lvs               3 of 3, 28 of 28           3 of 3, 28 of 28
   gatesim                22 of 22                   23 of 24 (tap on the final netlist)

The worst setup and hold path of each mode are in ``runs/paths_run50.txt``.

4. Diagnosis and fixes
======================

**Pending rows.** Output hold at ``tx_data[0]`` is met at +0.097 ns at
the fast corner: stage 5_4 put delay cells on the output register's net
(design review, finding L35). Clock-pin slew is 128.76 ps at the typical
corner after the 175 ps repair at the slow corner. ``tdo`` meets every
electrical item on its own 5 pF load. The three rows are removed.

**Gate-level tap run.** In its last part, the tap scenario enters test
mode and sends 32 stray bytes with ``rx_valid`` high. The scan enable is
``rx_valid`` in test mode, so on the stitched netlist the chains shift,
while the RTL has no chains. The divider flop of the forwarded clock,
``u_tx.tx_clk``, is a cell of a chain. During that shift ``tx_clk``
therefore carries chain data.

A trace of seed 1 on the final netlist, with a print of the east pins
added to a copy of the bench, shows what happened. Within that window,
rising edges of ``tx_clk`` came 4 and then 3 clk periods apart (120,537,
120,575, 120,633 and 120,662 ns). The bench's period check skips a gap of
4 periods or more, and failed on the 3. The scenario already leaves the
east pins unchecked there ("the pins are not compared until rst_n has
cleared the state"), but its loose window did not cover the period check.

The chip behaves as designed: a scan shift moves the divider's state.
The bench's check did not allow for it. The bench now suspends the period
check from the first stray byte sent inside a loose window until
``rst_n`` falls (``shift_window`` in ``tb/ctcdec_tb.sv``). No other check
is changed, and the stray bytes of the rx_errors run lie outside any
loose window, so that run keeps its checks.

The same final netlist, built with the changed bench and the sign-off's
own compile command, passes the tap run from seeds 1, 2 and 3 and from
all ones. The RTL bench passes its 18 items
(``signoff run --only bench``).

**Setup margin.** The worst setup path ends at the enable of
``g_bank[1].g_slot[12].u_score_gate``. There an ``sg13g2_o21ai_1`` drives
the 552 um to the gate in 1.47 ns (123 fF), and the path has +0.143 ns
of slack.

Some of the word0 gates' enables were routed 1.5 to 3.9 times their pins'
distance. For example, ``net63397`` had 725 um between its pins and
2,710 um of wire, and 0.70 ns of wire delay on the extraction of stage
5_7.

A repeater step for such enables was written and tried as far as
legalization on the 5_8 database: 39 ``sg13g2_buf_8``, with at most
13.7 um of displacement. It was not used, because the final database met
setup without it. It is not in the flow.

5. Own checks
=============

Of the project's own checks on run 50, only the pinout was run before the
release run began (64 pads match the allocation). The others
(power with the decoding load, current density, scan shift, netlist BIST,
the BSDL check, chain balance, hold buffers, port registers, scan enable
and the four-state reset) were stopped, because the release run uses the
same build folder. The release sign-off runs them
all on the same database (run 52 in the run table).
