.. ===========================================================================
.. flow.rst : floorplan, pad ring, power grid and placement flow
.. ===========================================================================

=====================
ctcdec physical flow
=====================

1. Floorplan
============

ctcdec is one flat level in a ring of 64 pads. The core is square and sized
at 53% starting utilization, counting the synthesized cells (without the
buffers that synthesis inserts and the floorplan removes) and the ten
macros. The core size was derived from the first synthesis of the complete
core (1,503,660 um2 of cells) in the run record "Die and core from the
first full synthesis". The table gives the figures of the latest run.

============================== =============================================
Item                           Value
============================== =============================================
cells at the start             1,525,417 um2 (96,739 cells)
macros                         1,307,322 um2
core                           2,302.08 x 2,302.02 um (4796 sites, 609 rows)
starting utilization           53.5%
die                            3,012.5 x 3,012.5 um
core origin                    (355.20, 355.32) um
============================== =============================================

Each side of the die holds 70 um of bond pad, 70 um of seal ring space,
the 180 um pad cells and a 35.2 um gap for the core ring, 355.2 um in all.

2. Pad ring
===========

Sixteen pads stand on every side at a pitch of 140 um, centred on the side,
with an IO filler of 60 um between neighbours, so no supply pad abuts
another pad. Corner cells, IO fillers and 70 um bond pads complete the ring.
The order below runs west to east on the north and south sides and south to
north on the east and west sides.

====== ===========================================================================
Side   Pads in order
====== ===========================================================================
West   iovdd_w, rx_data_0 to 3, vdd_w, rx_valid, rx_clk, rx_first, vss_w,
       rx_data_4 to 7, rx_ready, iovss_w
East   iovss_e0, tx_data_0 to 3, vdd_e, tx_valid, tx_clk, tx_first, vss_e,
       tx_data_4 to 7, iovdd_e, iovss_e1
North  iovdd_n0, tck, tms, tdi, trst_n, tdo, vdd_n, clk, rst_n, vss_n,
       ring_clk, ring_din, ring_load, ring_dout, iovss_n, iovdd_n1
South  iovdd_s0, iovss_s0, vdd_s0, iovdd_s1, iovss_s1, vss_s0, iovdd_s2,
       iovss_s2, iovdd_s3, iovss_s3, vdd_s1, iovdd_s4, iovss_s4, vss_s1,
       iovdd_s5, iovss_s5
====== ===========================================================================

Chain i runs from ``rx_data_i`` on the west to ``tx_data_i`` on the east, so
the data pads of both sides are in the same order. ``clk`` sits near the
middle of the north side.

3. Macros
=========

Every macro has its pins on one edge, which faces the logic. The macros are
found by their master and, for the seven 1024x32 macros, by the wrapper in
their instance name. Positions are the lower-left corners relative to the
core origin.

============== ============================ ====== ========================== =========
Memory         Instance                     Orient Position (um)              Pins face
============== ============================ ====== ========================== =========
Trie bank 0-3  ``u_core.u_trie_N.u_macro``  MX     (100.3 + 456.96 N, 0)       north
Beam store     ``u_core.u_beam_store``      R0     on the north edge          south
Word history   ``u_core.u_history``         R0     on the north edge          south
Frame buffer   ``u_core.u_frame_buffer``    R90    100.3 in from the west     east
Bigram way 0-1 ``u_core.u_bigram_N``        R270   100 in from the east       west
Unigram table  ``u_core.u_unigram``         R270   100 in from the east       west
============== ============================ ====== ========================== =========

The beam store and history store are centred as a pair on the north edge.
The frame buffer is centred between the trie row and the north macros, and
so is the column of bigram and unigram macros on the east. The strips of
100 um between the turned macros and the side edges hold the port registers
beside their pads.

Channels between macros are at least 40 um. Every channel narrower than
100 um between two facing macros carries a soft blockage, so global
placement keeps logic out while repair buffers can still be legalised
there. Rows are cut 10 um around every macro (the halo), and row pieces
shorter than 80 um are dropped, because their rails could fall between two
TopMetal1 straps and float.

4. Power grid
=============

The grid uses TopMetal1 and TopMetal2 and connects to the ten core supply
pads through a core ring. Signals route on Metal1 to Metal5 only.

================== ========== ===================== ==================================
Part               Layer      Width, pitch (um)     Connects
================== ========== ===================== ==================================
core ring          TopMetal1, 5.0, spacing 2.0      the five VDD and five VSS pads
                   TopMetal2
