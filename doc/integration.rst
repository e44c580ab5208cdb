.. ===========================================================================
.. integration.rst : notes for chip and board integration
.. ===========================================================================

=========================
ctcdec integration notes
=========================

ctcdec is a finished chip: a 3,012.5 um square die with a 64-pad ring, seal
ring and metal fill, in IHP SG13G2. It takes frames of CTC posteriors on the
west pads, returns words on the east pads, is configured over a register
ring on the north pads, and is tested through an IEEE 1149.1 TAP. The pins
and their formats are specified in the ctcdec interface reference, and every
pad with its number, position and pad cell is listed in the ctcdec pinout.
The layout figures in these notes are those of run 54, the layout of
release 1.1, from its sign-off runs 57 and 59, which gave the same figures.

1. Package and board
====================

1.1 Pads
--------

The die carries 16 pads on each side at a pitch of 140 um, each with a
70 um bond pad on TopMetal2 next to the seal ring. The signal pads are on
the north, west and east sides, and the south side carries only supplies.
Pad 1 is the northernmost pad of the west side, and the numbers rise
counter-clockwise seen from above. The ctcdec pinout gives the pads in that
order, and the ctcdec physical flow, section 2, gives the order of each
side as it is placed.

1.2 Board loads and input transitions
-------------------------------------

The timing constraints and sign-off use the board loads and input
transitions below for every mode. A board that loads a pin more heavily
than its entry is outside the timed conditions.

============= ========================================== ============================ ========== ==========
Group         Pins                                       Pad cell                     Board load Transition
============= ========================================== ============================ ========== ==========
East outputs  ``tx_clk``, ``tx_valid``, ``tx_first``,    ``sg13g2_IOPadOut30mA``      10 pF      --
              ``tx_data[7:0]``
West output   ``rx_ready``                               ``sg13g2_IOPadOut30mA``      10 pF      --
Ring output   ``ring_dout``                              ``sg13g2_IOPadOut4mA``       10 pF      --
TAP output    ``tdo``, one TDI input and its trace       ``sg13g2_IOPadTriOut30mA``   5 pF       --
Inputs        every input, clocks included               ``sg13g2_IOPadIn``           --         0.5 ns
============= ========================================== ============================ ========== ==========

The 4 mA pad of ``ring_dout`` has a slower edge, which is met within the
50 ns ring period. The input pads have no pull-up or pull-down, so every
input must be driven or tied on the board. IEEE 1149.1 expects ``tms`` and
``tdi`` to read 1 when they are not driven, so the board pulls them up, and
a board that does not use the TAP ties ``trst_n`` low.

1.3 Pin timing
--------------

The pin timing of every interface is listed below, with the clock each
interface is timed against. Each ``tx`` byte is captured on the rising edge
of ``tx_clk`` that follows its launch.

=========================== ============ ==========================================
Pins                        Clock        Timing
=========================== ============ ==========================================
``rx_valid``, ``rx_first``  ``rx_clk``   launched 4.5 ns after the rising edge
``rx_data``                 ``rx_clk``   launched 4.5 ns after the rising edge
``rx_ready``                ``rx_clk``   valid 3.0 ns before the next rising edge
``tx_valid``, ``tx_first``  ``tx_clk``   setup 8.7 ns and hold 0 ns at the receiver
``tx_data``                 ``tx_clk``   setup 8.7 ns and hold 0 ns at the receiver
``ring_din``, ``ring_load`` ``ring_clk`` launched at most 15 ns after a rising edge
``ring_dout``               ``ring_clk`` valid 15 ns before the next rising edge
``tms``, ``tdi``            ``tck``      launched at most 15 ns after a rising edge
``tdo``                     ``tck``      launched on the falling edge, valid 15 ns
                                         before the next rising edge
=========================== ============ ==========================================

2. Supplies and power-up
========================

The chip has two supply domains, each with its own pads. Every pad cell
joins all four rails of the pad ring by abutment.

