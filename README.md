# ctcdec

ctcdec is a 32-channel CTC prefix beam-search word decoder chip in IHP
SG13G2, clocked at 104 MHz. An acoustic-model processor streams frames of 29
posterior costs into the west pads. For every frame the chip extends the
channel's 16 best prefixes through a 1,024-word character trie held in four
SRAM banks, scores completed words with a hashed bigram language model, and
sends the words that all live prefixes share out of the east pads. Ten SRAM
macros, full scan, a microcoded memory BIST and an IEEE 1149.1 TAP sit in a
64-pad ring.

<img src="runs/ctcdec_final.png" width="360" alt="routed ctcdec: trie banks along the south edge, beam and history stores on the north edge, frame buffer on the west, language-model macros on the east, signal wiring over the core">

The design is not signed off. Run 20 carried it from synthesis through
clock trees, repair, global and detailed routing, ECOs, filler cells and a
GDS with seal ring and fill, and then through the whole sign-off run
(`make signoff`). Runs 21 to 23 reworked the ECOs, the power workloads and
the metal fill. Run 24 reran the whole flow from a new synthesis, with the
scan-pin constraints, design-rule repair on the extracted parasitics and
the output logic held at the pads. Its whole sign-off run gives SIGNOFF
OPEN: every miss is on the pending list, and the rtl, clocks, crossings,
antenna, power, IR drop, DRC and LVS checks pass. It still misses setup by 0.264 ns at the slow corner, the slew of the rx_clk
pad's output and the tdo pad's load, and the logic size ceiling by 236
cells. `signoff/pending` lists every open item with its figure, and
`runs/layout_run24.rst` records the run. The RTL is frozen (see below).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Bench, coverage and mutant figures come
from the sign-off tool's function checks, and layout figures from the flow
and the project's checks, in the runs of the run table in `runs/runs.rst`.
Run 20 is the first routed chip (`runs/layout_routed.rst`), and run 24 the
latest, a whole flow from synthesis whose sign-off is recorded in
`runs/signoff.csv` (`runs/layout_run24.rst`).

| Target                                             | Limit          | Measured                       | Source                        |
|----------------------------------------------------|----------------|--------------------------------|-------------------------------|
| Frame cost, 32 channels in turn                    | 128 cycles     | 118.8 cycles                   | bench run `workload`          |
| Frame cost, back-to-back frames of one channel     | 128 cycles     | 125.6 cycles (mean; single frames up to about 152) | bench run `same_channel` |
| Result latency over frame cost, decoder idle       | 48 cycles      | 43.0 (161.8 - 118.8)           | bench runs `latency`, `workload` |
| Candidate from trie read to sorter input           | 10 cycles      | 8 cycles on all 55,343 candidates | `tests/unit/latency`       |
| BIST of all ten macros                             | 30,000 cycles  | 20,505 cycles, pass            | bench run `bist`              |
| BIST diagnosis reports address and bit             | yes            | yes, on RTL with a stuck-bit model | `tests/unit/mbist`        |
| BIST on the netlist, all ten macros                | 30,000 cycles  | done by 21,453, every macro passing; stuck bit at bigram way 1, 0x26B, bit 13 read back | `make netlist-bist`, run 24 |
| Scan shift through every chain of the netlist      | all 8 chains   | 1,777 flops each (14,216), all pass | `make scan-shift`, run 24 |
| Setup, slow corner with 5% OCV, after placement    | within 5%: -0.48 ns | +0.004 ns in func, capture and bist; +2.057 ns in shift | runs table, run 12 |
| Setup, every mode, routed, slow corner             | met            | -0.264 ns (105 endpoints; u_writeback.index to beam_floor); rx_ready pin met | sign-off slack, run 24 |
| Hold, every mode, routed                           | met            | met in every mode at every corner (+0.046 ns worst) | sign-off slack, run 24 |
| Clock pin slew, typical corner                     | 150 ps         | 128.9 ps worst (u_bsr.cells[7]) | sign-off clocks, run 24 |
| Final netlist against the RTL                      | equal          | 6 of 6 items pass (ports, outputs, registers, clocks, resets, macros) | sign-off rtl, run 24 |
| Logic cells, buffers and ties aside                | 96,000 (1.5 times the plan) | 96,236 (94,298 in run 23) | sign-off size, run 24 |
| Power, heavier load (BIST of all ten macros)       | none           | 116.26 mW; decoding 99.68 mW  | sign-off power and `make power-decoding`, run 24 |
| Static IR drop per rail                            | 1.6%           | 1.05% (BIST); 0.96% (decoding) | sign-off ir and `make power-decoding`, run 24 |
| Current density                                    | under 70% of DC limit | 68.6% worst (VDD Metal1, BIST at 1.25 times; 65.1% in run 23) | `make check-current-density`, run 24 |
| LVS                                                | clean          | 28 of 28 items pass            | sign-off lvs, run 24          |
| Hold buffers                                       | under 8% of cell area | 1.64%                   | `make check-hold-buffers`, run 24 |
| Port registers beside their pads                   | 400 um         | 328.9 um worst (north), 325.0 um west, 43.1 um east | `make check-final-ports`, run 24 |
| Detailed routing                                   | no violation   | none after 7 iterations, no antenna violation | `make route`, run 24 |
| Signal wires at or below Metal5                    | Metal5         | none above (2,188,570 segments) | `make check-top-layer`, run 24 |
| Global routing overflow                            | none           | none (Metal2 44% of capacity)  | `make grt`, run 24            |
| DRC, the kit's main deck with density rules        | no marker      | none (591 rules); Metal2 43.03% global | sign-off drc and `make density`, run 24 |
| Longest scan chain over shortest                   | within 2%      | 1,777 over 1,777 flops (0.00%), 9 lockup latches | `make check-chains` in CI, commit 7207add |
| RTL line and branch coverage                       | 90%            | 99.0% lines, 97.5% branches    | sign-off coverage, run 24     |
| Mutants caught                                     | 26 of 30, 14 of 20 | 27 of 30, 15 of 20         | sign-off mutants, run 24      |

