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
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer" -max_passes 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
pad_output_hold {tx_valid tx_first tx_data[0] tx_data[1] tx_data[2] tx_data[3]
  tx_data[4] tx_data[5] tx_data[6] tx_data[7]} 0.1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing cts_slow_repaired

set report $build_dir/reports/4_2_cts_repair.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

save_stage 4_2_cts_repair
