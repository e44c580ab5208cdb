# ctcdec

ctcdec is a 32-channel CTC prefix beam-search word decoder chip in IHP
SG13G2, clocked at 104 MHz. An acoustic-model processor streams frames of 29
posterior costs into the west pads. For every frame the chip extends the
channel's 16 best prefixes through a 1,024-word character trie held in four
SRAM banks, scores completed words with a hashed bigram language model, and
sends the words that all live prefixes share out of the east pads. Ten SRAM
macros, full scan, a microcoded memory BIST and an IEEE 1149.1 TAP sit in a
64-pad ring.

<img src="runs/ctcdec_placed.png" width="360" alt="placed ctcdec: trie banks along the south edge, beam and history stores on the north edge, frame buffer on the west, language-model macros on the east">

The design is not signed off. The flow now runs from synthesis through clock
trees, repair at each corner, global routing and detailed routing to filler
cells and a GDS with seal ring and fill; the whole sign-off run on the
routed layout is still to come. The RTL is frozen (see below).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Bench, coverage and mutant figures come
from the sign-off tool's function checks, and flow figures from the flow, in
run 12 of the run table in `runs/runs.rst`: `make test` as CI runs it, from a
clean clone of commit 4d2f4a3.

| Target                                             | Limit          | Measured                       | Source                        |
|----------------------------------------------------|----------------|--------------------------------|-------------------------------|
| Frame cost, 32 channels in turn                    | 128 cycles     | 118.8 cycles                   | bench run `workload`          |
| Frame cost, back-to-back frames of one channel     | 128 cycles     | 125.6 cycles (mean; single frames up to about 152) | bench run `same_channel` |
| Result latency over frame cost, decoder idle       | 48 cycles      | 43.0 (161.8 - 118.8)           | bench runs `latency`, `workload` |
| Candidate from trie read to sorter input           | 10 cycles      | 8 cycles on all 55,343 candidates | `tests/unit/latency`       |
| BIST of all ten macros                             | 30,000 cycles  | 20,505 cycles, pass            | bench run `bist`              |
| BIST diagnosis reports address and bit             | yes            | yes, on RTL with a stuck-bit model | `tests/unit/mbist`        |
| BIST on the netlist, all ten macros                | 30,000 cycles  | done by 21,453, every macro passing; stuck bit at bigram way 1, 0x26B, bit 13 read back | `make netlist-bist`, global-route netlist |
| Scan shift through every chain of the netlist      | all 8 chains   | 1,753 and 1,754 flops, all pass | `make scan-shift`, global-route netlist |
| Setup, slow corner with 5% OCV, after placement    | within 5%: -0.48 ns | +0.004 ns in func, capture and bist; +2.057 ns in shift | runs table, run 12 |
| Setup and hold in every mode, routed               | met            | not yet measured               | no routed layout              |
| Static IR drop per rail                            | 1.6%           | not yet measured               | no routed layout              |
| Current density                                    | under 70% of DC limit | not yet measured        | no routed layout              |
| Hold buffers                                       | under 8% of cell area | 0.87% (1,123 cells), plus 38 delay cells at the tx pads (0.03%) | `check_hold_buffers.tcl` on the global-route database |
| Port registers beside their pads                   | 400 um         | 328.9 um worst (west, north), 43.1 um east | `make check-ports`, placed database |
| Setup, slow corner, global route                   | met            | -0.281 ns (TNS -0.85)          | `make grt`, runs/layout_first_pass.rst |
| Hold after the tree, fast corner                   | met            | +0.050 ns                      | `make cts`, runs/layout_first_pass.rst |
| Global routing overflow                            | none           | none (Metal2 46% of capacity)  | `make grt`                    |
| Longest scan chain over shortest                   | within 2%      | 1,754 over 1,753 flops (0.06%), 7 lockup latches | `make check-chains`, run 12 |
| RTL line and branch coverage                       | 90%            | 99.0% lines, 97.5% branches    | signoff coverage, run 12      |
| Mutants caught                                     | 26 of 30, 14 of 20 | 27 of 30, 15 of 20         | signoff mutants, run 12       |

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
`make power-bist` repeats power and IR drop with BIST as the workload. The
project's own checks of the routed chip are `make scan-shift`,
`make netlist-bist`, `make check-hold-buffers`, `make check-final-ports`,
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

- Detailed routing of the current pass had not converged when this was
  written (138 violations after its ninth iteration, down from 46,538), so
  the ECO stages, the final netlist, the GDS and every sign-off check
  judged on them have not run on a routed layout. The likely cause is
  standard-cell squares packed to 90% and more by repair and hold buffers
  (run record "Clock trees and routing, first pass").
- The committed stitching, which keeps synchronizer first stages off the
  segment ends, passed CI (run 19) but has not yet been carried through the
  clock tree and routing.
- The scan-shift and netlist BIST simulations pass on the global-route
  netlist, not yet on the routed one. Current density has been checked only
  on a made-up load, since it needs the sign-off tool's grid currents.
- Back-to-back frames of one channel cost 125.6 cycles on average, within
  the 128-cycle goal, but single frames with many duplicates or pushes take
  up to about 152 cycles.
- The chip has about three times the plan's cell estimate, 1.8% under the
  sign-off tool's size ceiling.
- The decoder RTL does not elaborate in Icarus Verilog (arrays of packed
  structures and loop-indexed selects), so the four-state reset simulation
  runs on the synthesized netlist.
