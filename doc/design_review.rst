.. ===========================================================================
.. design_review.rst : review findings, fixes and coverage
.. ===========================================================================

====================
ctcdec design review
====================

1. Plan review
==============

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan in ordinary operation, in
limits, errors and mode changes, and against the budgets. Each finding below
gives its failing case, its severity, the fix now in the specification and
the run that covers it. Bench runs are runs of the top-level testbench
(``+test=NAME``). Runs marked as compared with the model check every result
record against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With 8-cycle epochs, a frame of the channel just decoded waited for
       the sorter drain, 16 beam-store writes and a reload, and started 148
       to 164 cycles after its predecessor, over the 128-cycle frame cost.
     - serious
     - 7-cycle epochs with the stay candidate in slot 0, the child-list start
       kept in the beam record, at most 27 children a node, and the next
       working beam loaded straight from the sorter. Cost 112 + 10 + 3 = 125
       cycles (specification, section 1).
     - bench run same_channel (FIGURE same_channel_frame_cycles)
   * - R2
     - Release walked the history store, up to 31 reads a prefix, while the
       channel's next frame had already loaded the old records, so that frame
       released the same word a second time.
     - serious
     - A record holds at most two unreleased entries, and write-back shifts
       them on release, with no walk (specification, section 6.6).
     - bench run release, a release followed at once by the same channel's
       next frame, compared with the model
   * - R3
     - A prefix ("cats") survived while the stay of its parent ("cat") was
       pruned. "cat" was rebuilt from "ca", and its extension by "s" reached
       the sorter beside "cats" as a duplicate.
     - serious
     - Write-back merges survivors with equal trie node, last symbol and
       words (text merge, specification, section 6.6).
     - bench run release, same directed case, compared with the model
   * - R4
     - The idle latency left out the 16 beam-store reads that the merge table
       needs after the header.
     - minor
     - The receiver publishes each header word through its own synchronized
       pointer, so the beam loads while the posteriors arrive.
     - bench run latency (FIGURE result_latency_cycles)
   * - R5
     - Test mode was synchronized into ``clk`` by flops inside the scan
       chains. The first shift moved a 0 into the last stage and scan enable
       fell everywhere.
     - serious
     - Test mode and BIST mode come from TAP update registers outside the
       chains and are listed as static crossings.
     - scan shift simulation through every chain on the final netlist, bench
       run tap
   * - R6
     - The ring's core reset cleared the ``clk`` side of its own handshake,
       so the command repeated and the next one was lost. It also cleared the
       write-pointer synchronizer, so buffered frames were decoded again.
     - serious
     - Only ``rst_n`` resets crossing flops. During a core reset the read
       pointer steps one frame a cycle up to the write pointer and counts the
       frames it drops (specification, section 4).
     - bench run resets, a core reset in mid-traffic followed by a ring
       command and a frame in the first cycle after release
   * - R7
     - After a core reset a channel's beam records survived while its history
       state did not, and after BIST the records held the test background.
       Frames were accepted while BIST owned frame-buffer port A.
     - serious
     - An open flag for each channel in flops, cleared by every ``clk`` reset
       and by BIST. Frames for closed channels without ``sou`` are dropped and
       counted, and ``rx_ready`` is low during BIST.
     - bench runs resets (reset in mid-utterance, then a frame without
       ``sou``) and bist (BIST requested with frames in flight)
   * - R8
     - A word was pushed only when a space won, so "stop" followed by blanks
       produced no word.
     - serious
     - On the end-of-utterance frame only candidates at the root are ranked,
       and a word end is taken without its space posterior (specification,
       section 6.7). A one-frame utterance gives a record with no words,
       because a word needs a frame after its last letter.
     - bench run utterance, an utterance ending without a space and a
       one-frame utterance
   * - R9
     - The best prefix stayed inside one word while the others pushed
       different word splits, until the 32-entry history region was full
       with nothing to release.
     - serious
     - The two-entry limit of R2 bounds live entries to 32 a channel, and a
       third entry forces the release of the best prefix's older word.
     - bench run history, a long disagreement compared with the model, with
       the ``FORCED`` counter
   * - R10
     - The latency budget assumed one-word records, and each further word
       adds four core cycles.
     - minor
     - A record carries at most three words, and latency is measured to the
       last byte of the longest record.
     - bench run latency (FIGURE result_latency_cycles) on a three-word
       end-of-utterance record
   * - R11
     - The idle latency came to 50 cycles over the frame cost, against 48,
       with 20 cycles counted for the frame start.
     - serious
     - The early header of R4. The budget is now 38 cycles (specification,
       section 10).
     - bench run latency (FIGURE result_latency_cycles)
   * - R12
     - Back-to-back frames of one channel cost 148 to 163 cycles, the case of
       R1 found again.
     - serious
     - As R1.
     - bench run same_channel (FIGURE same_channel_frame_cycles)
   * - R13
     - The Metal4 supply pins of the turned macros run parallel to the
       planned Metal5 straps, so no strap crossed them on the frame buffer or
       the three language-model macros.
     - serious
     - TopMetal1 straps with stacked vias over the turned macros.
     - CI check for unconnected supplies, sign-off macro and grid checks
   * - R14
     - Macros flush with the side edges left room for port registers beside
       only 5 of 11 east and 10 of 12 west signal pads.
     - minor
     - The frame buffer and language-model macros stand about 100 um in from
       the side edges, and the strips hold the port registers.
     - floorplan check script (pin sides, port registers), sign-off port skew
   * - R15
     - The plan's own storage came to about 3,200 flops before lanes,
       payload, BIST and interfaces, so the flop estimate was too low.
     - minor
     - The estimate is about 7,500 flops and the core about 1,990 um. The
       first synthesis sets both.
     - first synthesis cell and flop count