========== ==================== ======== =========================== =========================
Domain     Rails                Nominal  Timed at                    Pads
========== ==================== ======== =========================== =========================
Core       ``VDD``, ``VSS``     1.2 V    1.08 V (slow), 1.32 V       5 and 5, spread over all
                                         (fast)                      four sides
Pad ring   ``IOVDD``, ``IOVSS`` 3.3 V    3.0 V (slow), 3.6 V (fast)  10 and 10
========== ==================== ======== =========================== =========================

On run 54's layout, sign-off puts the power at 117.9 mW under the heavier
of its two loads, BIST of all ten macros, and at 103.67 mW while decoding
at full rate (run 57, ``make power-decoding``). Static IR drop on the core
grid is 1.01% on VDD and 0.98% on VSS under the BIST load, and 0.96% and
0.93% while decoding, against a limit of 1.6% at the load itself (run 57).
The pad ring's rails are not part of that analysis.

The specification sets no order between ``VDD`` and ``IOVDD``. At power-up
``rst_n`` is held low until both supplies are stable and ``clk``,
``rx_clk`` and ``ring_clk`` run, because each domain leaves reset through
its own synchronizer. ``rst_n`` does not reset the TAP, so ``trst_n`` is
held low as well, or ``tms`` is held high for five rising ``tck`` edges,
which leaves test mode and BIST mode cleared. While both resets are held,
``tx_clk``, ``tx_valid`` and ``rx_ready`` are low and ``tdo`` is not
driven. The SRAM contents are undefined after power-up, so the tables are
loaded as in section 4 before the first frame.

3. Clocks and resets
====================

3.1 Clocks
----------

The four input clocks are asynchronous to each other, and ``tx_clk`` is
forwarded from ``clk``.

============ ===== =========== ===========================================================
Clock        Pad   Frequency   Use
============ ===== =========== ===========================================================
``clk``      57    104 MHz     core clock, needed for decoding, BIST and ring commands
``rx_clk``   9     100 MHz     forwarded with the west data, may stop between frames
``ring_clk`` 54    20 MHz      configuration ring
``tck``      63    20 MHz      TAP
``tx_clk``   40    52 MHz      output, ``clk`` divided by 2, forwarded with the east data
============ ===== =========== ===========================================================

``rx_clk`` must run during BIST, because port A of the frame buffer is
tested from it, and a BIST with ``rx_clk`` stopped never ends. The BIST
stays within its 30,000-cycle limit while ``rx_clk`` is above about 65 MHz
(ctcdec memory BIST, section 6).

3.2 Resets
----------

``rst_n`` asserts asynchronously and may be released at any time. Each of
the ``clk``, ``rx_clk`` and ``ring_clk`` domains releases it through its
own synchronizer, so the domains leave reset in any order, and no port
accepts a transfer while the logic behind it is in reset. The first ring
command may be loaded on the first ``ring_load`` edge after the release,
which is no earlier than the third ``ring_clk`` edge after ``rst_n`` rises.
The first header is accepted in the first ``rx_clk`` cycle in which
``rx_ready`` is high. ``rst_n`` resets every flop but the TAP's and keeps
the memory contents.

A reset of one domain alone has the effects below (ctcdec specification,
section 4).

=============== ============================ ===================================================
Domain          Reset alone by               Effect
=============== ============================ ===================================================
``clk``         ``CORE_RESET`` ring command  decoder, channel state and output formatter held
                                             for 64 cycles, every channel closed, frames
                                             complete when it begins discarded and counted in
                                             ``RESET_DROPS``, a record being sent cut short
``rx_clk``      none, only ``rst_n``         bytes ignored and not counted while in reset,
                                             ``rx_ready`` low until both sides of the frame
                                             buffer are out of reset
``ring_clk``    none, only ``rst_n``         ring register cleared, the first reply after
                                             ``rst_n`` is all zero
``tck``         ``trst_n``                   TAP in Test-Logic-Reset, test mode and BIST mode
                                             cleared, nothing else