rails              Metal1     0.44, row pitch       cells, to TopMetal1
core straps        TopMetal1  2.2, 63.0             rails, ring, TopMetal2
core straps        TopMetal2  2.2, 75.6             TopMetal1, ring
upright macros     Metal5     2.0, 24.0             Metal4 pins, TopMetal1
turned macros      TopMetal1  2.2, 24.0             Metal4 pins by stacked vias,
                                                    TopMetal2
================== ========== ===================== ==================================

Every SRAM's VDD! and VDDARRAY! pins join VDD, and VSS! joins VSS. The
supply pins of the upright macros run north to south on Metal4 and are
crossed by Metal5 straps. Those of the turned macros run east to west,
parallel to Metal5, and are reached by TopMetal1 straps. VDD! covers only
the 39 um next to the pin edge, so the macro strap pitch of 24 um lands at
least one VDD strap on it in any orientation.

5. Scan
=======

Scan flops replace the plain flops after the macros are placed and before
the power grid is built, because ``scan_replace`` stops on this kit once the
grid exists. The TAP and the boundary-scan register keep their plain flops.
Every scan flop takes the core's scan enable (``rx_valid`` gated by test
mode) on its SCE pin. Synthesis renames that net, so the stage finds it at
the test enable of the clock gates. Its scan input loops back from its own
output until the chains are stitched. The clock gates (``sg13g2_slgcp_1``)
take their test enable from the RTL.

The chains are stitched after global placement and before repair, so that
repair buffers the chain wires with the rest. Each scan flop is given the
clock pad that its clock pin traces back to, through buffers and clock
gates. The flops are cut by height into eight bands of equal count, which
are given to the chains in the order of their ``rx_data`` pads from south
to north. Within a band the flops of each clock form one segment. The small
segments come first, from west to east, and the largest (``clk`` in every
band) comes last, so that the chain ends at the east edge. Each segment is
walked as a serpentine over columns 30 um wide. The scan input of a chain is the ``p2c`` net of its
``rx_data`` pad. Its scan output enters the ``tx_data`` pad through a
``sg13g2_mux2_1`` ahead of ``c2p`` (``scan_chainN_out_mux``), which selects
the last flop when test mode is set and the boundary-scan path otherwise.

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) is inserted
wherever a chain passes to another clock. Its ``GATE_N`` takes the clock net
of the launching flop, so the bit moves on the falling edge and holds for
the other clock's rising edge. No chain segment ends on the first stage of
a synchronizer (``*sync*.stage[0]``), because that stage must drive nothing
but its second stage, and a lockup latch or the scan-out mux would follow
it there. The nets of the lockup latches and scan-out muxes take the
suffixes ``_q`` and ``_out``, apart from their cells' names. The stage writes the order of every chain to
``3_1_stitch.chains`` in the build folder.

6. Constraints
==============

Each mode has its own SDC in ``constraints/``, which sets the clock periods
and the case analysis and then reads the clocks, port budgets and crossings
shared by all modes from ``constraints/common.sdc``. The clocks are defined
on the pad ports, so the pad delays are part of the clock latency, and
``tx_clk`` is generated on its own output port. The periods are listed
below in ns.

========== ======= ======= ======== ===== =======
Mode       clk     rx_clk  ring_clk tck   tx_clk
========== ======= ======= ======== ===== =======
func       9.615   10      50       50    19.23
shift      40      40      40       50    80
capture    9.615   10      50       50    19.23
bist       9.615   10      50       50    19.23
========== ======= ======= ======== ===== =======

The case analysis of each mode is on the Q pins of the TAP update registers
(``u_core.u_tap.test_mode``, ``u_core.u_tap.bist_mode``) and on the port
``rx_valid``, the scan enable.

========== ========== ========== ==========
Mode       test mode  BIST mode  rx_valid
========== ========== ========== ==========
func       0          0          free
shift      1          free       1
capture    1          free       0
bist       0          1          free
========== ========== ========== ==========

Every port is a pad, so the port budgets count from the clock's edge at
its pin, as the interface timing gives them. They are listed below. Every
output drives 10 pF, and every input has a transition of 0.5 ns.