The review also recomputed and found sound the macro area and die size, 16
pads a side, the SRAM read margin of 1.13 ns, SRAM input hold, the east and
west port margins with 30 mA pads, the sorter loop at about 5 ns, BIST at
20,480 cycles a macro and the IR-drop scaling.

2. Second review
================

A second review of the fixed plan, under the same rules, found the six cases
below. Every fix is now part of the specification or the interface
reference.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 14 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - S1
     - ``rx_ready`` applied to every byte, so a legal frame was cut in the
       middle when the frame buffer filled behind it.
     - serious
     - ``rx_ready`` governs only the header byte, and the bytes of an
       accepted frame are always taken.
     - interface reference, section 2.3
     - bench run rx_errors
   * - S2
     - The bigram context was lost when a word was released, because the
       context came only from the record's unreleased entries.
     - serious
     - The channel keeps its last released word and that word's back-off in
       flops and uses them as the context of a prefix without entries.
     - specification, section 6.2
     - bench run release
   * - S3
     - The history store was allocated as a ring, and the ring pointer came
       round to an entry that a surviving prefix still named.
     - serious
     - A new word takes the lowest free entry, from the mask of entries
       named by the survivors.
     - specification, section 6.6
     - bench run history
   * - S4
     - A frame dropped after its header had been published left the decoder
       with a beam loaded for a frame that never came.
     - serious
     - The slot is completed with an abort mark, and the decoder discards the
       frame and the beam that it loaded for it.
     - interface reference, section 2.4
     - bench run rx_errors
   * - S5
     - A forced release while the best prefix was still in its first word had
       no entry to release.
     - serious
     - Nothing is released, and only the survivors that would hold a third
       entry are dropped.
     - specification, section 6.6
     - bench run history
   * - S6
     - BIST mode started engines in two running domains without
       synchronizers, and the macros could be switched to their BIST ports in
       the middle of a functional access.
     - serious
     - BIST mode is synchronized separately into ``clk`` and ``rx_clk``. The
       engines and holds are driven from those copies, and the macros switch
       to their BIST ports only after functional accesses stop.
     - specification, section 3
     - bench run bist

3. Layout review
================

