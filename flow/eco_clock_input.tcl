# ===========================================================================
# eco_clock_input.tcl : buffer at the clk pad's core pin
# ===========================================================================
# The clock trees' two roots stand at their sinks' centre, about 1.1 mm
# from the north clk pad. In run 54 the pad's p2c pin drove that wire and
# the two roots, 528.1 fF at the slow corner against its Liberty limit of
# 511.9 fF, with a slew of 1.467 ns against 1.2 ns. An sg13g2_buf_16
# beside the pad takes both roots, so the pad drives only that buffer.
# It lies ahead of both trees and adds the same delay to every clk sink.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
open_routing_stage 5_10_eco_final slow func
set block [ord::get_db_block]
global_route -start_incremental

set pad_pin [get_pins u_pad_clk/p2c]
set net [get_nets -of_objects $pad_pin]
set loads [get_pins -of_objects $net -filter "direction == input"]
set box [[sta::sta_to_db_pin $pad_pin] getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location [list $x $y] \
  -buffer_name clk_pad_buf -net_name clk_pad_buf_net
puts "CLOCK INPUT buffer on [get_full_name $net], [llength $loads] loads"

# Legalization of the new buffer alone, and reroute of its two nets
set movable [dict create]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    dict set movable [$inst getName] 1
    lappend added $inst
  }
}
legalize_only $movable
set touched [dict create]
foreach inst $added {
  puts "CLOCK INPUT [$inst getName] placed at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ni {SIGNAL CLOCK}} continue
    $db_net setSigType CLOCK
    dict set touched [$db_net getName] $db_net
  }
}
dict for {name db_net} $touched {
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
}
puts "CLOCK INPUT nets rerouted: [dict size $touched]"
global_route -end_incremental

set route_args [list -output_drc $build_dir/reports/5_11_clock_input_drc.rpt -or_seed 42 -verbose 1]
detailed_route {*}$route_args
antenna_rounds $route_args $build_dir/reports/5_11_clock_input_antennas.txt

estimate_parasitics -placement
report_stage_timing clock_input_estimated
save_stage 5_11_clock_input
