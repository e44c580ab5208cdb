# ===========================================================================
# check_scan_enable.tcl : the scan enable is constant at every scan flop
# ===========================================================================
# The constraints cut the scan-data pins (SCD) of the scan flops in func,
# bist and capture and their functional data pins (D) from the rx inputs in
# shift, on the ground that each mode's case analysis holds the scan enable
# constant. This check reads one mode's constraints on a database and
# propagates the case analysis: every sg13g2_sdfrbpq flop's SCE pin must
# carry the constant EXPECT, 0 (the flop takes D) or 1 (it takes SCD).
#   STAGE   database under the build folder (default 6_final)
#   SDC     the mode's constraints file
#   MODE    the mode's name, for the report
#   EXPECT  0 or 1
# The last line is "check_scan_enable MODE: pass" or "... FAIL ..."; any
# error or an empty set of scan flops fails.

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

set check_mode $::env(MODE)
set expect $::env(EXPECT)
if {$expect ni {0 1}} {
  puts "check_scan_enable $check_mode: FAIL, EXPECT must be 0 or 1, not $expect"
  exit 1
}
read_sdc $::env(SDC)

set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbpq*" *]
set counts [dict create 0 0 1 0 X 0]
set wrong {}
foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == SCE"] {
  set value [sta::pin_sim_logic_value $pin]
  dict incr counts $value
  if {$value ne $expect && [llength $wrong] < 5} {
    lappend wrong "[get_full_name $pin]=$value"
  }
}
set total [llength $flops]
set pins [expr {[dict get $counts 0] + [dict get $counts 1] + [dict get $counts X]}]
puts "scan flops: $total, SCE pins: $pins"
dict for {value count} $counts {
  puts "SCE at $value: $count"
}
if {$total == 0} {
  puts "check_scan_enable $check_mode: FAIL, no scan flop found"
  exit 1
}
if {$pins != $total || [dict get $counts $expect] != $total} {
  puts "check_scan_enable $check_mode: FAIL, [expr {$total - [dict get $counts $expect]}] of $total scan flops do not hold SCE at $expect: [join $wrong {, }]"
  exit 1
}
puts "check_scan_enable $check_mode: pass, SCE at $expect on all $total scan flops"
