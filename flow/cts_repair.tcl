# ===========================================================================
# cts_repair.tcl : setup and hold repair at the slow corner
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
open_routing_stage 4_1_cts slow
estimate_parasitics -placement
report_stage_timing cts_slow

# Repair
# With the tree built, buffering repairs the last setup misses in under a
# minute, where after placement it had not ended a pass in 17. Hold takes
# a margin of 50 ps, since the tree and the wires still change in routing.
# Removing buffers in the placement repair left nets of up to 25 loads
# against the fanout limit of 8, and long wires gave slews over the SRAM
# pins' limits, so the design rules are repaired first, with a margin for
# the typical and fast corners, whose SRAM limits are tighter.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer" -max_passes 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
pad_output_hold $tx_ports 0.1
close_repair_stage cts_slow_repaired 4_2_cts_repair
