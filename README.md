# ctcdec

ctcdec is a 32-channel CTC prefix beam-search word decoder chip in IHP
SG13G2, clocked at 104 MHz. An acoustic-model processor streams frames of 29
posterior costs into the west pads. For every frame the chip extends the
channel's 16 best prefixes through a 1,024-word character trie held in four
SRAM banks, scores completed words with a hashed bigram language model, and
sends the words that all live prefixes share out of the east pads. Ten SRAM
macros, full scan, a microcoded memory BIST and an IEEE 1149.1 TAP sit in a
64-pad ring.

The design is not signed off: SIGNOFF PASS is not reached. The current
layout is run 54, a whole flow from synthesis of the RTL of commit e7c0acb,
with the flow of commit 7af3a3d. It is release 1.2 (commit d70b65e), whose
sign-off, run 65, is one `make signoff` from a clean clone
(`runs/release_1_2.rst`). It gave **SIGNOFF OPEN**: 26 checks passed,
setup is met by +0.228 ns and hold by +0.039 ns in every mode and corner,
DRC and LVS are clean, and all 12 of the project's own checks pass.
Release 1.1 (commit a24a278) has the same layout, signed off with the bench
before the latency bound. Release 1.0 (commit 6ef9311, run 50's layout)
carries the RTL before the mends below.

Six defects of release 1.0's RTL were later shown at the pins, and are
mended at their causes in commit e7c0acb:

- ring commands loaded while `CLEAR_TABLES` ran were lost or answered
  with another command's reply, and the command word was captured on an
  edge that no synchronized toggle qualified;
- a frame still arriving when a `CORE_RESET` began was discarded;
- a frame taken with an empty beam in the cycle that the running frame
  finished cost that frame its record;
- BIST mode set as a record was loaded left a lone header in the output
  FIFO, which hung the output, and `FRAMES` counted a record not sent;
- at end of utterance a word end was still charged p(28) through the merge
  of a stay candidate, in the specification, the model and the RTL;
- `rx_ready` rose for one `rx_clk` cycle after an `rst_n` release with
  BIST mode set.

Each has a bench test that fails on release 1.0's RTL and passes on the
mended one (verification document, sections 6 and 8).

What stays open is the routing `tool:` row and two goals:

- the longest single frame is 142 cycles against 128;
- the idle result latency, whose limit of 48 cycles over the mean frame
  cost is missed (target table).

<img src="runs/ctcdec_floorplan.png" width="480" alt="Floorplan of run 54's final database (the same floorplan as runs 39 and 50): the 64-pad ring with every pad named and coloured by kind, the ten SRAM macros labelled with role, size and orientation, with a triangle at each macro's origin and a bar on its pin edge, standard-cell rows and the VDD and VSS grid, without signal wiring">

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Bench, coverage and mutant figures come
from the sign-off tool's function checks, and layout figures from the flow
and the project's checks, in the runs of the run table in `runs/runs.rst`.
Run 20 is the first routed chip (`runs/layout_routed.rst`), and run 54 the
latest, from synthesis of the mended RTL, whose sign-off (run 57, with the
project's own checks beside it) is recorded in `runs/signoff.csv`
(`runs/layout_run54.rst`). Runs 59 and 65, the sign-offs of releases 1.1
and 1.2 on the same layout, gave the same figures in every row that names
run 57. Figures in parentheses are run 50's, on the
RTL of release 1.0.

| Target                                             | Limit          | Measured                       | Source                        |
|----------------------------------------------------|----------------|--------------------------------|-------------------------------|
| Frame cost, 32 channels in turn                    | 128 cycles     | 115.3 cycles (mean)            | bench run `workload`, commit 435830a |
| Frame cost, back-to-back frames of one channel     | 128 cycles     | 115.7 cycles (mean)            | bench run `same_channel`, commit 435830a |
| Longest single frame of any bench run              | 128 cycles     | 142 cycles (184 on the frozen RTL) | every bench run, commit 435830a |
| Result latency over frame cost, decoder idle       | 48 cycles      | at most 113.7 (229.0 - 115.3), derived for every idle frame (specification, section 10); closest in the bench 62.7 (178.0), frame 319, a forced release of two words from the last of 16 live slots after its beam and 8 history entries were loaded again | bench runs `latency`, `workload`, commit c6a04e8, run 63 |
| Candidate from trie read to sorter input           | 10 cycles      | 8 cycles on all 67,804 candidates of its seven runs | `tests/unit/latency`, commit 435830a |
| BIST of all ten macros                             | 30,000 cycles  | 20,505 cycles, pass            | bench run `bist`              |
| BIST diagnosis reports address and bit             | yes            | yes, on RTL with a stuck-bit model | `tests/unit/mbist`        |
| BIST on the netlist, all ten macros                | 30,000 cycles  | done by 21,453, every macro passing; stuck bit at macro 6, 0x26B, bit 13 read back through the TAP | `make netlist-bist`, run 57 |
| Scan shift through every chain of the netlist      | all 8 chains   | 1,793 and 1,794 flops (14,351), all pass, test mode through the TAP | `make scan-shift`, run 57 |
| Setup, slow corner with 5% OCV, after placement    | within 5%: -0.48 ns | -0.541 ns in func on estimates with the slow-corner wire capacitance scaled by 1.37, missed (CI's placements of the same RTL: -0.284 ns in run 55, -0.652 ns in run 60; run 48: -0.389 ns) | placed timing of run 54 |
| Setup, every mode, routed, slow corner             | met            | met, +0.228 ns worst in func, capture and bist (run 50: +0.143 ns) | sign-off slack, run 57 |
| Hold, every mode, routed                           | met            | met, +0.039 ns worst (run 50: +0.050 ns) | sign-off slack, run 57 |
| Clock pin slew, typical corner                     | 150 ps         | 142.48 ps worst, 0 of 14,815 pins over (run 50: 128.76 ps); port skew within its limits | sign-off clocks, run 57 |
| Final netlist against the RTL                      | equal          | 6 of 6 items pass (ports, outputs, registers, clocks, resets, macros) | sign-off rtl, run 57 |
| Logic cells, buffers and ties aside                | 141,450 (1.5 times the corrected plan of 94,300) | 108,237 (run 50: 108,761) | sign-off size, run 57 |
| Power, heavier load (BIST of all ten macros)       | none           | 117.9 mW; decoding 103.67 mW | sign-off power, run 57; `make power-decoding`, run 57 |
| Static IR drop per rail                            | 1.6%           | 1.01% VDD, 0.98% VSS (BIST); 0.93% and 0.96% (decoding) | sign-off ir and `make power-decoding`, run 57 |
| Current density                                    | under 70% of DC limit | 69.4% worst (VDD Metal1 rail, BIST at 1.25 times; run 50: 55.8%) | `make check-current-density` on the sign-off's IR output, run 57 |
| LVS                                                | clean          | 28 of 28 items pass            | sign-off lvs, run 57          |
| Hold buffers                                       | under 8% of cell area | 1.51% of cell area     | `make check-hold-buffers`, run 57 |
| Port registers beside their pads                   | 400 um         | 328.9 um worst (north), 43.1 um east | `make check-final-ports`, run 57 |
| Detailed routing                                   | no violation   | none after 5 iterations (48,169 after the first), none after three antenna rounds, and none after each ECO reroute | `make route` and `make eco`, run 54 |
| Signal wires at or below Metal5                    | Metal5         | none above (2,513,053 segments of 151,513 nets) | `make check-top-layer`, run 57 |
| Global routing overflow                            | none           | none (Metal2 48.06% of capacity) | `make grt`, run 54 |
| DRC, the kit's main deck with density rules        | no marker      | none (3 of 3 items)            | sign-off drc, run 57 |
| Longest scan chain over shortest                   | within 2%      | 1,794 over 1,793 flops (0.06%), 14,351 flops in 8 chains, 10 lockup latches | `make check-final-chains`, run 57 |
| Gate-level simulation of the synthesized and final netlists | pass | 24 of 24 runs pass | sign-off gatesim, run 57 |
| RTL line and branch coverage                       | 90%            | 98.5% lines, 96.9% branches    | sign-off coverage, commit f85aeda, the same in run 65 |
| Mutants caught                                     | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 (86.7%, 70%), at the bars | sign-off mutants, commit f85aeda, the same in run 65 |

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
- Commit e7c0acb: the six defects listed at the top of this file, each
  mended at its cause. Reason: each was shown at the pins with every clock
  at its rated rate, and each now has a bench test that fails on the RTL
  of release 1.0 (verification document, sections 6 and 8). The table
  port answers a request in the cycle after it with `tbl_taken` or
  `tbl_reject`, so a clear is answered once started. The scenario
  expectations follow the model's end-of-utterance rule.

## Releases

| Release | Commit  | Layout | Sign-off run | Verdict      | Record                  |
|---------|---------|--------|--------------|--------------|-------------------------|
| 1.2     | d70b65e | run 54, RTL of commit e7c0acb; latency bound in the bench | 65 | SIGNOFF OPEN | `runs/release_1_2.rst` |
| 1.1     | a24a278 | run 54, RTL of commit e7c0acb | 59 | SIGNOFF OPEN | `runs/release_1_1.rst` |
| 1.0     | 6ef9311 | run 50, RTL before the six mends | 52 | SIGNOFF OPEN | `runs/release_1_0.rst` |

Each release's sign-off is one `make signoff` from a clean clone of its
commit, with a build folder whose stages were all up to date, so the tool
and the project's own checks judged the layout built from that commit's
files. The views of releases 1.1 and 1.2 were built by `make handoff`
from run 54's database; runs 59 and 65 found them up to date.

- **Release bars.** `signoff/pending` is not empty, so no run uses the
  release bars (`--release`). The rows that keep release 1.2 from them:
  - routing, a `tool:` row: the bond-pad port shapes are counted as wires
    above Metal5;
  - the goal of at most 128 cycles for the longest single frame, missed
    at 142 cycles;
  - the goal of at most 48 cycles of idle result latency over the frame
    cost.
- **Not signed off.** Those three items. The layout is otherwise judged
  against every limit of the specification.
- **Rebuilding the views.** Run `make handoff` from a checkout, with the
  kit in `$PDK_ROOT` and the flow in `$FLOW_HOME`. It runs every stage
  whose inputs changed, or the whole flow in an empty build folder (about
  three and a half hours at 12 threads on the machine of run 54), and
  writes into `build/flow/ctcdec/handoff/` the GDS with seal ring and fill,
  the abstract LEF, the netlists with and without supply pins, SPEF and
  Liberty at the slow and fast corners, the SDC of each mode and the chain
  lists.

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
benches (I/O units, memory BIST, decoder, candidate latency, latency
segments), the sign-off tool's lock, design,
bench, coverage and mutant checks, and the flow through detailed placement
with its checks: timing with every constraint matched, the design checks
(macros legal, every supply pin connected), the sign-off tool's early run
on the placed database, the floorplan check, the chain trace and the
port-register check and the pinout check on the placed database, and the
four-state reset simulation and the BSDL check of the synthesized netlist
in Icarus Verilog. The flow starts first and the other steps run beside
it. Run 66, a clean clone with an empty HOME at commit 799d1dd, with
nothing else running on the machine, passed its 13 steps in 698 s (12
minutes, `.ci/run` as a whole); the flow step took 640 s of it.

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

- Run 54 placed at -0.541 ns, beyond the 5% mark of -0.48 ns, while CI's
  placements of the same RTL read -0.284 ns (run 55) and -0.652 ns (run
  60). Its routed sign-off meets setup by +0.228 ns.
- The current density of run 57 reaches 69.4% of the DC limit on a VDD
  Metal1 rail at 1.25 times the BIST load, just under the 70% mark (run
  50: 55.8%). Read from run 57's grid analysis: the worst segments lie on
  the VDD rail at y = 1069.74 um, beside the west VDD pad (y 1121 to
  1191 um), between the core ring's via stack at x = 341 um and the first
  TopMetal1 strap 58 um inside. There the rail carries 0.244 mA (at the
  load itself) in parallel with the strap stacks, while the scan flops
  beside it draw 4.5 uW each. Of the 2,474 Metal1 segments that carry
  over 0.1 mA, 2,377 lie within 260 um of the core ring's west or east
  side. Why the figure rose from run 50's
  was not traced, since run 50's analysis files were lost with its
  machine.
- The longest single frame is 142 cycles against 128, and the idle
  latency misses its limit (target table; design review, findings F1, F2
  and F7). After a predecessor with a full beam, a frame of the channel
  just decoded cannot start earlier than 128 cycles after it, 131 with a
  language-model lookup, in this architecture. No bench frame reaches the
  derived latency. In the latency run the longest beam load reads 10
  history entries of the 32 allowed, no measured frame needs the long
  preparation, the latest copy restart is 7 cycles after the last fetch
  (11 allowed), the most merges are 6 (8 allowed), and no frame with a
  restart after the last fetch also reads the back-off of its last
  released word (`tests/unit/latency_path`).
- tdo meets every electrical item on the 5 pF that the revised limits give
  it (run 57). The early tck branch of the tdo registers is kept: run 39's
  database showed about 0.1 ns of margin through the tck tree, and on 5 pF
  the branch was not judged again.
- The sign-off routing check counts the bond pads' TopMetal2 port shapes
  as wires above Metal5. This is a `tool:` row: 34 nets in run 57, as in
  runs 33, 35 and 39 with signoff 1.6d. `make check-top-layer` stands in
  and finds no signal wire above Metal5 in run 57's 2,513,053 segments.
- Placements at the pinned 12 threads do not always match: run 42's
  equals run 39's, while a placement run beside run 42 and run 49's
  placement of run 48's commit differ (physical flow document, section 7).
  CI's placements of one RTL and flow read -0.284 ns in run 55 (beside
  run 54), and -0.652 ns in run 60 (alone) and in run 64 (beside run 65).
- Mutants: the tool's draw on commit f85aeda catches 26 of 30 over all
  modules and 14 of 20 in control logic, exactly at the bars. Its prover
  could not read its model of this RTL (a signal defined twice in the
  model it writes, while Verilator's lint finds no net with two drivers),
  so no survivor was tried for equivalence; one of them was proved
  equivalent on the RTL before commit 435830a (verification document,
  section 8).
- Weaknesses of the mended RTL's tests: no run fills the output FIFO, so
  a record held back by a full FIFO when BIST mode is set is not
  exercised; the BIST-entry sweep, the latency run's last-slot frame and
  its seven merged forced releases, chosen by seed for a copy restart
  after the last fetch, rest on exact step timing and must be chosen
  again when the decoder's timing changes; `rx_ready` falls about four `clk` cycles into a core reset.
- The decoder RTL does not elaborate in Icarus Verilog (arrays of packed
  structures and loop-indexed selects), so the four-state reset simulation
  runs on the synthesized netlist.

