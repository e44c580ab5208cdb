# ===========================================================================
# ctcdec.toml : sign-off configuration of the padded chip
# ===========================================================================

include  = "signoff/ctcdec.limits.toml"
design   = "design.json"
patience = 4

# The power workload: BIST of all ten macros (bist_power), the heavier
# load on run 21 (115.0 mW against 98.2 mW), or decoding (power, the
# workload run with ring_clk at its 50 ns period throughout), each with the
# window of its run that power reads. make signoff runs the first and make
# power-decoding the second.
[vars]
load = "bist_power"
from = "bist_start_ns"
to   = "bist_end_ns"

[files]
synth = "build/flow/ctcdec/1_synth.v"
odb   = "build/flow/ctcdec/6_final.odb"
gds   = "build/flow/ctcdec/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The kit's default corners, each with the pad library at the same core
# supply and temperature.

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------
# The kit's extra rules are left out, as a release of over 10,000 cells
# leaves them out. On run 20 they ran in full (863 rules with the main
# deck, 168 minutes) and found no marker besides the density rules.

[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
mode     = "func"
workload = "+test=$load"
# The window that the run prints: the BIST run, or sustained decoding
# after the tables have loaded.
from_ns  = "$from"
to_ns    = "$to"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_tx_clk/pad", "u_pad_tx_valid/pad", "u_pad_tx_first/pad", "u_pad_tx_data_*/pad", "u_pad_rx_ready/pad"]
reason = "The board load of 10 pF lies beyond the 2.6 pF Liberty limit of the 30 mA output pads, while their tables reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_tdo/pad"]
reason = "The board load of 5 pF lies beyond the 0.70 pF Liberty limit of the 30 mA tri-state pad, while its tables reach 10 pF."

[[timing.macro_pin]]
name   = ["u_pad_ring_dout/pad"]
reason = "The board load of 10 pF lies beyond the 0.66 pF Liberty limit of the 4 mA output pad, while its tables reach 15 pF."

[[timing.offset]]
name   = ["u_core.u_rx.rx_ready$_DFF_PN0_"]
reason = "rx_ready has 6.7 ns from the rx_clk pin edge to its pin, of which its pad takes 4.4 ns into the 10 pF board load; through the 2.2 ns rx_clk tree it missed by 1.87 ns, so its register is clocked from a buffer on the rx_clk pad's net."

[[timing.offset]]
name   = ["u_core.u_tap.tdo$_DFF_NN0_", "u_core.u_tap.tdo_en$_DFF_NN0_"]
reason = "tdo leaves on the falling tck edge and must reach its pin within 30% of the tck period. On its own 5 pF load, run 39's routed database gives the path +2.65 ns at the slow corner with the registers clocked from an inverter on the tck pad's net (0.34 ns network latency). The tck tree reaches the other TAP sinks at 1.88 to 2.79 ns, so through the tree the path would keep about +0.1 ns after the late derate, less than the tree's spread between runs; the early clock is kept."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["rst_n", "trst_n", "clk", "rx_clk", "ring_clk", "rx_data", "rx_first", "rx_valid", "ring_din",
          "ring_load", "u_core.u_ring.shift[47]", "u_core.u_rx.rx_ready", "u_core.u_tx.tx_clk",
          "u_core.u_tx.tx_data", "u_core.u_tx.tx_first", "u_core.u_tx.tx_valid"]
to     = ["u_core.u_bsr.cells"]
reason = "boundary-scan capture of the pins under SAMPLE and EXTEST, which a board test uses with the functional clocks stopped"

[[crossing]]
scheme = "static"
from   = ["u_core.u_bsr.held", "u_core.u_tap.instruction"]
to     = ["ring_dout", "rx_ready", "tx_data", "tx_first", "tx_valid"]
reason = "boundary-scan update register and instruction, which change only in Update-DR and Update-IR and drive the pads only under EXTEST"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset, asserted and released only while tck is stopped, as IEEE 1149.1 requires"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset pin bypasses the synchronizers so that the tester controls every reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx.wr_gray", "u_core.u_rx.hdr_gray", "u_core.u_rx.drops_gray",
          "u_core.u_decoder.u_sched.rd_gray", "u_core.u_ring.request_toggle",
          "u_core.u_ring.answer_toggle", "u_core.u_ring.request_seen", "u_core.u_ring.core_ready",
          "u_core.u_mbist.u_fb_a.*progress*", "u_core.u_mbist.u_fb_b.*progress*"]
reason = "Gray-coded frame pointers and drop count, ring handshake toggles, core ready, BIST progress counts"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.command", "u_core.u_ring.reply_hold"]
reason = "ring command and reply, held until the other side has seen the synchronized toggle: the ring side takes a new command only once the clk side's returned request_seen shows the last one copied, and the clk side copies it only on its synchronized request toggle"

[[crossing]]
scheme = "static"
from   = ["u_core.u_tap.bist_mode", "u_core.u_tap.program_word"]
reason = "TAP update registers outside the chains, written only while the decoder is idle and held for a whole mode; BIST mode is synchronized before use"

[[crossing]]
scheme = "static"
from   = ["u_core.u_mbist.program_q"]
to     = ["u_core.u_mbist.u_fb_a.program_local"]
reason = "BIST program, copied into the rx_clk engine only while BIST mode is off and held for the whole BIST run"

[[crossing]]
scheme = "static"
from   = ["u_core.u_mbist.u_fb_a.u_port.fail", "u_core.u_mbist.u_fb_a.u_port.fail_address",
          "u_core.u_mbist.u_fb_a.u_port.fail_bit", "u_core.u_mbist.u_fb_a.u_port.fail_count"]
to     = ["u_core.u_mbist.fb_diag"]
reason = "diagnosis of the rx_clk engine, taken into clk only after its synchronized progress count shows the engine has finished"

[[crossing]]
scheme = "static"
from   = ["u_core.u_mbist.*diag*", "u_core.u_mbist.done", "u_core.u_mbist.pass",
          "u_core.u_mbist.g_sp[*].u_port.fail*"]
to     = ["u_core.u_tap.dr"]
reason = "BIST diagnosis, captured through the TAP only after BIST has finished"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "scan_chain*_out_mux/S" = 0 }
ports  = []
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and their chains are stitched after placement, with a scan-out mux ahead of each tx_data pad"

[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