======================================= ============== ==================== ===============
Ports                                   Clock          func, capture, bist  shift
======================================= ============== ==================== ===============
``rx_first``, ``rx_data``, ``rx_valid`` ``rx_clk``     4.5 max, 4.5 min     12 max, 0 min
``rx_ready``                            ``rx_clk``     3.0 max, 0 min       12 max, 0 min
``tx_valid``, ``tx_first``, ``tx_data`` ``tx_clk`` pin 8.7 max, 0 min       12 max, 0 min
``ring_din``, ``ring_load``,            ``ring_clk``   15 max, 0 min        12 max, 0 min
``ring_dout``
``tms``, ``tdi``, ``tdo``               ``tck``        15 max, 0 min        15 max, 0 min
======================================= ============== ==================== ===============

In capture the ``rx`` inputs have a minimum of 0 ns, because the tester
launches them at its clock edge, and in shift the ``tx`` outputs are
strobed on every shift clock and are timed against ``clk``.

The east data registers load only on the ``clk`` edge that raises
``tx_clk``, so a multicycle path of 2 (start clock) applies from ``clk`` to
``tx_clk``. This rests on a testbench assertion that ``tx_*`` change only
in the ``clk`` cycle in which ``tx_clk`` rises. Paths between asynchronous
clocks are bounded by ``set_max_delay -ignore_clock_latency`` to the shorter
of the two periods and have no hold check. In shift, ``clk``, ``rx_clk`` and
``ring_clk`` are one tester clock and are timed together, and only the
crossings with ``tck`` stay bounded. ``rst_n`` is bounded to one core period
(40 ns in capture, where the pin drives the resets directly), and
``trst_n`` to one ``tck`` period. The BIST program copy from ``tck`` into
``clk`` (``u_tap.program_word`` to ``u_mbist.program_q``) is bounded in every
mode like the other crossings; up to run 23 func and bist timed it as a
``clk`` path, which cost 0.377 ns of setup.

The scan enable of every scan flop (``sg13g2_sdfrbpq``) is ``rx_valid``
gated by test mode, and each mode's case analysis makes it constant: 0 in
func, bist and capture, 1 in shift. The timer still checks the input that
the flop does not select, so the constraints cut the scan-data pins
(``SCD``) of the scan flops in func, bist and capture, and their functional
data pins (``D``) from the ``rx`` inputs in shift, where the shift hold
repair had delayed ``rx_first`` on a segment that it shares with the
functional paths to ``rx_ready`` and ``fb_addr``. ``SCD`` keeps its
hold check and a setup check one period later (a multicycle of 2), so the
lockup latches that carry a chain from one clock tree to another stay
bounded; only the paths from the ``rx`` pins to ``SCD`` (the scan inputs
to the first flop of each chain) are cut in func, bist and capture. The
crossing bound from ``rx_clk`` to ``clk`` took precedence over the
multicycle on the chain whose first flop is a ``clk`` flop, and in run 33
no delay on ``rx_data[4]`` met both that bound and the shift hold check
(design review, finding L32). ``make check-scan-enable``
reads each mode's constraints on the final database and fails unless the
case analysis holds every scan flop's ``SCE`` pin at that constant; it
fails on ``tests/cases/scan_enable/func_no_case.sdc``, the functional
constraints without the case analysis, and on the shift constraints
checked for 0. The layout flow reads the functional constraints with the
modes left free and keeps the scan-data paths, so their hold is repaired
at every stage.

7. Flow
========

OpenROAD-flow-scripts synthesizes the RTL. The project's own Tcl stages then
run in OpenROAD, each reading the previous stage's database and saving its
own. A stage reruns when the hash of its inputs changes. The thread count is
fixed at 12 in the Makefile's settings (8 up to run 23), not taken from the
environment, and it is part of every stage's hash. Placements at that
count do not always match. Run 42 read the same synthesized netlist and
floorplan databases as run 39, and its initial placement and clock-tree
figures equal run 39's to the last digit (wire length 15,067,535,640
database units in the first iteration). A second placement of run 42's
commit, run beside it, differs from the first iteration of the initial
placement (15,067,571,640),
whose BiCGSTAB solve sums in thread order, and its placed design differs
(130,344 against 129,545 instances after the timing-driven buffering), as
run 35 did from run 33. Every stage after global placement then differs
too, and run 49's placement of run 48's commit reads -0.550 ns against
-0.389 ns. On the RTL of commit e7c0acb, run 54 placed at -0.541 ns and
the CI placements of runs 55 and 60 at -0.284 and -0.652 ns.

