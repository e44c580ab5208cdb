# ===========================================================================
# eco.tcl : timing ECO on the routed database at one corner
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
# Setup is repaired at the slow corner and hold at the fast one, each in a
# session of its own, from the parasitics of the routed database.
set corner $::env(ECO_CORNER)
open_routing_stage $::env(ECO_FROM) $corner
read_spef $build_dir/5_2_route.spef
report_stage_timing eco_$corner

set block [ord::get_db_block]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair
# Slew, capacitance and fanout are repaired at each corner, because the
# SRAM pins' limits differ by corner. Only the nets whose pins were added
# or moved lose their wires and are routed again. The rest of the routing
# stays as it is.
set repair_setup [expr {$corner eq "slow" && $setup_wns < 0}]
set repair_hold  [expr {$hold_wns < 0}]
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$repair_hold} {
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 8
}
if {$repair_setup} {
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"
}
detailed_placement
check_placement -verbose
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/$::env(ECO_TO)_drc.rpt \
  -or_seed 42 -verbose 1
check_antennas -report_file $build_dir/reports/$::env(ECO_TO)_antennas.txt
report_stage_timing eco_${corner}_done

save_stage $::env(ECO_TO)