=============== ============================ ===================================================

``CORE_RESET`` spares the ring, the registers, the receiver and the
synchronizers of every crossing. While it is held, ``rx_ready`` is low. A
frame whose bytes are still arriving is decoded after the reset only if
it carries ``sou``, because every channel is closed. The receiver on the
east side must accept a record that ends early, with ``tx_valid`` falling
before the count in its header is reached, and discard it.

4. Bringing up the decoder
==========================

The host configures the chip over the ring. The ring is a 48-bit shift
register on ``ring_clk``, sent and received most significant bit first,
and the reply to a command is shifted out while the next command but one
is shifted in. At least 400 ns must separate two ``ring_load`` edges.
``CLEAR_TABLES`` is answered once it has started and then runs for about
1,100 ``clk`` cycles, during which table accesses are rejected (ctcdec
interface reference, section 4). After ``rst_n`` the host sends the
commands below in order.

==== ================================== ============================================================
Step Command                            Purpose
==== ================================== ============================================================
1    ``WRITE_REG`` 0x00, data 1         sets ``CONTROL.hold``, so no buffered slot is taken
2    ``CLEAR_TABLES``                   zero in every table row
     ``READ_REG`` 0x01, repeated        until ``STATUS.idle`` is 1, when the clear has ended
3    ``WRITE_TRIE``, ``WRITE_BIGRAM``,  the non-zero rows of the trie, both bigram ways and the
     ``WRITE_UNIGRAM``                  unigram table
4    ``WRITE_REG`` 0x05                 ``ROOT_START``
5    ``WRITE_REG`` 0x02, 0x03, 0x04     ``LM_SCALE``, ``WORD_PENALTY`` and ``PRUNE_THRESHOLD``, if
                                        the defaults do not suit the lexicon
6    ``WRITE_REG`` 0x00, data 0         clears ``CONTROL.hold``
==== ================================== ============================================================

A table access is rejected with status 2 while ``hold`` is low, while a
frame is being decoded, while the core reset is held, while a clear runs
and while BIST runs.
Frames may be sent once ``hold`` is clear. Each channel starts with a frame
that carries ``sou``. The same steps follow a memory BIST, which leaves
every table at zero and every channel closed, and a scan test.

5. Test
=======

Scan, memory BIST and boundary scan are selected through the TAP. The TAP
instructions and registers are listed in the ctcdec interface reference,
section 6. Test mode and BIST mode are held in TAP update registers outside
the scan chains, set through ``TEST_CTRL`` and cleared by ``trst_n`` or by
Test-Logic-Reset.

5.1 Test-mode entry
-------------------

Test mode is entered through the TAP with ``rst_n`` low and the core clocks
stopped. Every DR and IR value is shifted least significant bit first, with
``tms`` high on the last bit.

==== ========================================= ==========================================
Step TAP sequence                              Result
==== ========================================= ==========================================
1    ``trst_n`` low, then high with ``tck``    TAP in Test-Logic-Reset
     stopped
2    ``tms`` 0 for one ``tck`` edge            Run-Test/Idle
3    ``tms`` 1, 1, 0, 0, IR 0x1, ``tms`` 1, 0  IDCODE selected (optional check)
4    ``tms`` 1, 0, 0, 32 bits, ``tms`` 1, 0    0x1C7CD001 on ``tdo``
5    ``tms`` 1, 1, 0, 0, IR 0x8, ``tms`` 1, 0  ``TEST_CTRL`` selected
6    ``tms`` 1, 0, 0, DR ``01`` (bit 0 = 1,    test mode set on the falling ``tck`` edge
     bit 1 = 0), ``tms`` 1, 0                  in Update-DR, BIST mode clear
7    step 6 again                              ``tdo`` returns ``01``, the captured test
                                               and BIST mode bits
==== ========================================= ==========================================