=================== ============================ ==============================================
Stage               Script                       Database
=================== ============================ ==============================================
synthesis           ``flow/config.mk``,          ``1_synth.v``
                    ``flow/synth_keep.tcl``
floorplan           ``flow/floorplan.tcl``       ``2_1_floorplan.odb``
pad ring            ``flow/pads.tcl``            ``2_2_pads.odb``
macros              ``flow/macros.tcl``          ``2_3_macros.odb``
scan flops          ``flow/scan.tcl``            ``2_4_scan.odb``
power grid          ``flow/pdn.tcl``             ``2_5_pdn.odb``
global placement    ``flow/place.tcl``           ``3_1_global_place.odb``
scan stitching      ``flow/stitch.tcl``          ``3_1_stitch.odb``
detailed placement  ``flow/detail_place.tcl``    ``3_2_detail_place.odb``
clock trees         ``flow/cts.tcl``             ``4_1_cts.odb``
setup repair        ``flow/cts_repair.tcl``      ``4_2_cts_repair.odb``
hold repair         ``flow/hold.tcl``            ``4_3_hold.odb``
test-mode hold      ``flow/mode_hold.tcl``       ``4_4_shift_slow.odb`` to ``4_7_capture_fast.odb``
global routing      ``flow/grt.tcl``             ``5_1_grt.odb``
detailed routing    ``flow/drt.tcl``             ``5_2_route.odb``
extraction          ``flow/extract.tcl``         ``5_2_route_slow.spef`` and one before each ECO
setup ECO           ``flow/eco.tcl``             ``5_3_eco_slow.odb``
hold ECO            ``flow/eco.tcl``             ``5_4_eco_fast.odb``
shift hold ECO      ``flow/eco.tcl``             ``5_5_eco_shift.odb`` at slow,
                                                 ``5_6_eco_shift_fast.odb`` at fast
capture hold ECO    ``flow/eco.tcl``             ``5_7_eco_capture_fast.odb``
sizing setup ECO    ``flow/eco_sizing.tcl``      ``5_8_eco_sizing.odb``
gates and enables   ``flow/eco_clock_gates.tcl`` ``5_9_clock_gates.odb``
last sizing ECO     ``flow/eco_final.tcl``       ``5_10_eco_final.odb``
clock input buffer  ``flow/eco_clock_input.tcl`` ``5_11_clock_input.odb``
filler cells        ``flow/fill.tcl``            ``6_final.odb``, ``.def``, ``.v``
GDS                 ``flow/stream.sh``           ``6_final.gds``
hand-off views      ``flow/extract.tcl``,        ``handoff/``: GDS, LEF, netlists, SPEF and
                    ``flow/handoff.tcl``         Liberty at slow and fast, SDC of each mode
=================== ============================ ==============================================

The make targets are listed below.

========================== ============================================================================
Target                     Action
========================== ============================================================================
``synth``                  synthesis
``floorplan``              floorplan, pad ring, macros, scan flops and power grid
``place``                  global placement, scan stitching, repair and detailed placement
``cts``                    clock trees, setup repair at the slow corner, hold repair at the fast corner,
                           hold repair in shift and capture at both corners
``grt``                    SRAM-edge diodes, global routing, design-rule, setup and antenna repair
``route``                  detailed routing and antenna repair
``eco``                    seven extractions and ECOs on the routed database: func at the slow
                           corner (design rules, setup, hold), func at the fast corner (design
                           rules, hold), shift at the slow and at the fast corner (design
                           rules, hold), capture at the fast corner (design rules, hold), and
                           func at the slow corner again (design rules, setup by sizing only,
                           hold), then gated tree roots moved beside their clock gates and the
                           repeaters of clock-gate enables beside their weak drivers, and a
                           last sizing ECO at the slow corner on its own extraction, setup margin
                           0.25 ns, then a buffer at the ``clk`` pad's core pin ahead of both trees
``fill``                   filler cells, ``6_final.odb``, ``6_final.def`` and ``6_final.v``
``gds``                    ``6_final.gds`` with seal ring and fill
``handoff``                the hand-off views in ``build/flow/ctcdec/handoff/``: ``ctcdec.gds``, the
                           abstract ``ctcdec.lef``, ``ctcdec.v`` and ``ctcdec.pg.v``, extracted
                           ``ctcdec_slow.spef`` and ``ctcdec_fast.spef``, the timing models
                           ``ctcdec_slow.lib`` and ``ctcdec_fast.lib`` (func constraints, one
                           corner a session), ``ctcdec_MODE.sdc`` for each mode, and ``chains/``
                           with each scan chain's ordered flop list and a summary
