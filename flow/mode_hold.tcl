# ===========================================================================
# mode_hold.tcl : hold repair under a test mode's constraints
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
open_routing_stage $::env(HOLD_FROM) $corner $mode
estimate_parasitics -placement
report_stage_timing ${mode}_$corner

# Repair
# In shift the tester runs clk, rx_clk and ring_clk as one clock, so their
# crossings hold against trees of different latency, and in both modes the
# scan and rx inputs may change at the clock pin's edge. The margin is
# wider than in the functional repair, because no later stage times these
# modes.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
if {$mode eq "capture"} {
  chain_output_hold 0.1
}
close_repair_stage ${mode}_${corner}_repaired $::env(HOLD_TO)