The first full synthesis holds 94,298 logic cells and 14,495 flops (the
sign-off tool's size check passes at a ceiling of 96,000), against the
plan's estimate of 32,000 cells, so the core is 2,302 um and the die
3,012.5 um square at 53% starting utilization ("Die and core from the first
full synthesis" and "Size at the first synthesis" in `runs/`). The placed
standard cells cover 59.5% of the core with the macros. Since run 24,
synthesis keeps the RTL's state encodings and the registers that it had
merged with an equal copy, which the rtl check needs. Run 24 kept every
flip-flop and held 96,236 logic cells and 14,670 registers, 236 cells over
the ceiling; the selective keep committed after it came to 95,326 cells in
a trial synthesis that passed the size and rtl checks (design review,
finding L22). The layout of run 24 was built at commit c70cab9; at later
commits, which also add a second setup ECO and change the clock-pin
repair (finding L24), `make` reruns the flow from synthesis.

## RTL freeze

The RTL is frozen at commit c0ea4b9. The die is 3,012.5 um square and the core
2,302 um square (355.2 um to 2,657.3 um on both axes), which 53% starting
utilization gives for the first full synthesis. From now on an RTL change
needs a reason from a report, a review or a failing test.

## Building and testing

The tools are those of the machine: Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog, KLayout, Python 3, and
the installed sign-off command `signoff`, which judges the design and is
needed for the test command. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs, is

    make test

It runs the reference model's own tests, the unit benches (I/O units,
memory BIST, decoder, candidate latency), the sign-off tool's lock, design,
bench, coverage and mutant checks, and the flow through detailed placement
with its checks: timing with every constraint matched, the design checks
(macros legal, every supply pin connected), the sign-off tool's early run
on the placed database, the floorplan check, the chain trace and the
port-register check, and last a four-state reset simulation of the
synthesized netlist in Icarus Verilog (`make four-state`). It took 24
minutes from a clean clone with an empty HOME (run 25 in `runs/runs.rst`).

The layout continues past the test command with `make cts`, `make grt`,
`make route`, `make eco`, `make fill` and `make gds`; each stage saves a
database under `build/flow/ctcdec/` and reruns only when the hash of its
inputs changes. `make signoff` runs the whole sign-off on the result, and
`make power-decoding` repeats power and IR drop with decoding as the
workload (the whole run takes BIST of all ten macros, the heavier load). The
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

- Run 24 misses setup by 0.264 ns at the slow corner (105 endpoints), on
  write-back paths where small gates drive long wires; the flow repairs
  setup once, before the three hold ECOs (design review, finding L24).
- The rx_clk pad's output net spans about 2,000 um to the early
  `rx_ready` clock buffer and the two tree roots, and reaches 1.278 ns of
  slew against the pad's 1.2 ns (finding L23). The tdo pad's load, 10 pF
  and its wire, lies beyond the 10 pF end of the tables of every tri-state
  pad of the kit.
- Keeping every flip-flop for the rtl check put run 24's synthesis 236
  logic cells over the sign-off ceiling of 96,000 (finding L22). The
  selective keep that replaces it passed both checks in a trial synthesis
  but has not yet been through the flow.
- The worst supply current density, a VDD Metal1 rail at 68.6% of the DC
  limit at 1.25 times the BIST currents, passes with little margin against
  the 70% target (65.1% in run 23).
- The sign-off routing check counts the bond pads' TopMetal2 port shapes
  as wires above Metal5 (a `tool:` row). `make check-top-layer` stands in
  and finds no signal wire above Metal5.
- Back-to-back frames of one channel cost 125.6 cycles on average, within
  the 128-cycle goal, but single frames with many duplicates or pushes take
  up to about 152 cycles.
- The chip has about three times the plan's cell estimate (32,000 cells).
- In run 24 the ECO's clock-pin repair buffered one sink per trunk net
  (finding L24); the worst clock pin passed at 128.9 ps. It now takes each
  sink in turn, and a second setup ECO follows the hold ECOs; neither has
  been through the flow yet.
- The decoder RTL does not elaborate in Icarus Verilog (arrays of packed
  structures and loop-indexed selects), so the four-state reset simulation
  runs on the synthesized netlist.