``tck`` may then stop in Run-Test/Idle. Test mode holds until ``trst_n``
falls or the TAP passes through Test-Logic-Reset, so ``tms`` must never be
high for five ``tck`` edges during a test. As soon as test mode is set,
``tx_data[i]`` carries the output of chain i instead of result bytes.

5.2 Scan shift
--------------

``rx_valid`` (pad 10) is the scan enable while test mode is set. It is high
for shift and low for capture, and it also opens every clock gate in shift.
In shift the tester drives ``clk``, ``rx_clk`` and ``ring_clk`` as one
25 MHz clock (40 ns), with ``tck`` stopped. Chain i is loaded from
``rx_data[i]`` and unloaded on ``tx_data[i]``, one bit on every rising
edge. The scan inputs are launched between 0 and 12 ns after a rising edge,
and ``tx_data`` is valid from 28 ns after a rising edge up to the next
rising edge, so the tester strobes it just before that edge. Chain 0 holds
1,793 flops and chains 1 to 7 hold 1,794 each, so a load or unload takes
1,794 shift cycles, and chain 0's load begins with one filler bit.

A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from one
clock tree to another. It is transparent while the clock of the flop before
it is low, so the bit moves on the falling edge and is held for the next
tree's rising edge, which covers the skew between the trees in shift.

5.3 Capture
-----------

After the last shift edge ``rx_valid`` goes low, at least one shift period
(40 ns) before the first capture pulse, because no mode times a change of
the scan enable. The capture pulses run at the functional periods,
with ``clk`` at 9.615 ns, ``rx_clk`` at 10 ns and ``ring_clk`` at 50 ns,
and the ``rx`` inputs are launched by the tester at its clock edge, within
4.5 ns. Paths between clock domains are timed in capture only as the
bounded crossings of the functional mode, with no hold check, so a pattern
pulses one domain at a time, or the tester masks the flops that capture
from another domain. ``rx_valid`` returns high at least 40 ns before the
first shift edge of the unload.

5.4 Resets in test mode
-----------------------

In test mode the synchronizers are bypassed and ``rst_n`` drives the
asynchronous reset of every flop in the ``clk``, ``rx_clk`` and
``ring_clk`` domains directly. It is held high through shift and capture,
and it may be pulsed between patterns to reset the chains, at the shift
rate (its paths are bounded to 40 ns in capture). ``trst_n`` stays high,
because it clears test mode. ``CORE_RESET`` is ordinary logic in the chains
and needs no handling. To leave test mode, ``TEST_CTRL`` is written with
``00`` or ``trst_n`` is pulsed, ``rst_n`` is pulsed with the clocks
running, and the chip is brought up as in section 4, because the scan test
may have written the macros.

5.5 Scan chains
---------------

The eight chains run from the west data pads to the east data pads, each
through the flops of one horizontal band of the core, with the small clock
domains first and ``clk`` last. The chains of run 54's final netlist are
listed below as ``make handoff`` wrote them. Positions count flops from the
scan-in pad, and every chain is non-inverting.

===== ============== ============== ===== ============================== ===============================
Chain Scan-in (pad)  Scan-out (pad) Flops Clock domains in order (flops) Lockup latches
===== ============== ============== ===== ============================== ===============================
0     rx_data[0] 15  tx_data[0] 34  1,793 rx_clk 97, clk 1,696           after flop 97, rx_clk to clk
1     rx_data[1] 14  tx_data[1] 35  1,794 rx_clk 158, clk 1,636          after flop 158, rx_clk to clk
2     rx_data[2] 13  tx_data[2] 36  1,794 rx_clk 62, clk 1,732           after flop 62, rx_clk to clk
3     rx_data[3] 12  tx_data[3] 37  1,794 rx_clk 34, clk 1,760           after flop 34, rx_clk to clk
4     rx_data[4] 6   tx_data[4] 43  1,794 rx_clk 30, clk 1,764           after flop 30, rx_clk to clk
5     rx_data[5] 5   tx_data[5] 44  1,794 rx_clk 8, clk 1,786            after flop 8, rx_clk to clk
6     rx_data[6] 4   tx_data[6] 45  1,794 rx_clk 10, ring_clk 2,         after flop 10, rx_clk to
                                          clk 1,782                      ring_clk, and after flop 12,
                                                                         ring_clk to clk