The passes from the placed database to the routed chip and its first
sign-off run were read stage by stage, and the findings below were fixed
in the flow or in the sign-off configuration, or are open. Only L25
called for a change of the RTL, made after the freeze and listed in the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 14 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - L1
     - With the slow and fast views loaded in one session, the forwarded
       ``tx_clk`` took the slow corner's latency at the fast corner, and
       hold repair saw -6.8 ns at every ``tx_*`` pin.
     - serious
     - Each repair session loads one corner, as sign-off does.
     - fixed
     - sign-off slack, output hold
   * - L2
     - A byte leaves on the ``clk`` edge that raises ``tx_clk``, and the
       falling pad edge of the data is faster than the rising pad edge of
       the forwarded clock, so hold at the pins was -2.0 ns at the slow
       corner and -1.2 ns at the fast one. repair_timing does not buffer
       ahead of a pad.
     - serious
     - Delay cells on each output register's own net until hold at the pin
       reaches 0.1 ns, clear of the boundary-scan paths from ``tck``.
     - fixed
     - sign-off slack, output hold
   * - L3
     - Under the functional case analysis the scan enable is constant, so
       repair left 14,292 SCE pins on one inverter and gave shift paths no
       hold repair.
     - serious
     - The flow reads the functional constraints with test and BIST mode
       free, with three flow-only exceptions for paths that exist only in
       test mode.
     - fixed
     - sign-off electrical, shift hold
   * - L4
     - Port registers were placed up to 2,316 um from their pads.
     - moderate
     - Port registers are fixed beside their pads during global placement.
     - fixed
     - ``make check-ports``
   * - L5
     - Stitching named the lockup and scan-out nets after their cells,
       which no netlist reader accepts.
     - serious
     - Stitching names them apart (``_q``, ``_out``), and the fill stage
       renames any net that still shares a cell's name.
     - fixed, routed in run 20 (no net renamed at fill)
     - ``make scan-shift``
   * - L6
     - A lockup latch follows the first stage of the ``rx_clk`` reset
       synchronizer (``u_rx_reset.u_sync.stage[0]``), where a segment of
       chain 7 ends.
     - serious
     - No segment may end on a synchronizer's first stage. Stitching the
       global-placement database again puts ``stage[1]`` ahead of the
       latch.
     - fixed, crossings pass in run 20
     - sign-off crossings
   * - L7
     - The tree builder chose ``sg13g2_buf_16`` for 4,119 clock buffers and
       doubled the spacing of 653 clock nets, so detailed routing stalled
       at about 100 Metal2 violations in the beam banks.
     - serious
     - Trees of ``buf_4`` and ``buf_8`` with default rules.
     - fixed, run 20 routed with no violation
     - sign-off routing
   * - L8
     - Port delays counted from the registers' mean clock arrival, while the
       interface budgets are given at the pins (rx inputs 1.99 ns late).
     - serious
     - Every port delay counts from its clock's pin edge.
     - fixed, sdc passes in run 21
     - sign-off sdc
   * - L9
     - With budgets at the pins, ``rx_ready`` and ``tdo`` cannot meet their
       output budgets through the clock trees and 10 pF pad loads.
     - moderate
     - Both registers take their clock from an early branch on the clock
       pad's net, listed as timing offsets.
     - rx_ready -0.125 ns left in run 21
     - sign-off slack, clocks
   * - L10
     - Hold was repaired only under the functional constraints: -1.17 ns
       at the ring request synchronizer in shift and -2.57 ns at
       ``tx_data`` in capture.
     - serious
     - Hold repair under the shift and capture constraints at both
       corners, with delay cells on the scan-out mux inputs.
     - capture met, shift -0.465 ns left in run 21
     - sign-off slack
   * - L11
     - Removing buffers in setup repair left nets of up to 25 loads, the
       ``ring_clk`` root buffer drove 32, and SRAM input slews reached
       1.37 ns against 0.60 ns.
     - serious
     - Design-rule repair after the tree and in both ECOs, no unbuffering
       after placement, and clock buffers over fanout 8 split.
     - 13 of 37 items pass in run 21
     - sign-off electrical
   * - L12
     - Metal2 covers 29.5% of the die against 35%, and 23 windows of 800 um
       lie under 25%. The fill units need free strips wider than most
       channels between core routes, and one pattern is placed a free
       area, so filler covered 7.5% of the worst Metal2 window, where 44%
       was free.
     - serious
     - The fill is cut out of the free area itself, in pieces of 1 to 5 um.
     - fixed, Metal2 43.2% and no window under 25% in run 23
     - sign-off drc, make density
   * - L13
     - The decoding workload runs ``ring_clk`` at 8.2 ns, faster than the
       50 ns that func signs off, so the power run does not start. A
       window over the decoding alone does not help, because each clock's
       period is taken over the whole run.
     - serious
     - The power run is the workload with ``ring_clk`` at 50 ns throughout
       (6.2 ms), and ``bist_power`` runs the built-in BIST with every clock
       at its period. Both print the window that power reads.
     - fixed, power 98.21 mW and IR drop 0.97% on run 21
     - sign-off power, ir
   * - L14
     - The ECOs timed the routed chip with nominal parasitics extracted
       before their own reroute, so run 21's flow read -0.332 ns where
       sign-off read -1.064 ns. Extraction inside the ECO session drops
       the router's patches, and the router then stops (DRT-1010).
     - serious
     - Extraction in a session of its own before each ECO, with the
       capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off
       scales it. Antenna repair after each ECO reroute.
     - fixed, antennas pass in runs 22 and 23
     - sign-off slack, antenna
   * - L18
     - The ECO's design-rule repair counts antenna diodes as loads, so 97
       nets exceeded the fanout limit in its view only, and with no
       estimated parasitics it mended them with ``sg13g2_buf_1`` chains.
       Run 22's setup fell from -1.064 to -1.935 ns.
     - serious
     - Those nets are held do-not-touch during the ECO's design-rule
       repair.
     - fixed, setup -0.795 ns in run 23
     - sign-off slack
   * - L15
     - The comment in the shared constraints says that the TAP-to-clk
       paths are held constant in func and bist, but the BIST program copy
       (``program_word`` to ``program_q``) is timed there, and its hold
       missed by 0.27 ns in run 21. The copy is static data across
       asynchronous clocks.
     - moderate
     - The tck-to-clk crossing is bounded to the clk period with its hold
       cut in every mode, as the other TAP crossings are. Up to run 23 the
       ECO met the hold with delay cells and func then missed setup on the
       same paths by 0.377 ns.
     - fixed, no tck-to-clk path among run 24's setup misses
     - sign-off slack, exceptions
   * - L16
     - With the scan enable constant, the timer still checks the scan-data
       pins in func (a lockup latch to ``u_ring.reply``) and the rx inputs
       to the functional data pins in shift, where the flops take the
       scan data. The shift hold repair on the shared ``rx_first`` net costs
       the functional setup of ``rx_ready`` and ``fb_addr``.
     - moderate
     - A multicycle path of two periods to the scan flops' scan-data pins
       in func, bist and capture, with the hold at the capture end, and a
       false path from the rx inputs to their functional data pins in
       shift. ``make check-scan-enable`` shows that each mode's case
       analysis holds every scan flop's scan enable at the constant that
       the exception assumes, and fails without the case analysis.
     - fixed, rx_ready and fb_addr meet setup and no scan-data pin misses in run 24
     - sign-off slack, exceptions; make check-scan-enable
   * - L17
     - The rtl check leaves 1,094 registers and 156 macro inputs unmatched,
       because synthesis re-encodes state machines under the RTL's bit
       names and merges registers that hold equal values.
     - moderate
     - Synthesis with ``-nofsm`` and ``keep`` on every flip-flop. The rtl
       check passed all six items on a trial synthesis with both (114 s).
     - fixed, the rtl check passes in run 24; its cost is L22
     - sign-off rtl
   * - L19
     - The ECOs' design-rule repair reads only estimated parasitics. The
       frame buffer's ``A_DIN[13]`` net, behind an ``sg13g2_buf_1``, ran
       1,145 um for a 225 um span around the macro's pin edge and read
       0.41 ns of slew estimated against 1.72 ns extracted (limit
       0.595 ns); 63 pins were over at the slow corner in run 23.
     - serious
     - Each ECO buffers every net over its limit in the extracted view with
       an ``sg13g2_buf_8`` beside the driver, and global routing repairs
       design rules on its own estimates before setup.
     - fixed, the SRAM inputs meet their limits in run 24 and the pad-driven rx_clk net in run 26 (L23)
     - sign-off electrical
   * - L20
     - Three boundary-scan register clock pins hung on ``tck`` trunk nets
       of up to 1,500 um, whose drivers the ECO had already sized up to
       ``sg13g2_buf_16``, at up to 184.5 ps at the typical corner.
     - moderate
     - A clock sink over the slew limit whose driver is already the
       strongest buffer gets an ``sg13g2_buf_4`` of its own beside it.
     - fixed, clock pin slews pass in run 24
     - sign-off clocks
   * - L21
     - The boundary-scan mux that drives the ``rx_ready`` pad, pulled
       towards the TAP, stood 520 um from its register and its pad, and
       the pin missed its budget by 0.105 ns in run 23.
     - moderate
     - The first logic level before each output pad is held beside the pad
       with the port registers during global placement.
     - fixed, the rx_ready pin meets its budget in run 24
     - sign-off slack (output_setup)
   * - L22
     - Keep on every flip-flop, which the rtl check needs (L17), also
       holds registers that synthesis would have merged or removed as
       unused, and run 24's synthesis has 96,236 logic cells against the
       sign-off ceiling of 96,000 (94,298 in run 23).
     - moderate
     - Keep only the registers that synthesis merged with an equal copy,
       named after the wires they drive (``flow/synth_keep.tcl``), with
       ``-nofsm`` as before. A trial synthesis after run 24 came to 95,326
       logic cells, and the size check and the rtl check's six items passed
       on its netlist.
     - fixed, the size check passes in run 26
     - sign-off size
   * - L23
     - The rx_clk pad's core-side net runs about 2,000 um, from the pad on
       the west edge to the early buffer of the ``rx_ready`` register at the
       north-west corner and to the register and macro tree roots, and
       reaches 1.278 ns of slew at the slow corner against the pad's
       1.2 ns. The ECO's extracted-limit repair leaves every net that a pad
       drives alone, since it was meant to skip only the board side.
     - moderate
     - An ``sg13g2_buf_16`` at the core edge beside the pad takes the three
       branches, placed with the clock trees.
     - fixed, no core-side pad net over its slew limit in run 26
     - sign-off electrical
   * - L24
     - Setup after the slow-corner ECO is repaired only once: the ECO's
       own view ended at -0.233 ns, and the reroute and the three hold ECOs
       that follow left -0.264 ns at sign-off, on paths with small gates
       driving long wires (an ``sg13g2_nand2_2`` into 184 fF in the worst).
       The clock-pin repair also takes one sink per net, so a second sink
       over the limit on the same trunk is left for a later stage.
     - moderate
     - A second setup ECO at the slow corner after the hold ECOs, and the
       clock-pin repair taken per sink behind a strongest driver; the
       latter was tried on run 24's final database, where it gave a second
       sink on one trunk its own buffer. In run 26 the second setup ECO
       stopped in the resizer's buffering move (RSZ-0074), which had
       inserted no buffer in the first ECO either, and it was taken out.
     - open, clock-pin repair per sink in the flow since run 26; second
       setup pass removed
     - sign-off slack, clocks
   * - L25
     - The write-back to scheduler paths miss setup by up to 1.279 ns in
       run 26. The ``new_bank[1]`` register reaches the scheduler through
       five placement buffers of its fanout tree (1.9 ns), and the launch
       and capture leaves sit 3.10 ns and 2.38 ns down a 14-level clk
       tree, so the 5% derates on the unshared branches take about 0.6 ns.
       Sizing on the routed chip ends near -1.1 ns, in the flow and in a
       trial that first sized 106 slow buffers.
     - serious
     - In the RTL, ``new_bank`` reaches those registers through the
       record multiplexer's count fields, the forced-release test
       (``overfull``), the history request and the history unit's load
       grant; the netlist path was not traced gate by gate. The write-back unit
       now reads the count fields through ``count_bank``, a copy of the
       bank select that the synthesis hook keeps (an RTL change after the
       freeze, with this report as its reason). The bench's figures are
       unchanged. A second setup ECO at the slow corner, with sizing moves
       only, follows the hold ECOs. Run 29 then missed by 0.486 ns
       (160 endpoints), from ``count_bank[1]``
       through five ``sg13g2_buf_16`` in series on the decoded select.
       Run 29's netlist held no ``new_bank``: synthesis had merged it into
       the kept copy, which so drove the whole record multiplexer again.
       Run 33 splits ``count_bank`` into one copy for each group of four
       slots (an RTL change after the freeze, with run 29's report as its
       reason) and keeps ``new_bank`` too. Its netlist has both, with
       ``new_bank`` on the record multiplexer (about 2,450 loads) and 3 to
       15 loads on each copy, and no count-field path is among the worst
       after the tree
     - fixed in run 33
     - sign-off slack
   * - L26
     - The ECOs repair hold in func and shift only. In run 26 a limit
       buffer on a scan-out path sped it up, and capture misses hold by
       0.047 ns at the fast corner at the ``tx_data[3]`` pin.
     - minor
     - A capture-mode hold ECO at the fast corner (stage 5_7). In run 29
       it read +0.014 ns of hold on entry and inserted nothing.
     - fixed, hold met in every mode and corner in run 29
     - sign-off slack (output_hold)
   * - L27
     - The ECO's clock-pin repair reads only flop clock pins (``CLK``).
       The enable of the lockup latch ``scan_chain3_lockup0`` (``GATE_N``)
       reads 164.8 ps at the typical corner in run 26, against 150 ps.
     - minor
     - The repair reads the lockup latches' enables with the flops'
       clock pins.
     - met in run 29, with no clock pin over its limit; no latch enable
       passed the repair's 200 ps at the slow corner there, so the new
       part of the repair did not act (7 flop clock drivers sized up)
     - sign-off clocks
   * - L28
     - The flow's parasitic estimates before routing use the platform's
       per-layer figures, which are nominal and give Metal1 no
       capacitance. On run 29's global route, the 1,060 nets that the
       estimate put at 0.1 to 0.3 pF extracted after routing at a median
       of 1.23 times that at nominal, so 1.37 times at the slow corner
       (90th percentile 1.66 nominal), while short nets extracted at about
       half their estimate. Setup read -0.270 ns after the repair at global
       routing and -2.621 ns on the routed chip's extraction, on weak gates
       left driving long nets (an ``sg13g2_a21oi_1`` into 149 fF, 2.15 ns).
     - serious
     - Every stage that repairs at the slow corner scales the signal
       wires' capacitance in its estimates by 1.37 (``set_estimate_rc``),
       and clock wires and the fast corner keep the kit's figures. In run
       33 the global-route repair ended at -0.684 ns on the scaled
       estimate, and the first extraction of the routed chip read
       -0.153 ns of setup (TNS -0.29 ns), against -0.270 ns and -2.621 ns
       (TNS -2,777 ns) in run 29.
     - fixed in run 33, setup met in every mode and corner at sign-off
       (+0.005 ns)
     - sign-off slack
   * - L29
     - A VDD Metal1 rail by the east core edge carried 74.6% of the
       layer's DC current limit at 1.25 times the BIST currents in run 26,
       against 70% (``make check-current-density``). Each rail segment is
       fed by the Metal1 to TopMetal1 via stacks at the TopMetal1 straps,
       75.6 um apart.
     - moderate
     - TopMetal1 straps at 63.0 um, which shortens every rail segment by a
       sixth. The macro grids' Metal5 straps then end up to 1.7 um past two
       trie macros, inside their halos, and the floorplan check takes
       Metal5 within a macro's halo as part of its grid. Run 29 then read
       76.7%, on a 0.26 um segment beside the first TopMetal1
       strap at the west core edge, whose width is that of the VDD pin
       stub of the cells there. The solver's EM file was read there: the
       line runs slanted from the rail at (368.48, 1009.26) um to
       (368.56, 1010.00) um inside the stub, carries the rail's 0.16 mA,
       and the currents at its stub end and at the rail point
       (369.50, 1009.26) um do not sum to zero, while together they do.
       The solver had merged the nodes of the cell's pin and written the
       merged node at one of its points, so the check judged rail current
       at the stub's width. It now judges a slanted line at the width of
       a rail that holds or touches the shapes at both of its ends. Every
       line over 50% in run 29 was such a line, and the worst rail segment
       is at 49.6% (VDD) and 40.6% (VSS). Samples of both cases are in the
       check's cases and run in ``make test``
     - fixed in the check, 53.3% worst in run 33 (VDD Metal1 rail)
     - make check-current-density
   * - L30
     - The setup repair at global routing can string single-load buffers
       in series. In run 33 eleven ``sg13g2_buf_1`` stood within 20 um of
       each other on a write-back ``index`` path and took 1.4 ns of its
       -0.684 ns.
     - moderate
     - The setup ECOs remove such chains of three or more buffers whose
       end misses setup, all but the last buffer, ahead of the resizer's
       repair, and route the joined nets again. Tried on run 29's routed
       database, where it took out one chain of three.
     - in the flow in run 33, where no chain was left on a failing path
       at the first extraction. Taken out in run 35: the first chain
       found (three buffers, -0.192 ns) stopped the setup ECO, since
       ``remove_buffers`` within the incremental global-routing session
       ended in GRT-0703. The removal done outside that session got
       through the setup repair in a trial on run 35's routed database,
       but the router is not told of the joined nets there, so it was
       not taken. Open.
     - sign-off slack
   * - L31
     - The tree builder placed the history store's root buffer 276 um
       from its ``sg13g2_slgcp_1`` in run 33, and the gate took 1.11 ns
       to drive that wire. The store's registers ran 1.5 ns behind the
       port registers' mean, and the chain-end flop among them failed the
       port skew in shift and capture (1.529 ns against 1.2 and 0.5 ns).
     - serious
     - ECO stage 5_9 moves a root buffer that is the only load of a clock
       gate more than 150 um away beside the gate and routes its two nets
       again. The store's paths had at least 2.79 ns of setup slack.
     - fixed in run 33, clocks 56 of 56
     - sign-off clocks (port skew)
   * - L32
     - In func, capture and bist the constraints' rx_clk to clk bound
       (9.615 ns, clock latency ignored) also times the scan inputs from
       the rx pins to the first flop of each chain, and it takes
       precedence over the one-period relaxation of SCD that those modes
       intend. The shift hold repair delays these paths, and in run 33 the
       sizing ECO sped up two of the delay cells on ``rx_data[4]`` to meet
       the bound, leaving shift hold at -0.094 ns (fast) and -0.042 ns
       (typical). No delay meets both bounds at the slow and fast corners.
     - moderate
     - Open. Run 35 cut these paths in func, capture and bist: hold was
       met in every mode and corner, but the sign-off's constrained and
       crossing checks failed, since every crossing must keep a bound.
       From commit 5646c9d they keep a bound of two periods (19.23 ns),
       the relaxation of the other SCD pins. In run 39 hold was met in
       every mode and corner at the registers and setup everywhere, and
       constrained passed (33 of 33), but the bound, set from the rx pins,
       again made them asynchronous sources to the crossing check (148
       crossings unlisted in func and bist). The bound now starts at the
       clock rx_clk (finding L36).
     - open
     - sign-off slack (hold, shift)
   * - L33
     - The last sizing ECO (stage 5_10) repairs setup to a 0.25 ns margin,
       but ``flow/eco.tcl`` called the resizer's setup repair only where
       the worst slack was below zero. In run 39 the stage opened at
       +0.107 ns and changed nothing, so the margin acts only on a
       database that already misses.
     - minor
     - The setup repair runs wherever the worst slack is under the
       stage's margin (``::eco_setup_margin``, 0.25 ns in stage 5_10,
       zero elsewhere).
     - in the flow from commit 4facf18, not yet run
     - sign-off slack
   * - L34
     - The slow-corner ECOs size up the drivers of clock pins over 200 ps
       at slow, taken as a margin on the 150 ps limit at typical from the
       ratio of run 20 (346 ps to 233 ps). In run 39 two pins of
       ``u_writeback.stream_hold[88]``, behind an ``sg13g2_buf_16`` with
       six loads, read 188 ps at slow and 152.5 ps at typical (a ratio of
       1.23), and sign-off clocks failed on them in every mode.
     - moderate
     - The limit at slow is 175 ps (142 ps at typical at that ratio);
       behind a driver that is already the strongest, each sink over the
       limit takes a buffer of its own, as before.
     - in the flow from commit 4facf18, not yet run
     - sign-off clocks (slew)
   * - L35
     - The tx output registers' hold at the pins is repaired before
       routing, to 0.1 ns on placement estimates, with delay cells on the
       register's own net, since the resizer does not buffer ahead of a
       pad. No routed ECO repeated it, and in run 39 ``tx_data[0]`` read
       -0.031 ns at the fast corner in func and bist on the sign-off
       extraction; stage 5_4 saw the same figure, inserted 13 hold
       buffers elsewhere and left it (RSZ-0064).
     - moderate
     - The fast-corner ECO in func adds delay cells on the output
       register's net until each tx pin has 0.05 ns of hold slack, read
       on the session's extraction.
     - in the flow from commit 6ed8e38, not yet run in a whole flow (a
       trial of the ECO on run 39's database reached +0.226 ns at
       ``tx_data[0]`` with one delay cell)
     - sign-off slack (output hold)
   * - L36
     - A bound set from the rx pins (``set_max_delay -from`` the ports)
       makes the crossing check take them as asynchronous sources, as a
       cut did: in run 39 148 crossings from the rx pins to the rx_clk
       registers were unlisted in func and bist.
     - moderate
     - The two-period bound on the scan-data paths starts at the clock
       rx_clk, which launches the rx pins through their input delays, and
       so covers the paths from rx_clk registers and lockup latches to
       SCD too; these capture nothing with the scan enable low, which
       ``make check-scan-enable`` shows. On run 39's layout the crossing
       check then passed (17 of 17, a run of its own with ``--only``).
     - in the constraints from commit 6ed8e38, not yet run on a new
       layout
     - sign-off crossings
   * - L37
     - The tree builder is obstruction aware by default and moves a
       buffer that it places inside a macro to the macro's nearer edge.
       In run 48 the drivers of the branches serving the channel east of
       the bigram and unigram column stood on the column's west edge,
       400 um from their loads, and 27 tree nets crossed a macro. The
       global router took one of them (``clknet_8_236``, 0.835 pF) around
       the column's south end, and its leaves came about 1.2 ns late:
       hold read -1.196 ns at global routing on the scan paths into the
       output queue.
     - serious
     - The clock-tree stage moves each tree buffer whose every load lies
       across one macro to the centre of its loads, and then its parent
       where the same holds, so that one net with one load crosses the
       macro.
     - fixed in run 50 (41 buffers moved, the worst clock route 615 um
       over its pins' extent against 1,676 um, hold met at global
       routing)
     - sign-off slack (hold)
   * - L38
     - The bench checks that ``tx_clk`` is ``clk`` divided by 2 whenever
       ``rst_n`` is high. In the tap run's scan-enable window the
       stitched netlist shifts its chains, and the ``tx_clk`` divider flop
       is a chain cell, so the check failed on run 50's final netlist
       (a 3-cycle period, seeds 1 and 2), while the RTL, with no chains,
       passed.
     - moderate
     - The bench suspends the period check from the first stray byte sent
       inside a loose window until ``rst_n`` falls; the other checks of
       the window are unchanged.
     - fixed in the bench after run 50; the tap run of run 50's final
       netlist passes from four seeds outside the tool, and the release
       sign-off runs it again
     - sign-off gatesim

