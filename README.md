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
(`make signoff`). Detailed routing ended with no violation, and LVS
passed. Run 21 carries the fixes that the sign-off run called for: its
layout and timing checks pass the port constraints, gate simulation,
crossings and equivalence, and still miss setup, some hold, design rules,
clock slew and antennas. `signoff/pending` lists every open item with its
figure, and `runs/layout_routed.rst` records both runs. The RTL is frozen
(see below).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Bench, coverage and mutant figures come
from the sign-off tool's function checks, and layout figures from the flow
and the project's checks, in the runs of the run table in `runs/runs.rst`.
Run 20 is the first routed chip (`runs/layout_routed.rst`), and run 23 the
latest, whose whole sign-off is recorded in `runs/signoff.csv`.

| Target                                             | Limit          | Measured                       | Source                        |
|----------------------------------------------------|----------------|--------------------------------|-------------------------------|
| Frame cost, 32 channels in turn                    | 128 cycles     | 118.8 cycles                   | bench run `workload`          |
| Frame cost, back-to-back frames of one channel     | 128 cycles     | 125.6 cycles (mean; single frames up to about 152) | bench run `same_channel` |
| Result latency over frame cost, decoder idle       | 48 cycles      | 43.0 (161.8 - 118.8)           | bench runs `latency`, `workload` |
| Candidate from trie read to sorter input           | 10 cycles      | 8 cycles on all 55,343 candidates | `tests/unit/latency`       |
| BIST of all ten macros                             | 30,000 cycles  | 20,505 cycles, pass            | bench run `bist`              |
| BIST diagnosis reports address and bit             | yes            | yes, on RTL with a stuck-bit model | `tests/unit/mbist`        |
| BIST on the netlist, all ten macros                | 30,000 cycles  | done by 21,453, every macro passing; stuck bit at bigram way 1, 0x26B, bit 13 read back | `make netlist-bist`, runs 20 and 21 |
| Scan shift through every chain of the netlist      | all 8 chains   | 1,753 and 1,754 flops, all pass | `make scan-shift`, runs 20 and 21 |
| Setup, slow corner with 5% OCV, after placement    | within 5%: -0.48 ns | +0.004 ns in func, capture and bist; +2.057 ns in shift | runs table, run 12 |
| Setup, every mode, routed, slow corner             | met            | -0.795 ns (181 endpoints; rx_first to rx_ready); rx_ready pin -0.105 ns | sign-off slack, run 23 |
| Hold, every mode, routed                           | met            | met in every mode at every corner | sign-off slack, runs 22 and 23 |
| Power, heavier load (BIST of all ten macros)       | none           | 114.96 mW; decoding 98.21 mW  | sign-off power, run 23; `make power-decoding` on run 21 |
| Static IR drop per rail                            | 1.6%           | 1.05% (BIST); 0.97% (decoding) | sign-off ir, run 23; run 21 |
| Current density                                    | under 70% of DC limit | 65.1% worst (VDD Metal1, BIST at 1.25 times) | `make check-current-density`, run 23 |
| LVS                                                | clean          | 28 of 28 items pass            | sign-off lvs, runs 22 and 23  |
| Hold buffers                                       | under 8% of cell area | 1.81%                   | `make check-hold-buffers`, run 23 |
| Port registers beside their pads                   | 400 um         | 328.9 um worst (north), 325.0 um west, 43.1 um east | `make check-final-ports`, run 23 |
| Detailed routing                                   | no violation   | none after 5 iterations, no antenna violation | `make route`, run 20 |
| Signal wires at or below Metal5                    | Metal5         | none above (2,165,663 segments) | `make check-top-layer`, run 23 |
| Global routing overflow                            | none           | none (Metal2 44% of capacity)  | `make grt`, run 20            |
| DRC, the kit's main deck with density rules        | no marker      | none; Metal2 43.18% global     | sign-off drc and `make density`, run 23 (the check failed only on a pending row left from run 22) |
| Longest scan chain over shortest                   | within 2%      | 1,754 over 1,753 flops (0.06%), 7 lockup latches | `make check-chains`, run 12 |
| RTL line and branch coverage                       | 90%            | 99.0% lines, 97.5% branches    | signoff coverage, run 20      |
| Mutants caught                                     | 26 of 30, 14 of 20 | 27 of 30, 15 of 20         | signoff mutants, run 20       |

The first full synthesis holds 94,298 logic cells and 14,495 flops (the
sign-off tool's size check passes at a ceiling of 96,000), against the
plan's estimate of 32,000 cells, so the core is 2,302 um and the die
3,012.5 um square at 53% starting utilization ("Die and core from the first
full synthesis" and "Size at the first synthesis" in `runs/`). The placed
standard cells cover 59.5% of the core with the macros.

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
synthesized netlist in Icarus Verilog (`make four-state`). It took 27
minutes from a clean clone (runs 18 and 19 in `runs/runs.rst`).

The layout continues past the test command with `make cts`, `make grt`,
`make route`, `make eco`, `make fill` and `make gds`; each stage saves a
database under `build/flow/ctcdec/` and reruns only when the hash of its
inputs changes. `make signoff` runs the whole sign-off on the result, and
`make power-decoding` repeats power and IR drop with decoding as the
workload (the whole run takes BIST of all ten macros, the heavier load). The
project's own checks of the routed chip are `make scan-shift`,
`make netlist-bist`, `make check-hold-buffers`, `make check-final-ports`, `make check-top-layer`,
`make check-current-density` and `make density`. The physical flow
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

- Run 23 misses setup by 0.795 ns at the slow corner (181 endpoints). The
  worst paths are `rx_first` to `rx_ready` and `fb_addr`, whose shared
  segment carries the delay cells of the shift and capture hold repair, the
  BIST program copy from the TAP, which func times as a `clk` path, and the
  scan-data pins in capture. Each waits on a constraint change that reruns
  the flow from the clock tree (design review, findings L15 and L16).
  `rx_ready` misses its output budget by 0.105 ns.
- SRAM input slews reach 1.72 ns against 0.60 ns at the slow corner
  (frame buffer), and the tdo pad's load, 10 pF and its wire, lies beyond
  the 10 pF end of the tables of every tri-state pad of the kit.
- Three boundary-scan register clock pins have up to 184.5 ps of slew at
  the typical corner against 150 ps, although their drivers were sized up.
- The rtl check leaves 1,094 registers unmatched to the RTL. Synthesis
  re-encodes state machines under the RTL's bit names and merges registers
  that hold equal values, and the check's pairing does not follow either.
  Synthesis with `-nofsm` and `keep` on every flop would remove the cause
  at the next synthesis.
- The sign-off routing check counts the bond pads' TopMetal2 port shapes
  as wires above Metal5 (a `tool:` row). `make check-top-layer` stands in
  and finds no signal wire above Metal5.
- Back-to-back frames of one channel cost 125.6 cycles on average, within
  the 128-cycle goal, but single frames with many duplicates or pushes take
  up to about 152 cycles.
- The chip has about three times the plan's cell estimate, 1.8% under the
  sign-off tool's size ceiling.
- The decoder RTL does not elaborate in Icarus Verilog (arrays of packed
  structures and loop-indexed selects), so the four-state reset simulation
  runs on the synthesized netlist.