7     rx_data[7] 3   tx_data[7] 46  1,794 rx_clk 1, ring_clk 148,        after flop 1, rx_clk to
                                          clk 1,645                      ring_clk, and after flop 149,
                                                                         ring_clk to clk
===== ============== ============== ===== ============================== ===============================

The chains hold all 14,351 scan flops and 10 lockup latches, and the longest
is one flop longer than the shortest. The TAP and the boundary-scan register
keep plain flops and are in no chain. ``make handoff`` writes the ordered
flop list of each chain (``chains/chainN.txt``, lockup latches marked) and
this summary with the latches' locations (``chains/summary.txt``) from the
final database. The shift of every chain of run 54's final netlist passed in
the scan shift simulation (``make scan-shift``, run 57), at 1,793 and 1,794
flops, with test mode entered through the TAP.

6. Memory BIST
==============

The memory BIST tests all ten macros at once at the core rate, with March
C- on each single-port macro and a two-port March on the frame buffer. Its
program, its cycle count and the layout of the diagnosis register are given
in the ctcdec memory BIST document. The sequence through the TAP is listed
below, starting in Run-Test/Idle with ``rst_n`` high and ``clk`` and
``rx_clk`` running.

==== ================================================ ================================================
Step TAP sequence                                     Result
==== ================================================ ================================================
1    IR 0xA (``BIST_PROG``), DR of 144 bits, word 0   a program of 16 words of 9 bits (optional; the
     first                                            register resets to the built-in March C-)
2    IR 0x8 (``TEST_CTRL``), DR ``10`` (bit 0 = 0,    BIST mode set on Update-DR: every channel
     bit 1 = 1)                                       closed, buffered frames discarded, ``rx_ready``
                                                      low, the program copied, BIST running
3    ``READ_REG`` 0x01 over the ring, or DR reads of  ``STATUS.bist_done`` (bit 2) and
     ``BIST_DIAG`` (IR 0xB) until bit 250 is set      ``STATUS.bist_fail`` (bit 3), or the done bit
4    IR 0xB (``BIST_DIAG``), DR of 252 bits           the diagnosis, captured on Capture-DR, bit 0
                                                      first out on ``tdo``
5    IR 0x8 (``TEST_CTRL``), DR ``00``                BIST mode cleared, decoding resumes with every
                                                      table at zero
==== ================================================ ================================================

BIST takes 20,505 ``clk`` cycles with the decoder idle, against a limit of
30,000. The diagnosis is static once done is set and is kept, with the
status bits, until BIST mode is set again, so it can also be read after
step 5. Bit 251 is the pass bit and bit 250 the done bit. The field of
macro m occupies bits 25m to 25m+24 and holds, from its least significant
bit, the fail bit, 8 bits of failing-read count, the 10-bit address and the
6-bit data bit of the first failing read. In the frame buffer's field an
address of 0x100 or above names a failure seen on port A only. One read of
``BIST_DIAG`` takes about 1,340 ``clk`` cycles at 20 MHz ``tck``.

On run 54's final netlist BIST was seen done through the TAP 21,453
``clk`` cycles after BIST mode was set, with every macro passing, and a
stuck bit placed in bigram way 1 was read back as address 0x26B, bit 13
(``make netlist-bist``, run 57). The chip must be brought up again as in
section 4 after BIST.

7. Hand-off views
=================

``make handoff`` writes the views below into ``handoff/`` in the build
folder, each from the final database. The slow corner is 1.08 V and 125 C
(pad ring 3.0 V), and the fast corner 1.32 V and -40 C (pad ring 3.6 V,
SRAM views at -55 C). The parasitics are the kit's extraction rules scaled
by 1.12 at the slow corner and 0.88 at the fast corner, as sign-off uses
them.

