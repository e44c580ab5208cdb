# ctcdec

ctcdec is a 32-channel CTC prefix beam-search word decoder chip in IHP
SG13G2, clocked at 104 MHz. An acoustic-model processor streams frames of 29
posterior costs into the west pads. For every frame the chip extends the
channel's 16 best prefixes through a 1,024-word character trie held in four
SRAM banks, scores completed words with a hashed bigram language model, and
sends the words that all live prefixes share out of the east pads. Ten SRAM
macros, full scan, a microcoded memory BIST and an IEEE 1149.1 TAP sit in a
64-pad ring.

The design is not signed off. Run 39, the last whole flow signed off, met
setup in every mode and corner (+0.107 ns at the slow corner) and hold at
every register, and its sign-off printed SIGNOFF FAIL on output hold at
`tx_data[0]` (-0.031 ns), 148 crossings from the rx pins and clock pin
slew (152.53 ps), each now fixed in the constraints or the ECO stages
(`runs/layout_run39.rst`).

Since then the specification's limits give tdo its own 5 pF load, correct
the cell plan to 94,300 cells and add a goal for the longest single frame.
The bench's new per-frame figure read 184 cycles on the frozen RTL, and
the write-back and scheduler were changed after the freeze: three
attempts and an independent review brought the longest frame to 142
cycles at commit 435830a, still over the 128-cycle goal, and the worst
idle latency to 48.6 cycles over the mean frame cost, against 48
(`runs/frame_cost.rst`, design review section 4). Both stay open in
`signoff/pending`. Run 48, the closure run, is a whole flow from synthesis
at commit 435830a in an empty build folder. It placed at -0.389 ns, the
best placed timing of the design so far, but at global routing hold fell
to -1.196 ns behind a clock-tree branch whose driver the tree builder had
pushed to the far side of the east macro column from its loads (design
review, finding L37). Run 50 continues from that placement with the tree
buffers moved to their loads' side of the macros. Its global routing had
no overflow, setup at -0.579 ns and hold met, and its detailed routing
ended with no violation after three antenna rounds. Its first routed
extraction read -1.063 ns of setup at the slow corner, on clock-gate
enables of the working beam, and its ECO stages reached -0.244 ns at
stage 5_8, where the run stopped, so run 50 has no sign-off yet and the routed
figures below are still run 39's (`runs/runs.rst`, runs 48 and 50).

<img src="runs/ctcdec_floorplan.png" width="480" alt="Floorplan of run 39's final database: the 64-pad ring with every pad named and coloured by kind, the ten SRAM macros labelled with role, size and orientation, with a triangle at each macro's origin and a bar on its pin edge, standard-cell rows and the VDD and VSS grid, without signal wiring">

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Bench, coverage and mutant figures come
from the sign-off tool's function checks, and layout figures from the flow
and the project's checks, in the runs of the run table in `runs/runs.rst`.
Run 20 is the first routed chip (`runs/layout_routed.rst`), and run 39 the
latest, a whole flow from synthesis whose sign-off is recorded in
`runs/signoff.csv` (`runs/layout_run39.rst`).

