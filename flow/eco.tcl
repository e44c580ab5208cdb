# ===========================================================================
# eco.tcl : timing and design-rule ECO on the routed database
# ===========================================================================
# One corner and one mode's constraints a session, as sign-off times them:
#   ECO_CORNER  slow or fast
#   ECO_MODE    func, shift or capture: the sign-off mode's own constraints
#   ECO_SETUP   1 to repair setup (slow corner only)
#   ECO_FROM    database read, ECO_TO database written
#
# A session reads the parasitics that extract.tcl took from the database it
# reads, scaled as sign-off scales them for the corner, so it judges and
# repairs what sign-off will see. After the repair only the nets whose pins
# changed or moved are routed again, and antennas are repaired on the new
# wires.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
set setup  [expr {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)}]
set to     $::env(ECO_TO)
read_corner_views $corner
read_db $build_dir/$::env(ECO_FROM).odb
apply_dont_use
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::clock_tree_built 1
set ::flow_modes_free 0
read_sdc $project_dir/constraints/$mode.sdc

proc report_eco {label} {
  global build_dir to
  report_stage_timing $label
  set report $build_dir/reports/${to}_$label.txt
  file mkdir [file dirname $report]
  report_check_types -max_slew -max_capacitance -violators > $report.limits
  set violators 0
  set channel [open $report.limits]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*VIOLATED*" $line]} { incr violators }
  }
  close $channel
  puts "ECO $label slew and capacitance violators: $violators"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
}

proc instance_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  return $state
}

# Legalizes new and resized cells only: every other placed cell is locked
# while the detailed placer runs.
proc legalize_changed {before} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Clock pins whose slew passes the limit scaled to this corner: the driving
# buffer of each such net is sized up to the strongest clock buffer.
proc clock_pin_slew_repair {limit} {
  set resized 0
  foreach pin [get_pins -hierarchical */CLK] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} continue
    set slew [expr {max($rise, $fall)}]
    if {$slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      puts [format "CLOCK SLEW %s %.3f ns, net %s, driver %s (%s)" [get_full_name $pin] $slew \
        [get_full_name $net] [get_full_name $cell] $master]
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
        replace_cell $cell sg13g2_buf_16
        incr resized
      }
    }
  }
  puts "CLOCK SLEW drivers sized up: $resized"
}

read_spef $build_dir/$::env(ECO_FROM)_$corner.spef
report_eco ${mode}_${corner}

# Repair
set before [instance_state]
global_route -start_incremental

# Nets over the fanout limit only by their antenna diodes
# The resizer counts the diodes as loads, which sign-off leaves out of the
# fanout limit, and with no estimated parasitics it mends such nets with
# chains of sg13g2_buf_1. In run 22 one on u_writeback.new_bank took the
# slow corner from -1.1 to -1.9 ns, so these nets are kept out of the
# design-rule repair.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    lappend diode_nets $net
  }
}
puts "ECO nets over the fanout limit by their diodes alone: [llength $diode_nets]"
foreach net $diode_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $diode_nets {
  $net setDoNotTouch 0
}
if {$corner eq "slow"} {
  # Clock pin slews are judged at the typical corner (150 ps). The routed
  # chip's worst clock pin read 346 ps at slow for 233 ps at typical, so
  # 200 ps at slow keeps a margin.
  clock_pin_slew_repair 0.20
}
if {$setup && [sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
}
if {[sta::worst_slack_cmd min] < 0.03} {
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
}
legalize_changed $before

# Nets whose pins were added, resized or moved lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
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

set route_args [list -output_drc $build_dir/reports/${to}_drc.rpt -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# Antenna repair on the new wires, checked again after every reroute
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "ANTENNA round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/${to}_antennas.txt

# Timing with the new nets estimated, for the log
estimate_parasitics -placement
report_stage_timing ${mode}_${corner}_estimated

save_stage $to
