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
open_routing_stage $::env(ECO_FROM) $corner $mode
set block [ord::get_db_block]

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

# Legalizes new and resized cells only.
proc legalize_changed {before} {
  global block
  set movable [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set movable $name 1
    }
  }
  legalize_only $movable
}

# Clock pins whose slew passes the limit scaled to this corner: the driving
# buffer of each such net is sized up to the strongest clock buffer.
proc clock_pin_slew_repair {limit} {
  set resized 0
  set buffered 0
  set done [dict create]
  # Flop clock pins and the lockup latches' enables (GATE_N): in run 26 the
  # enable of scan_chain3_lockup0 read 164.8 ps at the typical corner.
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */GATE_N]] {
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
      # A driver sized up serves every sink of its net, but behind a
      # driver that is already the strongest each sink over the limit
      # takes its own buffer: in run 24, which handled one sink a net, a
      # second boundary-scan sink on a buffered trunk was left at 209 ps
      # at the slow corner.
      if {[dict exists $done [get_full_name $net]]} continue
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
        replace_cell $cell sg13g2_buf_16
        dict set done [get_full_name $net] 1
        incr resized
      } elseif {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
        # The driver is already the strongest buffer, on a trunk that runs
        # past the sink (boundary-scan cells beside the pads hang on the
        # tck trunks), so the sink takes a buffer of its own beside it.
        local_clock_buffer $pin $net
        incr buffered
      }
    }
  }
  puts "CLOCK SLEW drivers sized up: $resized, sinks given their own buffer: $buffered"
}

# A point beside a pin, in microns, for a new buffer
proc beside {pin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc local_clock_buffer {pin net} {
  set name sink_clock_buf[incr ::sink_clock_count]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [beside $pin] -buffer_name $name
  [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
}
set ::sink_clock_count 0

# Nets over their slew or capacitance limit on the extracted parasitics
# The resizer's design-rule repair reads only estimated parasitics, and on
# a routed net these can be far from the extracted ones: in run 23 the
# frame buffer's A_DIN[13] read 0.41 ns estimated and 1.72 ns extracted
# (limit 0.595 ns), behind an sg13g2_buf_1. Each such net, found in the
# limits report of the extracted view, gets a strong buffer beside its
# driver that takes all its loads. Nets at the pads' board side are left
# alone: their limits are the pads' own, listed in the sign-off settings.
proc extracted_limit_repair {limits} {
  set nets [dict create]
  set channel [open $limits]
  foreach line [split [read $channel] "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [get_cells -of_objects $drivers]
    if {[string match u_pad_* [get_full_name $driver]]} continue
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    dict set nets [get_full_name $net] [list $net $drivers $driver]
  }
  close $channel
  dict for {name item} $nets {
    lassign $item net driver_pin driver
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffer limit_buf[incr ::limit_buffer_count]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
      -location [beside $driver_pin] -buffer_name $buffer -net_name ${buffer}_net
    puts "LIMIT BUFFER $name driven by [get_full_name $driver] ([get_property $driver ref_name]), [llength $loads] loads"
  }
  puts "LIMIT BUFFERS inserted: [dict size $nets]"
}
set ::limit_buffer_count 0

read_spef $build_dir/$::env(ECO_FROM)_$corner.spef
report_eco ${mode}_${corner}

# Repair
set before [instance_state]
global_route -start_incremental

extracted_limit_repair $build_dir/reports/${to}_${mode}_${corner}.txt.limits
repair_design_without_diode_nets -slew_margin 10 -cap_margin 10
if {$corner eq "slow"} {
  # Clock pin slews are judged at the typical corner (150 ps). The routed
  # chip's worst clock pin read 346 ps at slow for 233 ps at typical
  # (run 20), but in run 39 u_writeback.stream_hold[88] read 188 ps at slow
  # and 152.5 ps at typical, behind an sg13g2_buf_16 with six loads: a
  # ratio of 1.23, under which 200 ps at slow is no margin. 175 ps at slow
  # is 142 ps at typical at that ratio.
  clock_pin_slew_repair 0.175
}
# Single-load buffer chains on failing paths were removed here ahead of
# the setup repair in run 33, where none was found. In run 35 the first
# one met (three buffers, -0.192 ns) stopped the stage: remove_buffers
# within the incremental global-routing session ended in GRT-0703, and so
# the removal was taken out (design review, finding L30).
# A stage that repairs setup to a margin (eco_final.tcl) sets
# ::eco_setup_margin: in run 39 stage 5_10 opened at +0.107 ns, under its
# 0.25 ns margin, and did nothing, since the repair ran only below zero.
if {![info exists ::eco_setup_margin]} {
  set ::eco_setup_margin 0.0
}
if {$setup && [sta::worst_slack_cmd max] < $::eco_setup_margin} {
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap,buffer"
}
if {[sta::worst_slack_cmd min] < 0.03} {
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
}
# Output hold at the tx pins, which repair_timing does not buffer ahead of
# a pad (RSZ-0064): in run 39 tx_data[0] read -0.031 ns at the fast corner
# in func and bist after routing, where the hold stage had left 0.1 ns on
# placement estimates, and stage 5_4 inserted 13 hold buffers elsewhere
# and left it. The delay cells go on the output register's net, as in the
# hold stage; the slack is read on this session's extraction, with the
# new nets unextracted. In the other modes the pins carry other paths.
if {$corner eq "fast" && $mode eq "func"} {
  pad_output_hold $tx_ports 0.05 0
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

# With no net touched the routing is the input's, and the detailed router
# is not run: in run 39 it took 712 to 967 s in each of the five stages
# that changed nothing.
set route_args [list -output_drc $build_dir/reports/${to}_drc.rpt -or_seed 42 -verbose 1]
if {[dict size $touched] > 0} {
  detailed_route {*}$route_args
  # Antenna repair on the new wires
  antenna_rounds $route_args $build_dir/reports/${to}_antennas.txt
} else {
  puts "ECO detailed routing skipped: no net touched"
}

# Timing with the new nets estimated, for the log
estimate_parasitics -placement
report_stage_timing ${mode}_${corner}_estimated

save_stage $to