| Target                                             | Limit          | Measured                       | Source                        |
|----------------------------------------------------|----------------|--------------------------------|-------------------------------|
| Frame cost, 32 channels in turn                    | 128 cycles     | 115.3 cycles (mean)            | bench run `workload`, commit 435830a |
| Frame cost, back-to-back frames of one channel     | 128 cycles     | 115.7 cycles (mean)            | bench run `same_channel`, commit 435830a |
| Longest single frame of any bench run              | 128 cycles     | 142 cycles (184 on the frozen RTL) | every bench run, commit 435830a |
| Result latency over frame cost, decoder idle       | 48 cycles      | 48.6 (163.9 - 115.3) on a forced-release frame with two releases (69.4 on the frozen RTL) | bench runs `latency`, `workload`, commit 435830a |
| Candidate from trie read to sorter input           | 10 cycles      | 8 cycles on all 67,804 candidates of its seven runs | `tests/unit/latency`, commit 435830a |
| BIST of all ten macros                             | 30,000 cycles  | 20,505 cycles, pass            | bench run `bist`              |
| BIST diagnosis reports address and bit             | yes            | yes, on RTL with a stuck-bit model | `tests/unit/mbist`        |
| BIST on the netlist, all ten macros                | 30,000 cycles  | done by 21,453, every macro passing; stuck bit at bigram way 1, 0x26B, bit 13 read back | `make netlist-bist`, run 39 |
| Scan shift through every chain of the netlist      | all 8 chains   | 1,766 flops each (14,128), all pass | `make scan-shift`, run 39 |
| Setup, slow corner with 5% OCV, after placement    | within 5%: -0.48 ns | -0.389 ns in func, capture and bist, +3.696 ns in shift, on estimates with the slow-corner wire capacitance scaled by 1.37 (-0.568 ns in run 34 on the frozen RTL) | placed timing of run 48, commit 435830a |
| Setup, every mode, routed, slow corner             | met            | met, +0.107 ns worst (run 35: -0.060 ns) | sign-off slack, run 39 |
| Hold, every mode, routed                           | met            | met at every register (run 35: +0.029 ns worst); output hold at tx_data[0] -0.031 ns at the fast corner in func and bist | sign-off slack, run 39 |
| Clock pin slew, typical corner                     | 150 ps         | 152.53 ps on 2 of 14,590 pins, u_writeback.stream_hold[88] (run 33: 142.39 ps worst); port skew within its limits | sign-off clocks, run 39 |
| Final netlist against the RTL                      | equal          | 6 of 6 items pass (ports, outputs, registers, clocks, resets, macros) | sign-off rtl, run 39 |
| Logic cells, buffers and ties aside                | 141,450 (1.5 times the corrected plan of 94,300) | 108,761 (94,802 in run 39, frozen RTL) | sign-off size on run 48's synthesis |
| Power, heavier load (BIST of all ten macros)       | none           | 115.51 mW; decoding 99.40 mW in run 33 | sign-off power, run 39; `make power-decoding`, run 33 |
| Static IR drop per rail                            | 1.6%           | 1.03% VDD, 0.97% VSS (BIST); 0.93% (decoding, run 33) | sign-off ir, run 39; `make power-decoding`, run 33 |
| Current density                                    | under 70% of DC limit | 58.1% worst (VDD Metal1 rail, BIST at 1.25 times; 53.3% in run 33) | the check of `make check-current-density` on the sign-off's IR output, run 39 |
| LVS                                                | clean          | 28 of 28 items pass            | sign-off lvs, run 39          |
| Hold buffers                                       | under 8% of cell area | 1.58% (2,038 cells)     | `make check-hold-buffers`, run 39 |
| Port registers beside their pads                   | 400 um         | 328.9 um worst (north), 325.0 um west, 43.1 um east | `make check-final-ports`, run 39 |
| Detailed routing                                   | no violation   | none after 5 iterations (48,318 after the first), none after three antenna rounds (run 39: 7 iterations) | `make route`, run 50 |
| Signal wires at or below Metal5                    | Metal5         | none above (2,216,010 segments) | `make check-top-layer`, run 39 |
| Global routing overflow                            | none           | none (Metal2 48.01% of capacity; run 39: 44.28%) | `make grt`, run 50 |
| DRC, the kit's main deck with density rules        | no marker      | none (3 of 3 items; run 33's `make density`: Metal2 43.02% global) | sign-off drc, run 39 |
| Longest scan chain over shortest                   | within 2%      | 1,765 over 1,765 flops (0.00%), 8 lockup latches | `make check-chains` in CI, run 32 |
| RTL line and branch coverage                       | 90%            | 98.6% lines, 97.0% branches    | sign-off coverage, run 49 (CI, commit 4f3b1f7) |
| Mutants caught                                     | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 (86.7%, 70%), at the bars | sign-off mutants, run 49 (CI, commit 4f3b1f7) |

