# ===========================================================================
# check_timing.tcl : constraints and placed timing of one mode
# ===========================================================================

source [file dirname [info script]]/setup.tcl
open_stage $::env(STAGE)
set_estimate_rc slow
set mode $::env(MODE)
read_sdc $project_dir/constraints/$mode.sdc
estimate_parasitics -placement

# Reports
set report $build_dir/reports/$::env(STAGE)_$mode.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "TIMING mode=%s wns=%.3f tns=%.3f whs=%.3f" $mode $wns $tns $whs]

# Constraint checks
# Any finding of check_setup fails the stage: an unconstrained endpoint, a
# register without a clock, an input without a delay, a loop or a broken
# generated clock. The one exception is the port tx_clk, which carries the
# clock generated on it and so can take no output delay of its own. Names
# that match nothing are caught in the log.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -loops -generated_clocks -multiple_clock
}
set open {}
foreach line [split $findings \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name in $clock_ports} continue
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[string trim $line] ne ""} {
    lappend open $line
  }
}
if {[llength $open]} {
  puts $findings
  puts "CHECK FAILED: check_setup in mode $mode"
  exit 1
}
puts "CHECK PASSED: check_setup in mode $mode"
