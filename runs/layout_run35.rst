.. ===========================================================================
.. layout_run35.rst : rx-pin scan-data cut, last sizing ECO with margin
.. ===========================================================================

==============================================================
Scan inputs cut from the crossing bound, last sizing ECO
==============================================================

1. Starting point
=================

Run 33 ("Scaled estimates, count-field copies and gated tree roots") met
setup in every mode and corner (+0.005 ns at the slow corner) and missed
hold in shift on one endpoint, the scan input from ``rx_data[4]`` to
``u_prep.stage_tail[126]/SCD`` (-0.094 ns at the fast corner, -0.042 ns
at the typical corner). In func, capture and bist the constraints' bound
from rx_clk to clk (9.615 ns, clock latency ignored) also timed that path
and took precedence over the one-period relaxation of SCD, so the sizing
ECO had sped up its shift-mode delay cells (design review, finding L32).
Run 35 reruns the flow from placement with these changes:

- in func, capture and bist the constraints cut the paths from the
  ``rx`` pins to the scan flops' SCD pins (commit 0daf83c), whose scan
  enable is held low there, as ``make check-scan-enable`` shows on the
  final database; every other SCD keeps its multicycle and hold check;
- the two ECO scripts share one legalization procedure (commit 0daf83c);
- the setup ECOs no longer remove buffer chains (commit 5b18252,
  section 2);
- a last sizing ECO, stage 5_10, repairs setup to a 0.1 ns margin on the
  extraction after the gated-root stage (commit 352a0a6, section 3).

Synthesis, floorplan, pads, macros, scan flops and the power grid are
run 33's (their stage inputs are unchanged). The placement stages read
``constraints/common.sdc``, so they ran again, with the same settings, at
12 threads.

A check of the changed constraints on run 33's final database and
extraction, before the run, found no constrained path from any
``rx_data`` pin to an SCD pin in func, where the constraints of the
previous commit timed one on each pin (``rx_data[4]`` to
``stage_tail[126]/SCD`` with 0.55 ns of slack under the 9.615 ns bound,
the others to rx_clk flops under the multicycle).

2. Placement does not repeat; buffer-chain removal stopped the ECO
=================================================================

Global placement read run 33's power-grid database with the same
settings and thread count, and its log differs from run 33's from the
first iteration of the initial placement:

.. code-block:: text

   run 33  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00500622 HPWL: 15067577640
   run 35  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00518639 HPWL: 15067535640

So the placement, the trees and the routing of run 35 are not run 33's,
although their flow view (the functional constraints with the modes left
free) is unchanged.

The first setup ECO (5_3) found a chain of three single-load buffers on a
failing path and stopped while removing two of them:

.. code-block:: text

   BUFFER CHAIN rebuffer81681 to place60232, 3 buffers, slack -0.192 ns
   BUFFER CHAINS buffers removed: 2
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same removal failed in a trial session on the routed database ahead
of every other repair, so it was not the order of the repairs. Done
before the incremental global-routing session opened, it went through
the setup repair in another trial, but the router is then not told of
the joined nets, whose wires are partial. The removal was taken out
(finding L30), and the ECO stages ran again from 5_3; the resizer's setup
repair took that path from -0.618 ns to -0.023 ns by sizing.

3. Last sizing ECO with a margin
================================

After the ECO stages 5_3 to 5_8, stage 5_8 met setup in the resizer's
own view (0.000 ns), and the gated-root stage 5_9 moved no root. The
sign-off extraction of that database read -0.094 ns at the slow corner,
19 endpoints from ``u_writeback.index[0]`` to the beam store's word
registers, where an ``sg13g2_nand3_1`` drove 102 fF in 1.14 ns. Stage
5_10 (``flow/eco_final.tcl``) repairs setup once more on the extraction
of the 5_9 database, with a margin of 0.1 ns: it started at -0.094 ns,
which matches the sign-off figure, and reached +0.103 ns in its own view.

4. Sign-off
===========

The whole sign-off with ``--record`` on run 35's GDS wrote its row of
``runs/signoff.csv`` and gave SIGNOFF FAIL. It passed lock, design,
bench, placement, size, structure, antenna, coverage, equiv, grid,
mutants, parasitics, corners, clocks (53 of 53), exceptions and sdc;
electrical stayed open on its pending row (tdo at 10.35 pF). The
figures against run 33:

.. code-block:: text

   setup_slack_ns   -0.059738   (run 33: +0.005278)
   hold_slack_ns    +0.029085   (run 33: -0.093853)
   power_mw         115.414     (run 33: 115.721)
   cell_area_um2    2.11237e+06 (run 33: 2.13128e+06)
   exceptions       42          (run 33: 41)

Hold is met in every mode and corner: the shift hold miss of run 33 on
the ``rx_data[4]`` scan input is gone. Setup misses by 0.060 ns at the
slow corner in func, capture and bist, 8 endpoints, TNS -0.244 ns, on
the same paths as before 5_10 (``index[0]`` to
``g_bank[0].g_slot[3].word0[9]``): from +0.103 ns in the ECO's own view
to -0.060 ns after its reroute, a shift of 0.163 ns.

Three checks failed off the pending list:

.. code-block:: text

   constrained  rx_clk to clk: no bound on the paths to u_prep.stage_tail[125]/SCD
   crossings    unlisted/func, unlisted/bist: 148 crossings, such as
                rx_data[1] (asynchronous) to u_rx.assembly[9] (rx_clk)
   gatesim      final/test=tap: east pins changed between rising tx_clk
                edges (0c8 to 0c0) (step 51)

The cut of section 1 left the crossing from rx_clk to clk with no bound,
which the sign-off's timing rules ask of every crossing and asynchronous
input, and made the rx pins asynchronous sources to the crossing check
in func and bist. The constraints now keep a bound of two periods on
these paths (19.23 ns, clock latency ignored), the same relaxation as the
multicycle on the other SCD pins (commit 5646c9d).

The gate-level failure is a bench fault. Step 51 of the tap scenario
writes the test-mode register; on the stitched netlist ``tx_data``
then carries the chain outputs, and it changes at the TAP's update,
between tx_clk edges, where the bench's check of steady east pins was
still on. The scenario's own comment says that tx_data is not compared
in test mode, and its pin comparisons mask it, but the steady-pin check
was left on until the reset in test mode. On the synthesized netlist and
the RTL tx_data does not change there, so the check had passed. The
scenario now opens its unchecked window before test mode is entered and
closes it two tx_clk periods after test mode is left (commit a1016f0).

5. Changes for the next run
===========================

- the bound of two periods on the rx-pin SCD paths in place of the cut;
- the tap scenario's unchecked window;
- stage 5_10's setup margin raised to 0.25 ns, to cover the 0.163 ns shift
  from its view to the sign-off extraction seen here.

Global placement does not repeat at 12 threads, so the next run's layout
differs from run 35's whatever its settings.