``signoff``                ``signoff run signoff/ctcdec.toml``, BIST of all ten macros
                           (``+test=bist_power``) as the power workload, the heavier of the two,
                           then ``own-checks``
``own-checks``             the project's checks of the final database, each with its log:
                           ``pinout``, ``power-decoding``, ``check-current-density``,
                           ``scan-shift``, ``netlist-bist``, ``check-bsdl``,
                           ``check-final-chains``, ``check-hold-buffers``, ``check-final-ports``,
                           ``check-top-layer``, ``check-scan-enable``, ``four-state-final``
``pinout``                 ``doc/pinout.rst`` from the final database, checked against the pad
                           allocation
``power-decoding``         power and IR drop with decoding (``+test=power``) as the workload
``timing``                 placed timing of every mode at the slow corner
``check``                  constraint checks of every mode, macro legality, supplies
``early``                  ``signoff run signoff/ctcdec.toml --early`` on the placed database
``check-floorplan``        the placed design against the floorplan and scan targets
``check-chains``           every scan chain traced from its scan input to its scan output
``check-final-chains``     the same on the final database, with the chain balance
``check-pinout``           the pinout check on the placed database, on the pad allocation and
                           on a copy with two pads swapped, which must fail
``check-bsdl``             the BSDL through the TAP on the final netlist: IDCODE, BYPASS,
                           SAMPLE/PRELOAD and EXTEST in the BSDL's cell order
``check-bsdl-cases``       the same on the synthesized netlist, and on a BSDL with two cells
                           swapped, which must fail
``four-state-final``       the four-state reset simulation of the final netlist
``check-ports``            port registers within 400 um of their pads, placed database
``check-final-ports``      the same on the final database
``check-top-layer``        no signal wire above Metal5 in the final DEF
``check-hold-buffers``     hold buffers under 8% of the standard-cell area, final database
``check-scan-enable``      the scan enable constant at every scan flop in each sign-off mode,
                           under that mode's case analysis, final database
``check-current-density``  supply current density under 70% of the DC limit at 1.25 times the load
``scan-shift``             shift through all eight chains of the final netlist, Icarus Verilog
``netlist-bist``           BIST of all ten macros and stuck-bit diagnosis on the final netlist
``ci-flow``                ``place``, then ``timing``, ``check``, ``early``, ``check-floorplan``,
                           ``check-chains``, ``check-ports`` and ``check-pinout`` side by side
``image``                  layout picture of the placed database, ``runs/ctcdec_placed.png``
``image-final``            layout picture of the final database, ``runs/ctcdec_final.png``
``image-floorplan``        floorplan picture of the final database without signal wiring,
                           ``runs/ctcdec_floorplan.png``
``bench``                  ``signoff run`` of the lock, design and testbench checks
``test``                   ``bench`` and ``ci-flow``, as CI runs them
========================== ============================================================================

8. Clock trees and routing
==========================

The clock trees are built after detailed placement. A leaf cluster holds
at most 8 sinks within 60 um, because the kit's Liberty limits fanout to 8
on the tree too, and trunk repeaters stand 200 um apart. Leaves and trunks
use ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and the root ``sg13g2_buf_16``,
all with default routing rules. Left to choose, the tree builder took
``sg13g2_buf_16`` for 4,119 buffers (9% of the cell area) and doubled the
spacing of 653 clock nets, which left the beam banks too packed to route.
The SRAM clock pins get a tree of their own, which arrives ahead of the
register tree. The port delays count from the tree's mean latency, so the
constraints are read again once the tree is built.

The tree builder moves a buffer that it places inside a macro to the
macro's nearer edge, which can leave a branch's driver on the far side of
the macro from all its loads. Such buffers, and then their parents, are
moved to the centre of their loads, so that one net with a single load
crosses the macro instead of several with four to eight (design review,
finding L37).

