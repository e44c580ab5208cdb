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
(`make signoff`). Runs 21 to 29 reworked the ECOs, the power workloads,
the metal fill, synthesis, the clock branches and the power grid. Run 33
reran the whole flow from synthesis with one copy of the write-back
unit's count-field bank select for each group of slots (an RTL change
after the freeze, below), slow-corner wire estimates scaled to the
extraction, buffer-chain removal in the setup ECOs and a last ECO that
moves a gated tree's root beside its clock gate. Setup is met in every
mode and corner (+0.005 ns at the slow corner; -0.486 ns in run 29), and
hold everywhere but on one scan input in shift (-0.094 ns at the fast
corner), where the functional constraints bound the same path from the
other side. With the tdo pad's load, which lies past the end of every
tri-state pad's tables in the kit, and the routing check's `tool:` row,
the whole sign-off run printed SIGNOFF OPEN: 26 checks passed,
and routing, slack and electrical are open on their pending rows.
`signoff/pending` lists every open item with its figure, and
`runs/layout_run33.rst` records the run. The RTL is frozen (see below).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Bench, coverage and mutant figures come
from the sign-off tool's function checks, and layout figures from the flow
and the project's checks, in the runs of the run table in `runs/runs.rst`.
Run 20 is the first routed chip (`runs/layout_routed.rst`), and run 33 the
latest, a whole flow from synthesis whose sign-off is recorded in
`runs/signoff.csv` (`runs/layout_run33.rst`).

