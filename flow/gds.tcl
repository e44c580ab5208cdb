# ===========================================================================
# gds.tcl : final DEF of a stage database
# ===========================================================================

foreach name {DATABASE DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "gds.tcl: FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DATABASE)]} {
  puts "gds.tcl: FAIL: missing database $::env(DATABASE)"
  exit 1
}

read_db $::env(DATABASE)

# Design check
# The stream step names the top cell after the block, so a database of
# another design must stop here.
set block [ord::get_db_block]
if {[$block getName] ne "ctcdec"} {
  puts "gds.tcl: FAIL: block is [$block getName], not ctcdec"
  exit 1
}

file mkdir [file dirname $::env(DEF)]
write_def $::env(DEF)
puts [format "gds.tcl: %d instances written to %s" [llength [$block getInsts]] $::env(DEF)]