The first full synthesis holds 94,298 logic cells and 14,495 flops, against
the plan's estimate of 32,000 cells. The specification's plan is corrected
to 94,300 cells at four lanes, and the sign-off size check's ceiling is 1.5
times that. The core is therefore 2,302 um and the die
3,012.5 um square at 53% starting utilization ("Die and core from the first
full synthesis" and "Size at the first synthesis" in `runs/`). The placed
standard cells cover 59.5% of the core with the macros. Since run 24,
synthesis keeps the RTL's state encodings, which the rtl check needs. Run 24
kept every flip-flop and held 96,236 logic cells, 236 over the ceiling.
Since run 26 synthesis keeps only the registers that it had merged with an
equal copy (design review, finding L22), and the size and rtl checks pass
(94,802 logic cells in run 33).

## RTL freeze

The RTL is frozen at commit c0ea4b9. The die is 3,012.5 um square and the core
2,302 um square (355.2 um to 2,657.3 um on both axes), which 53% starting
utilization gives for the first full synthesis. From now on an RTL change
needs a reason from a report, a review or a failing test.

RTL changes since the freeze:

- Commit 575de39: the write-back unit reads the slots' count fields through
  `count_bank`, a copy of its bank select. Reason: the sign-off timing
  report of run 26, whose worst setup paths (-1.279 ns at the slow corner)
  ran from `new_bank` through its fanout tree and the count fields to the
  scheduler (design review, finding L25). The reference bench and the unit
  benches pass with unchanged figures.
- Commit a3087a4: `count_bank` becomes four copies, one for each group of
  four slots. Reason: the sign-off timing report of run 29, whose worst
  setup paths (-0.486 ns, 32 endpoints) ran from the single copy through
  five `sg13g2_buf_16` in series on its decoded lines. The reference
  bench passes with unchanged figures. From commit 0a5fab4 synthesis keeps
  `new_bank` too: with only the copies kept, it had been merged into one
  of them in run 29, and that copy drove the whole record multiplexer.
- Commits 1db67c2, 6988f9e, d45862e, 6b76891 and 435830a: write-back hands the beam
  to the next frame of its channel once merges, forced drops and the floor
  are final, pushes and compaction run beside that frame, the list settles
  once nothing is in flight, merges take two stages, and each record leaves
  15 cycles after its own frame's last fetch. Reason: the bench's
  per-frame figure, which read 184 cycles on the frozen RTL against the
  128-cycle limit (design review, section 4). Three attempts reached 150,
  144 and 136 cycles; the 136-cycle one needed a second copy lane that took
  the starting utilization to 56.9%, over the floorplan's 56%, and the
  design keeps the single lane at 142 cycles and 55.2%. An independent
  review of the change found three faults that the bench had not reached
  (findings F3 to F6), each fixed with a bench test that failed before the
  fix. Commit 435830a pipelines the release decision and registers the
  preparation's bank select, for run 46's placed timing (-1.740 ns; run
  48 places at -0.389 ns). Every bench run passes with its records
  unchanged.

## Hand-off

`make handoff` builds the views for chip integration from the final
database: the GDS with seal ring and fill, an abstract LEF, the netlist with
and without supply pins, SPEF and a Liberty timing model at the slow and
fast corners, the constraints of each mode as SDC, and each scan chain's
ordered flop list. `doc/integration.rst` lists the views and gives the
board loads, power-up, clocks and resets, bring-up over the ring, and the
test and BIST procedures. The other hand-off documents are these:

| Document                    | Contents                                          | Written by                              |
|-----------------------------|---------------------------------------------------|-----------------------------------------|
| `doc/pinout.rst`            | all 64 pads: number, side, position, cell, signal, direction, drive, supply | `make pinout` from the final database, checked against the pad allocation |
| `doc/ctcdec.bsd`            | BSDL: instructions, IDCODE, pin map, boundary register | `scripts/bsdl_write.py`; `make check-bsdl` runs it through the TAP on the final netlist |
| `bist/*.asm`, `.hex`, `.lst` | BIST microcode in the reference's instruction set | `scripts/bist_asm.py`; `scripts/check_bist_words.sh` compares the RTL's built-in words |
| `doc/bist.rst`              | the BIST program, its encoding and the diagnosis record | by hand                        |

`make signoff` runs the sign-off tool and then the project's own checks of
the same database: the pinout, power and IR drop with the decoding load,
current density, the scan shift through every chain with test mode entered
through the TAP, BIST of all ten macros with diagnosis of a stuck bit, the
BSDL through the TAP, chain balance, hold-buffer area, the port registers,
the top routing layer, the scan enable and the four-state reset
simulation, each on the final netlist or database.

## Building and testing

The tools are those of the machine: Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog, KLayout, Python 3, and
the installed sign-off command `signoff`, which judges the design and is
needed for the test command. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs, is

    make test

It runs the reference model's own tests, the check of the generated
tables and scenarios, the current-density check on its samples, the
check of the BIST microcode against the RTL's built-in words, the unit
benches (I/O units, memory BIST, decoder, candidate latency), the sign-off
tool's lock, design,
bench, coverage and mutant checks, and the flow through detailed placement
with its checks: timing with every constraint matched, the design checks
(macros legal, every supply pin connected), the sign-off tool's early run
on the placed database, the floorplan check, the chain trace and the
port-register check and the pinout check on the placed database, and the
four-state reset simulation and the BSDL check of the synthesized netlist
in Icarus Verilog. The flow starts first and the other steps run beside
it. Run 49, a clean clone with an empty HOME at commit 4f3b1f7, passed its
12 steps in 1,336 s (22 minutes), with the closure run's clock-tree stages
on the same machine; the flow step took 1,231 s of it. CI's time alone was
not measured.

The layout continues past the test command with `make cts`, `make grt`,
`make route`, `make eco`, `make fill` and `make gds`; each stage saves a
database under `build/flow/ctcdec/` and reruns only when the hash of its
inputs changes. `make signoff` runs the whole sign-off on the result, and
`make power-decoding` repeats power and IR drop with decoding as the
workload (the whole run takes BIST of all ten macros, the heavier load).
`make handoff` writes the hand-off views into `build/flow/ctcdec/handoff/`:
the GDS, an abstract LEF, the netlist with and without supply pins, SPEF
and a Liberty timing model at the slow and fast corners, and each mode's
constraints as SDC. The
project's own checks of the routed chip are `make scan-shift`,
`make netlist-bist`, `make check-hold-buffers`, `make check-scan-enable`,
`make check-final-ports`, `make check-top-layer`, `make check-current-density`
and `make density`. The physical flow
document (`doc/flow.rst`) lists every stage and target.

## Layout of the repository

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module per file; `ctcdec` is the padded top  |
| `tb/`          | the top-level testbench                                         |
| `model/`       | the bit-accurate reference model                                |
| `tests/cases/` | lexicon and table generator, scenario generator, their outputs  |
| `tests/unit/`  | unit benches of the decoder, the I/O units and the memory BIST  |
| `constraints/` | one SDC per mode (func, shift, capture, bist)                   |
| `flow/`        | ORFS settings and the project's own Tcl stages                  |
| `signoff/`     | sign-off configuration, locked limits and the open items        |
| `scripts/`     | the project's own checks                                        |
| `doc/`         | specification, interface, BIST, verification, flow, review      |
| `runs/`        | run table, run records and the layout picture                   |

## Open items

`signoff/pending` lists every sign-off item that is not met, with its figure.
The main open items are these:

- The closure run has not reached its sign-off. Run 50 (run 48's
  placement at commit 435830a, its clock tree built again at 26eb519) is
  routed with no violation; its first routed extraction read -1.063 ns
  of setup at the slow corner, from the write-back's `count` through the
  beam's clock-gate enables, whose gates sit on the early macro tree
  (2.0 ns of latency against the launching register's 3.8 ns). The ECO
  stages brought it to -0.244 ns on one endpoint at stage 5_8, where the
  run stopped, before fill, GDS and sign-off.
  It carries the fixes of run 39's three failed checks (output hold at
  the tx pins in the fast-corner ECO, design review finding L35; the
  scan-data bound from the clock rx_clk, L36; clock-pin slew repair from
  175 ps at slow, L34; the last ECO's margin above zero, L33), tdo's own
  5 pF load and the frame-cost change. The rows of `signoff/pending` for
  slack, clocks and electrical still give run 39's figures.
- The longest single frame is 142 cycles against 128, and the worst idle
  latency 48.6 cycles over the mean frame cost against 48 (design review,
  findings F1, F2 and F7). A frame of the channel just decoded cannot
  start earlier than 128 cycles after its predecessor, 131 with a
  language-model lookup, in this architecture.
- On the 5 pF that the revised limits give tdo, the tdo pad's load is
  inside the tables of the kit's tri-state pads; run 39's electrical miss
  (10.35 pF) came from the catch-all port entry. The early tck branch of
  the tdo registers is kept, since through the tck tree the path would
  keep about 0.1 ns on run 39's database.
- The sign-off routing check counts the bond pads' TopMetal2 port shapes
  as wires above Metal5 (a `tool:` row, tried again with signoff 1.6d in
  runs 33, 35 and 39, and again on run 39's layout with the routing check
  alone). `make check-top-layer` stands in and finds no
  signal wire above Metal5.
- Placements at the pinned 12 threads do not always match: run 42's
  equals run 39's, while a placement run beside run 42 and run 49's
  placement of run 48's commit differ (physical flow document, section 7).
- Mutants: the tool's draw on commit 4f3b1f7 catches 26 of 30 over all
  modules and 14 of 20 in control logic, exactly at the bars. Its prover
  could not read its model of this RTL (a signal defined twice in the
  model it writes, while Verilator's lint finds no net with two drivers),
  so no survivor was tried for equivalence; one of them was proved
  equivalent on the RTL before commit 435830a (verification document,
  section 8).
- The decoder RTL does not elaborate in Icarus Verilog (arrays of packed
  structures and loop-indexed selects), so the four-state reset simulation
  runs on the synthesized netlist.

