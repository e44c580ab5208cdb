# ===========================================================================
# drt.tcl : detailed routing and antenna repair
# ===========================================================================

source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $build_dir/5_1_grt.odb
apply_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Detailed routing
# The seed is fixed so that a run repeats at the same thread count.
file mkdir $build_dir/reports
set route_args [list -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -or_seed 42 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antenna repair
antenna_rounds $route_args $build_dir/reports/5_2_antennas.txt

save_stage 5_2_route
