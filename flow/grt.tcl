# ===========================================================================
# grt.tcl : macro antenna diodes, global routing and antenna repair
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
open_routing_stage 4_7_capture_fast slow
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Diodes at the SRAM edges
# The SRAM abstracts carry no antenna figures, so check_antennas cannot see
# the gate area behind their inputs, nor the gates that their outputs
# drive. A diode goes beside each SRAM input pin and beside each cell input
# that an SRAM output drives, before routing.
proc add_diode {net x y} {
  global block diode
  set inst [odb::dbInst_create $block $diode macro_diode_$::diode_count]
  incr ::diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A point 12 um outside the macro edge nearest to the pin, past the halo,
# from where legalization moves the diode to the closest free site.
proc beside_pin {macro iterm} {
  set dbu   [$::block getDbUnitsPerMicron]
  set step  [expr {round(12.0 * $dbu)}]
  set pin   [$iterm getBBox]
  set edge  [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list [expr {$x - [$edge xMin]}] west [expr {[$edge xMax] - $x}] east \
                 [expr {$y - [$edge yMin]}] south [expr {[$edge yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    west  { set x [expr {[$edge xMin] - $step}] }
    east  { set x [expr {[$edge xMax] + $step}] }
    south { set y [expr {[$edge yMin] - $step}] }
    north { set y [expr {[$edge yMax] + $step}] }
  }
  return [list $x $y]
}

set ::diode_count 0
foreach macro [all_macros] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[beside_pin $macro $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [$sink getInst] eq $macro} continue
        set box [[$sink getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "DIODES at SRAM edges: $::diode_count"
detailed_placement
global_connect

# Global routing
# Metal2 is kept lightly loaded, because crowding it slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing grt

# Setup repair on the routed estimates
# Setup reads worse on global-route parasitics than after the tree, so the
# last misses are repaired here, with the moved cells routed again.
# Design rules are repaired on the same estimates first: after the tree
# only placement estimates had been read, and in run 23 nets that the
# global router had sent around the SRAM pin edges reached sign-off with
# slews of up to 1.72 ns.
global_route -start_incremental
repair_design_without_diode_nets -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer" -max_passes 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing grt_repaired

# Antenna repair
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing grt_antenna

set report $build_dir/reports/5_1_grt.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 5_1_grt
