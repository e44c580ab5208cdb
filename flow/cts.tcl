# ===========================================================================
# cts.tcl : clock trees and their legalization
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_timing_views
read_db $build_dir/3_2_detail_place.odb
apply_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_flow_sdc
flow_exceptions

# Clock trees
# The Liberty fanout limit of 8 holds on the tree too, so leaf clusters
# take at most 8 sinks. Repeaters 100 um apart gave trunks of 18 buffers
# and 3.2 ns of latency, so they stand 200 um apart. The tree builder puts the SRAM clock pins on a tree
# of their own, which arrives ahead of the register tree.
# Left to choose, the builder took sg13g2_buf_16 for 4,119 of its buffers,
# 0.187 mm2 or 9% of the cell area, and packed 40 um squares of the beam
# banks from 70% to over 90% utilization, where detailed routing did not
# converge. Leaves and trunks take buf_4 and buf_8, and only the root the
# buf_16. Its default non-default rule doubled the spacing of 653 clock
# nets down to the leaves; the violations left after ten routing
# iterations lay between such nets and signals on Metal2, so the tree is
# built with default rules.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 4 \
  -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Port budgets count from the built tree
# The port delays are set against the mean clock arrival at the registers,
# which is known only now, so the constraints are read again.
set ::clock_tree_built 1
read_flow_sdc
flow_exceptions
estimate_parasitics -placement
report_clock_skew
report_stage_timing cts_tree

# Legalization of the tree buffers
detailed_placement
estimate_parasitics -placement

save_stage 4_1_cts

# report_clock_skew stops on an assertion once the cells have moved, so
# only the paths are reported here.
set report $build_dir/reports/4_1_cts.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