The tree builder left the ``ring_clk`` root buffer with 32 loads, so
clock buffers over the fanout limit of 8 get their loads split behind
buffers of their own. The two ``tdo`` registers are clocked from an
inverter on the ``tck`` pad's net, ahead of the tree, and the ``rx_ready``
register from a buffer on the ``rx_clk`` pad's net, because their pads
take most of the output budget into the 10 pF board load. Both are listed
as timing offsets in the sign-off configuration. The ``rx_clk`` pad then
drives only an ``sg13g2_buf_16`` at the core edge beside it, which takes
the early buffer and both tree roots. Before run 26 the pad itself drove
about 2,000 um of wire to them and reached 1.278 ns of slew against its
1.2 ns limit.

Repair runs in sessions that each load one corner, because with both
loaded the forwarded ``tx_clk`` takes the slow corner's latency at the
fast corner. The design rules are repaired first, with 20% slew and
capacitance margins for the tighter SRAM limits at the typical and fast
corners. Setup and hold are then repaired at the slow corner with a hold
margin of 50 ps, and hold at the fast corner. ``repair_timing`` does not
buffer ahead of a pad, so delay cells go on the net of each ``tx`` output
register until the hold slack at its pin is at least 0.1 ns. Hold is then
repaired under the shift and capture constraints at both corners with a
margin of 0.1 ns, since the functional constraints with free modes do not
time the crossings that the tester clocks as one clock in shift, nor the
scan outputs at the ``tx_data`` pins in capture. For those pins the delay
cells go on the scan-out mux inputs.

The estimates before routing read the kit's per-layer wire figures, which
are nominal and were fitted on small designs. The routed extraction of run
29 put the nets that its global-route estimate gave 0.1 to 0.3 pF at a
median of 1.23 times that estimate, and the slow corner's extraction adds
12%, so every stage that repairs at the slow corner scales the signal
wires' capacitance by 1.37 (``set_estimate_rc`` in ``flow/setup.tcl``).
Clock wires and the fast corner keep the kit's figures.

Global routing uses Metal2 to Metal5 for signals and clocks. The capacity
of Metal2 is reduced by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%,
because a crowded Metal2 slows detailed routing. The SRAM abstracts carry
no antenna figures, so a diode (``sg13g2_antennanp``) is placed beside each
SRAM input and beside each cell input that an SRAM output drives. Setup is
repaired once more on the global-route parasitics, after a design-rule
repair on the same parasitics, and antennas are repaired with a 30% ratio
margin. Nets that pass the fanout limit only by their antenna diodes are
held during every design-rule repair from global routing on, since the
resizer counts the diodes as loads and sign-off does not.

Detailed routing runs with a fixed seed, followed by antenna repair and
routing again until ``check_antennas`` finds nothing. Five ECO stages
follow, each timed under a sign-off mode's own constraints at one corner:
func at the slow corner repairs setup and hold, func at the fast corner
repairs hold, shift at the slow and at the fast corner repair the hold
of the scan chains and the scan inputs, and capture at the fast corner
repairs the hold of the scan outputs, which a limit buffer of an earlier
stage can speed up (run 26 missed it by 0.047 ns at ``tx_data[3]``). A
last ECO at the slow corner repairs setup again on a fresh extraction,
with the resizer held to sizing and pin swaps (``flow/eco_sizing.tcl``):
its buffering move failed on every try in the first setup ECO
(RSZ-0075), and a second setup ECO with that move stopped in the resizer
in run 26 (RSZ-0074). Each reads parasitics that a
session of their own extracted from its input database, with the kit's
nominal capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off scales it. Extraction and repair stay in separate
sessions, because extraction drops the router's patches and the router
then stops on wires that are no longer orthogonal (DRT-1010).

