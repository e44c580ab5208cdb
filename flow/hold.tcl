# ===========================================================================
# hold.tcl : hold repair at the fast corner
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
open_routing_stage 4_2_cts_repair fast
estimate_parasitics -placement
report_stage_timing cts_fast

# Repair
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
pad_output_hold $tx_ports 0.1
close_repair_stage cts_fast_repaired 4_3_hold