| Target                                             | Limit          | Measured                       | Source                        |
|----------------------------------------------------|----------------|--------------------------------|-------------------------------|
| Frame cost, 32 channels in turn                    | 128 cycles     | 118.8 cycles                   | bench run `workload`          |
| Frame cost, back-to-back frames of one channel     | 128 cycles     | 125.6 cycles (mean; single frames up to about 152) | bench run `same_channel` |
| Result latency over frame cost, decoder idle       | 48 cycles      | 43.0 (161.8 - 118.8)           | bench runs `latency`, `workload` |
| Candidate from trie read to sorter input           | 10 cycles      | 8 cycles on all 55,343 candidates | `tests/unit/latency`       |
| BIST of all ten macros                             | 30,000 cycles  | 20,505 cycles, pass            | bench run `bist`              |
| BIST diagnosis reports address and bit             | yes            | yes, on RTL with a stuck-bit model | `tests/unit/mbist`        |
| BIST on the netlist, all ten macros                | 30,000 cycles  | done by 21,453, every macro passing; stuck bit at bigram way 1, 0x26B, bit 13 read back | `make netlist-bist`, run 33 |
| Scan shift through every chain of the netlist      | all 8 chains   | 1,766 flops each (14,128), all pass | `make scan-shift`, run 33 |
| Setup, slow corner with 5% OCV, after placement    | within 5%: -0.48 ns | -0.568 ns in func, capture and bist, +3.093 ns in shift, on estimates with the slow-corner wire capacitance scaled by 1.37 (+0.004 ns in run 12 on the kit's figures) | `make ci-flow`, run 34 |
| Setup, every mode, routed, slow corner             | met            | -0.060 ns in func, capture and bist, 8 endpoints (+0.005 ns in run 33) | sign-off slack, run 35 |
| Hold, every mode, routed                           | met            | met, +0.029 ns worst (run 33: -0.094 ns on the rx_data[4] scan input in shift) | sign-off slack, run 35 |
| Clock pin slew, typical corner                     | 150 ps         | 142.39 ps worst; port skew within its limits after the gated-root ECO | sign-off clocks, run 33 |
| Final netlist against the RTL                      | equal          | 6 of 6 items pass (ports, outputs, registers, clocks, resets, macros) | sign-off rtl, run 33 |
| Logic cells, buffers and ties aside                | 96,000 (1.5 times the plan) | 94,802 (95,577 in run 29) | sign-off size, run 33 |
| Power, heavier load (BIST of all ten macros)       | none           | 115.72 mW; decoding 99.40 mW | sign-off power and `make power-decoding`, run 33 |
| Static IR drop per rail                            | 1.6%           | 1.02% (BIST); 0.93% (decoding) | sign-off ir and `make power-decoding`, run 33 |
| Current density                                    | under 70% of DC limit | 53.3% worst (VDD Metal1 rail, BIST at 1.25 times); 76.7% in run 29 before the check's merged-node fix | `make check-current-density`, run 33 |
| LVS                                                | clean          | 28 of 28 items pass            | sign-off lvs, run 33          |
| Hold buffers                                       | under 8% of cell area | 1.78%                   | `make check-hold-buffers`, run 33 |
| Port registers beside their pads                   | 400 um         | 328.9 um worst (north), 325.0 um west, 43.1 um east | `make check-final-ports`, run 33 |
| Detailed routing                                   | no violation   | none after 6 iterations, no antenna violation | `make route`, run 33 |
| Signal wires at or below Metal5                    | Metal5         | none above (2,224,430 segments) | `make check-top-layer`, run 33 |
| Global routing overflow                            | none           | none (Metal2 44.2% of capacity) | `make grt`, run 33            |
| DRC, the kit's main deck with density rules        | no marker      | none; Metal2 43.02% global | sign-off drc and `make density`, run 33 |
| Longest scan chain over shortest                   | within 2%      | 1,765 over 1,765 flops (0.00%), 8 lockup latches | `make check-chains` in CI, run 32 |
| RTL line and branch coverage                       | 90%            | 99.0% lines, 97.5% branches    | sign-off coverage, run 33     |
| Mutants caught                                     | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 (90%, 75%) | sign-off mutants, run 33      |

The first full synthesis holds 94,298 logic cells and 14,495 flops (the
sign-off tool's size check passes at a ceiling of 96,000), against the
plan's estimate of 32,000 cells, so the core is 2,302 um and the die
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

## Building and testing

The tools are those of the machine: Verilator, Yosys, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog, KLayout, Python 3, and
the installed sign-off command `signoff`, which judges the design and is
needed for the test command. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs, is

    make test

It runs the reference model's own tests, the check of the generated
tables and scenarios, the current-density check on its samples, the unit
benches (I/O units, memory BIST, decoder, candidate latency), the sign-off
tool's lock, design,
bench, coverage and mutant checks, and the flow through detailed placement
with its checks: timing with every constraint matched, the design checks
(macros legal, every supply pin connected), the sign-off tool's early run
on the placed database, the floorplan check, the chain trace and the
port-register check, and last a four-state reset simulation of the
synthesized netlist in Icarus Verilog (`make four-state`). It took 62
minutes from a clean clone with an empty HOME while two sign-off runs
shared the machine, and 24 minutes beside a lighter load (runs 28 and 25
in `runs/runs.rst`); run 34 took 28 minutes beside a power run and the
density deck.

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

- Run 35, from placement with the rx-pin scan-data paths cut in func,
  capture and bist, met hold in every mode and corner (+0.029 ns) and
  missed setup by 0.060 ns at the slow corner (8 endpoints), but its
  sign-off failed the constrained and crossing checks on that cut and the
  gate-level tap test on a bench fault (`runs/layout_run35.rst`). The
  constraints now bound those paths to two periods, the tap scenario
  leaves the east pins unchecked in test mode, and the last ECO repairs
  to a 0.25 ns margin. Run 37, a whole flow with these changes, was
  stopped in its first setup ECO (-0.125 ns on the routed extraction),
  so these fixes are not yet judged on a routed layout. The figures in
  the table above remain run 33's where no later run gave one
  (design review, finding L32).
- After placement, func reads -0.568 ns on the scaled wire estimates
  (run 34), past the 5% mark of -0.48 ns that the placed design was held
  to on the kit's figures. The routed chip meets setup.
- The tdo pad's load, the 10 pF that the specification asks of every
  output and the pad's own pin, lies beyond the 10 pF end of the tables of
  every tri-state pad of the kit.
- The sign-off routing check counts the bond pads' TopMetal2 port shapes
  as wires above Metal5 (a `tool:` row, tried again with signoff 1.6d in
  run 33). `make check-top-layer` stands in and finds no signal wire above
  Metal5.
- Back-to-back frames of one channel cost 125.6 cycles on average, within
  the 128-cycle goal, but single frames with many duplicates or pushes take
  up to about 152 cycles.
- The chip has about three times the plan's cell estimate (32,000 cells).
- The decoder RTL does not elaborate in Icarus Verilog (arrays of packed
  structures and loop-indexed selects), so the four-state reset simulation
  runs on the synthesized netlist.

