# ===========================================================================
# fill.tcl : filler cells and final database, DEF and netlist
# ===========================================================================

source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $build_dir/5_11_clock_input.odb

# Filler cells
# Plain fillers only, because the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Net names
# Stitching named the lockup and scan-out nets after their cells, which a
# netlist cannot hold, so those nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "NETS renamed: $renamed"

save_stage 6_1_fill
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* bondpad_70x70} $build_dir/6_final.v