======================== =========================================== ================================ ==========
File                     Content                                     Use                              Corner
======================== =========================================== ================================ ==========
``ctcdec.gds``           the finished layout with seal ring and      tape-out, assembly               --
                         metal fill
``ctcdec.lef``           abstract of the die, 38 pins on the bond    floorplanning, package and       --
                         pads (34 signals, 4 supplies), the          assembly
                         occupied layers as obstructions
``ctcdec.v``             gate-level netlist without supply pins      simulation, scan and BIST        --
                                                                     patterns, timing
``ctcdec.pg.v``          gate-level netlist with supply pins         power-aware simulation and       --
                                                                     checks
``ctcdec_slow.spef``     extracted parasitics                        timing with the netlist          slow
``ctcdec_fast.spef``     extracted parasitics                        timing with the netlist          fast
``ctcdec_slow.lib``      timing model of the chip at its pins, func  board and system timing          slow
                         constraints, on the slow parasitics
``ctcdec_fast.lib``      the same on the fast parasitics             board and system timing          fast
``ctcdec_func.sdc``      functional constraints, propagated clocks   timing of decoding               both
``ctcdec_shift.sdc``     scan shift at 25 MHz                        timing of scan shift             both
``ctcdec_capture.sdc``   scan capture at the functional rates        timing of scan capture           both
``ctcdec_bist.sdc``      memory BIST at speed                        timing of BIST                   both
``chains/``              ordered flop list of each chain and the     scan patterns, diagnosis         --
                         chain summary
======================== =========================================== ================================ ==========

The following are not produced: a typical-corner Liberty model or SPEF, a
timing model of the shift, capture or BIST mode, a CDL or SPICE netlist of
the chip (LVS runs in sign-off on the GDS), a DEF in the hand-off folder,
a power intent file, and pad models for board simulation. The pads are
listed in the ctcdec pinout, and the boundary-scan description has its own
section at the end of this document.

8. Open items
=============

The design is not signed off. The figures below are those of the run named
in each row. Run 54 is the latest whole flow from synthesis, and its
sign-off, run 57, printed SIGNOFF OPEN with 26 checks passed and every
failed item on the sign-off's pending list.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 6 34

   * - Item
     - Limit
     - Figure
     - Run
     - Fix and state
   * - Signal wires above Metal5 (routing check)
     - Metal5
     - the check counts the 34 signal bond pads' TopMetal2 shapes as
       wires; ``make check-top-layer`` finds no signal wire above Metal5
       in 2,513,053 segments
     - 57
     - A fault of the sign-off command, open on its pending row.
   * - Longest single frame
     - 128 cycles
     - 142 cycles; means 115.3 cycles for 32 channels in turn and 115.7
       for back-to-back frames of one channel
     - RTL bench
     - Open. After a predecessor with a full beam, a frame of the channel
       just decoded is taken no earlier than 128 cycles after it (ctcdec
       specification, section 1).
   * - Result latency over the frame cost, decoder idle
     - 48 cycles
     - at most 113.7 cycles (229.0 against 115.3), derived for every idle
       frame; the bench's closest, frame 319 of its latency run, reads
       178.0 cycles, a forced release of two words from the last of 16
       live slots after its beam and 8 history entries were loaded again
     - RTL bench
     - Open (ctcdec specification, section 10).
   * - Setup after placement, scaled wire estimates
     - -0.48 ns (5%)
     - -0.541 ns in func
     - 54
     - The routed chip meets setup by +0.228 ns and hold by +0.039 ns
       (run 57).
   * - Four-state reset simulation
     - --
     - runs on a netlist, because the decoder RTL does not elaborate in
       Icarus Verilog (arrays of packed structures, loop-indexed selects)
     - 57
     - Passes on run 54's final netlist (``make four-state-final``).