Each ECO first repairs design rules. The resizer's own repair reads only
estimated parasitics, which on a routed net can be far from the extracted
ones: in run 23 the frame buffer's ``A_DIN[13]`` net ran 1,145 um for a
225 um span around the macro's pin edge and read 0.41 ns of slew estimated
against 1.72 ns extracted. So every net over its slew or capacitance limit
in the extracted view gets an ``sg13g2_buf_8`` beside its driver that takes
all its loads; nets on the pads' board side keep the pads' own limits. At
the slow corner, a clock pin over 175 ps of slew (150 ps at the typical
corner; run 39 read 188 ps at slow for 152.5 ps at typical on one pin),
a flop's clock pin or a lockup latch's enable, has its driver
sized up to ``sg13g2_buf_16``, or, where the driver
is already that and the sink hangs on a trunk with other loads, gets an
``sg13g2_buf_4`` of its own beside it, each such sink in turn. The setup
repair at global routing can leave chains of single-load buffers: in run
33 eleven ``sg13g2_buf_1`` stood within 20 um of each other on a
write-back path and took 1.4 ns of it. Run 33's setup ECOs removed such
chains ahead of the repair and found none on a failing path; in run 35
the first chain found stopped the stage (``remove_buffers`` within the
incremental global-routing session ended in GRT-0703), and the removal
was taken out. At the fast corner in func, each tx output pin whose hold
slack is under 0.05 ns gets delay cells on its output register's net, as
the hold stage before routing does, since the resizer does not buffer
ahead of a pad (run 39: ``tx_data[0]`` at -0.031 ns after routing). A
stage that repairs setup to a margin runs the repair wherever the slack
is under that margin. Only the nets whose pins were added,
resized or moved lose their wires and are routed again, with every other
cell locked during legalization, and the antenna check and repair are
repeated on the new wires; a stage that touched no net skips the detailed
router (712 to 967 s a stage in run 39). Last, a gated branch's root buffer that stands over 150 um from its
clock gate is moved beside the gate, and its two nets are routed again
(``flow/eco_clock_gates.tcl``). The tree builder places such a root among
its sinks: in run 33 the history store's root stood 276 um from its
``sg13g2_slgcp_1``, which took 1.11 ns to drive the wire at the slow
corner, and a scan chain's last flop among the store's registers missed
the port skew in shift and capture. Plain filler cells close the rows, since the decap cells break Metal1 spacing. The GDS is streamed
with the kit's layer map, and the seal ring and a tiled metal and active
fill are added to it.

9. Results
==========

The latest run of ``make ci-flow``, in which every stage from synthesis on
ran again, took 872 s with 8 threads and passed every check. The sign-off
tool's early run gave SIGNOFF PARTIAL, its best verdict, with lock, sdc,
constrained and exceptions passed. The placed design is summarized below.

================================== ================================
Figure                             Value
================================== ================================
synthesized cells (with buffers)   196,614 (pads, macros in)
logic cells (buffers removed)      96,739
placed standard cells              124,588
of which buffers, tie cells        16,333, 11,528
flops (scan flops included)        14,309
standard cell area                 1,865,259 um2
utilization after placement        59.9%
================================== ================================

Timing after detailed placement is at the slow corner (1.08 V, 125 C) with
5% OCV derates, 3% setup uncertainty, ideal clocks and placement
parasitics, as listed below in ns.

========== ========= ========= ===============================================
Mode       WNS       TNS       Worst path
========== ========= ========= ===============================================
func       -0.018    -0.276    ``u_writeback.index`` to ``u_beam`` word bits
shift      +1.964    0         ``u_tap.tdo`` to ``tdo``
capture    -0.018    -0.276    as func
bist       -0.018    -0.276    as func
========== ========= ========= ===============================================

The worst hold slack is -0.670 ns in every mode, with ideal clocks and
before any hold repair. The layout picture of the placed database is
``runs/ctcdec_placed.png``. KLayout draws the standard cells, which have no
GDS at this stage, as empty, so it shows the floorplan, macros, pads and
grid.

The first routed chip (run 20) is summarized below, from the flow's own
reports and the project's checks on its final database. Its sign-off run
and the misses that it found are in the run record "First routed chip and
its sign-off run".