4. Frame-cost review
====================

The bench's per-frame figure showed single frames of one channel costing
up to 184 cycles against the 128-cycle limit, when every survivor
completes a word or many duplicates merge. The write-back and scheduler
were changed after the freeze in three attempts, each measured on the
whole bench, and the result was reviewed under the rules of the plan
review by a reviewer who had no part in it, working cases cycle by cycle
through the RTL. The findings and the figures of the attempts are below.
Frame figures are the bench's longest single frame (FIGURE
frame_cycles_max) over all runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 14 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - F1
     - A frame of the channel just decoded waited until write-back had
       copied the list, merged, released, pushed every completed word and
       compacted the bank. A frame in which 16 survivors complete words
       cost 184 cycles, and a forced release 43 cycles of write-back.
     - serious
     - Attempt 1 (commit 1db67c2): write-back hands the beam over once
       merges, forced drops and the floor are final, and pushes,
       compaction and the beam-store pass run beside the next frame,
       whose preparation reads the pending words (150 cycles). Attempt 2:
       one merge a cycle and a fixed record slot (144). Attempt 3 (commit
       6988f9e): the list settles once nothing is in flight, two-stage
       merges and a second copy lane (136). The second copy lane took the
       starting utilization to 56.9%, and without it the design reads
       142 cycles at 55.2%.
     - open, 142 cycles, ``ctcdec:goals:bench_frame_cycles_max``
     - bench runs stress and workload
   * - F2
     - A same-channel frame whose predecessor ran a full beam and whose
       first prefix needed a language-model lookup is taken no earlier
       than 131 cycles after it,
       since the list settles 11 cycles after the last fetch and the
       7-cycle preparation follows the hand-over. The specification's
       112 + 10 + 3 = 125 left both out.
     - serious
     - None in this design. Below 128 the next frame's first prefix must
       be prepared from the sorter's list before the hand-over, with the
       merges done in the sorter. The specification gives the schedule as
       built.
     - open, with F1
     - bench run same_channel
   * - F3
     - Attempt 3 let a start-of-utterance frame of the channel be taken
       while write-back's back-off release read was in flight. The read's
       result then set the closed utterance's word as the new utterance's
       context, and its first word was scored with the bigram.
     - serious
     - The frame waits while write-back is in its release states.
     - fixed in commit d45862e
     - bench run release (record 133 failed before the fix)
   * - F4
     - ``keep`` and ``keep_shift`` survived a flush, so a core reset or
       BIST entry during compaction after a forced release made the next
       frame compact its list with the stale mask and drop its best
       survivor.
     - serious
     - Both clear on a flush and at frame start.
     - fixed in commit d45862e
     - bench runs resets and bist
   * - F5
     - BIST flushed write-back but not the output queue, and a record half
       written into the queue went out later carrying the next record's
       bytes.
     - serious
     - A record already started is finished after a flush; a core reset
       still clears the queue.
     - fixed in commit d45862e
     - bench run bist
   * - F6
     - One record-hold counter was reloaded by every last fetch, so a
       record reaching its slot late was held again by the next frame's
       last fetch, up to 13 cycles.
     - moderate
     - Each record is held from its own frame's last fetch.
     - fixed in commit d45862e
     - bench run latency
   * - F7
     - The idle latency was measured only on an end-of-utterance frame,
       whose write-back skips the copy, merges and releases. A frame with
       a forced release and two releases read 69.4 cycles over the mean
       frame cost on the frozen RTL.
     - serious
     - The latency run holds such frames, among them forced releases of
       two words after a text merge whose copy restarts after the last
       fetch, and frames whose beam is loaded again, at nine ``rx_clk``
       phases. It fails any frame over the longest idle latency derived in
       specification section 10, 229.0 cycles or 113.7 over the mean frame
       cost. Frame 319 comes closest at 178.0 cycles, a forced release of
       two words whose best candidate comes from the last of 16 live slots
       and whose beam and 8 history entries were loaded again.
     - open, 113.7 cycles over at most,
       ``ctcdec:goals:result_latency_over_frame_cycles``
     - bench run latency, latency segment check
   * - F8
     - The specification described the frozen schedule.
     - minor
     - Sections 1 and 10 give the schedule and the latency budget as
       built.
     - fixed
     - --