The sign-off's pending list holds every item that is not met, with its
figure. The current density of run 54's grid reaches 69.4% of the DC limit
on a VDD Metal1 rail at 1.25 times the BIST load (run 57,
``make check-current-density``), within the project's 70% mark.

9. Boundary scan
================

The boundary-scan description of the chip is the BSDL file
``doc/ctcdec.bsd``. It is generated from the RTL and the pad ring by
``python3 scripts/bsdl_write.py > doc/ctcdec.bsd``, and is generated again
whenever the pad order, the TAP or the boundary register changes. It holds
the 4-bit instruction register with its opcodes and capture value
(``0001``), the IDCODE 0x1C7CD001, the pad number of every port as in the
ctcdec pinout, with the 30 supply pads as linkage ports, and the 29 cells of
the boundary register in scan order. Every code that the interface reference
does not list is given under BYPASS. ``TEST_CTRL``, ``BIST_PROG`` and
``BIST_DIAG`` are given with their registers of 2, 144 and 252 bits.

The boundary register is listed below. Cell 0 is nearest ``tdo`` and is
shifted out first.

====== ============================================ ===== ========
Cells  Pins                                         Cell  Function
====== ============================================ ===== ========
0      ``rx_clk``                                   BC_4  clock
1, 2   ``rx_valid``, ``rx_first``                   BC_4  input
3-10   ``rx_data[0]`` to ``rx_data[7]``             BC_4  input
11     ``clk``                                      BC_4  clock
12     ``rst_n``                                    BC_4  input
13     ``ring_clk``                                 BC_4  clock
14, 15 ``ring_din``, ``ring_load``                  BC_4  input
16     ``rx_ready``                                 BC_1  output2
17-19  ``tx_clk``, ``tx_valid``, ``tx_first``       BC_1  output2
20-27  ``tx_data[0]`` to ``tx_data[7]``             BC_1  output2
28     ``ring_dout``                                BC_1  output2
====== ============================================ ===== ========

The input cells are observe-only, so the core cannot be driven from the
boundary register. The output cells capture the core's value, and while
EXTEST is selected they drive their pins from the update stage, which
``trst_n`` clears, so EXTEST is entered after a PRELOAD. No output pad has
an enable in the boundary register, because every output pad but ``tdo`` is
always driven, and the TAP pins have no cells.

``scripts/check_bsdl.sh NETLIST [BSDL]`` checks a BSDL file,
``doc/ctcdec.bsd`` by default, against a chip netlist through the TAP pins
alone. A script reads the BSDL into vector files for the testbench, so the
cell order comes from the BSDL and from nowhere else, and holds its pin map
to the pad table of the ctcdec pinout. The testbench resets the TAP with
``trst_n`` and with ``tms``, reads the IDCODE, and checks the IR capture
value, the register length of every instruction and BYPASS on each of its
codes. In SAMPLE/PRELOAD, 60 patterns (two complementary ones, a walking
one and a walking zero) are driven on the input pins, and every cell must
read its own pin. The same patterns are then shifted in under EXTEST.
After each Update-DR every output pin must show the bit of its own cell
and hold it until the next one, and every input cell must read its pin.
The check must fail on ``tests/cases/bsdl/ctcdec_swapped.bsd``, in which
the cells of ``tx_data[3]`` and ``tx_data[4]`` are swapped.

The runs of the check on run 54's netlists are listed below. The pass on
the final netlist is run 57's own check. The other three ran by hand on the
same netlists, the synthesized ones through ``make check-bsdl-cases``.

=================== ==================== ====================== ======= ==========
Netlist             BSDL                 Result                 Compile Simulation
=================== ==================== ====================== ======= ==========
final               ``ctcdec.bsd``       pass                   8 s     7 s
final               ``ctcdec_swapped``   fail, 20 EXTEST errors 9 s     7 s
synthesized         ``ctcdec.bsd``       pass                   10 s    7 s
synthesized         ``ctcdec_swapped``   fail, 20 EXTEST errors 10 s    6 s
=================== ==================== ====================== ======= ==========