================================== ================================
Figure                             Value
================================== ================================
standard cell area                 2,038,047 um2 (131,719 cells)
core utilization with macros       63.1%
clock buffer area                  0.127 mm2
hold buffers                       1,137, 0.91% of the cell area
global routing overflow            none, Metal2 at 44% of capacity
detailed routing                   no violation after 5 iterations
antenna violations                 none after 3 repair rounds
filler cells                       192,316
slow corner after the setup ECO    +0.007 ns (flow's extraction)
fast corner hold after the ECO     +0.023 ns
================================== ================================

The layout picture of the final database is ``runs/ctcdec_final.png``.

Run 23 restarts from run 21's detailed routing, with the
ECO stages and the metal fill of that time. Its figures are listed
below, from its sign-off run and the project's checks.

================================== ================================
Figure                             Value
================================== ================================
standard cell area                 2,059,571 um2 (132,986 cells)
core utilization with macros       63.5%
hold buffers                       1.81% of the cell area
setup, slow corner                 -0.795 ns (181 endpoints)
hold, every mode and corner        met
antenna violations                 none
Metal2 density with fill           43.18% (kit's minimum 35%)
================================== ================================

Run 24 reruns every stage from synthesis with the flow described above,
at 12 threads. Its figures are listed below, from its sign-off run and the
project's checks (run record "Resynthesis, scan-pin constraints and ECO
design rules").

================================== ================================
Figure                             Value
================================== ================================
logic cells after synthesis        96,236 (buffers and ties aside)
standard cell area                 2,078,644 um2 (134,877 cells)
core utilization with macros       63.9%
hold buffers                       2,083, 1.64% of the cell area
global routing overflow            none, Metal2 at 44.3%
detailed routing                   no violation after 7 iterations
setup, slow corner                 -0.264 ns (105 endpoints)
hold, every mode and corner        met, +0.046 ns worst
clock pin slew, typical corner     128.9 ps worst
antenna violations                 none
Metal2 density with fill           43.03% (kit's minimum 35%)
flow run time                      9,329 s, synthesis to GDS
================================== ================================

Run 26 reruns every stage from synthesis with the selective keep, the
rx_clk pad buffer and the clock-pin repair per sink. Its figures are
listed below, from its sign-off run and the project's checks (run record
"Selective keep, rx_clk pad buffer and ECO limits").

================================== ================================
Figure                             Value
================================== ================================
logic cells after synthesis        95,326 (buffers and ties aside)
standard cell area                 2,061,616 um2 (133,649 cells)
core utilization with macros       63.6%
hold buffers                       1,928, 1.53% of the cell area
global routing overflow            none, Metal2 at 44.4%
detailed routing                   no violation after 5 iterations
setup, slow corner                 -1.279 ns (141 endpoints)
hold, every mode and corner        -0.047 ns in capture at the fast
                                   corner (one pin), met elsewhere
clock pin slew, typical corner     164.8 ps (one lockup latch)
antenna violations                 none
Metal2 density with fill           43.05% (kit's minimum 35%)
flow run time                      about 10,600 s, synthesis to GDS,
                                   without the stopped stage 5_7
================================== ================================

Run 29 reruns every stage from synthesis with the copy of the write-back
bank select for the count fields, the capture-mode hold ECO, the sizing
setup ECO, the lockup-latch enables in the clock-pin repair and the
TopMetal1 strap pitch of 63.0 um. Its figures are listed below, from its
sign-off run and the project's checks (run record "Count-field bank
select, capture and sizing ECOs").

================================== ================================
Figure                             Value
================================== ================================
logic cells after synthesis        95,577 (buffers and ties aside)
standard cell area                 2,063,403 um2 (134,068 cells)
core utilization with macros       63.6%
hold buffers                       1.81% of the cell area
global routing overflow            none, Metal2 at 44.1%
detailed routing                   no violation after 5 iterations
setup, slow corner                 -0.486 ns (160 endpoints); -2.621 ns
                                   on the first extraction, before the
                                   ECOs
hold, every mode and corner        met, +0.014 ns worst (capture, fast)
clock pin slew, typical corner     146.95 ps
antenna violations                 none
flow run time                      11,189 s, synthesis to GDS, as the
                                   sum of the stage times
================================== ================================


Run 33 reruns every stage from synthesis with one copy of the count-field
bank select for each group of slots, ``new_bank`` kept, slow-corner wire
estimates scaled by 1.37, buffer-chain removal in the setup ECOs and the
gated-root ECO. Its figures are listed below, from its sign-off run and
the project's checks (run record "Scaled estimates, count-field copies
and gated tree roots").

================================== ================================
Figure                             Value
================================== ================================
logic cells after synthesis        94,802 (buffers and ties aside)
standard cell area                 2,117,403 um2
core utilization with macros       64.6%
hold buffers                       1.78% of the cell area
global routing overflow            none, Metal2 at 44.2%
detailed routing                   no violation after 6 iterations
setup, every mode and corner       met, +0.005 ns worst (slow corner);
                                   -0.153 ns on the first extraction,
                                   before the ECOs
hold, every mode and corner        -0.094 ns in shift at the fast corner
                                   on the rx_data[4] scan input, met
                                   elsewhere
clock pin slew, typical corner     142.39 ps
antenna violations                 none
flow run time                      9,046 s, synthesis to GDS, as the
                                   sum of the stage times
================================== ================================
