# ===========================================================================
# check_hold_buffers.tcl : hold-repair buffer area against cell area
# ===========================================================================

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/setup.tcl
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# HOLD_LIMIT_PCT lowers the limit only to show that the check can fail.
set limit_pct 8.0
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
  set limit_pct $::env(HOLD_LIMIT_PCT)
}

# ---------------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------------
# Logic cells only. Fill, decap, tap and antenna cells are CORE subclasses,
# pads, bond pads and macros are other classes.

set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count

  # repair_timing -hold names every buffer it inserts hold<N>
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$cell_count == 0} {
  puts "FAIL  no logic cells in the database"
  puts "check_hold_buffers: FAIL"
  exit 1
}

dict for {name count} $hold_masters {
  puts [format "master  %-24s %6d" $name $count]
}
set share_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers  %d" $hold_count]
puts [format "hold area     %.1f um2" $hold_area]
puts [format "cell area     %.1f um2 (%d cells)" $cell_area $cell_count]
puts [format "share         %.2f%% (limit %.2f%%)" $share_pct $limit_pct]
if {$hold_count == 0} {
  puts "note: no hold buffers, so hold repair has not run on this database or inserted nothing"
}

if {$share_pct >= $limit_pct} {
  puts "check_hold_buffers: FAIL"
  exit 1
}
puts "check_hold_buffers: PASS"
