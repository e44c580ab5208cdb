# ===========================================================================
# handoff.tcl : one hand-off view of the finished chip
# ===========================================================================
# Reads the final database (6_final) and writes one kind of view into
# HANDOFF_DIR, one session for each, so that no session holds two corners
# or two modes' constraints at once:
#   VIEW=layout              ctcdec.lef (abstract), ctcdec.v and ctcdec.pg.v
#   VIEW=timing CORNER=c     ctcdec_c.lib, the chip's timing model in func
#                            at corner c (slow or fast), on the parasitics
#                            that extract.tcl wrote for 6_final at c
#   VIEW=sdc MODE=m          ctcdec_m.sdc, mode m's constraints as the
#                            timer holds them, with propagated clocks
# Every file is checked for being written and not empty.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set view $::env(VIEW)
set out  $::env(HANDOFF_DIR)
file mkdir $out

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: $path was not written"
  }
  puts "HANDOFF wrote $path ([file size $path] bytes)"
}

switch -- $view {
  layout {
    read_timing_views
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/ctcdec.lef
    written $out/ctcdec.lef
    write_verilog $out/ctcdec.v
    written $out/ctcdec.v
    write_verilog -include_pwr_gnd $out/ctcdec.pg.v
    written $out/ctcdec.pg.v
  }
  timing {
    set corner $::env(CORNER)
    read_corner_views $corner
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final_$corner.spef
    set ::clock_tree_built 1
    set ::flow_modes_free 0
    read_sdc $project_dir/constraints/func.sdc
    write_timing_model -library_name ctcdec_$corner -cell_name ctcdec $out/ctcdec_$corner.lib
    written $out/ctcdec_$corner.lib
  }
  sdc {
    set mode_name $::env(MODE)
    read_timing_views
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
    set ::flow_modes_free 0
    read_sdc $project_dir/constraints/$mode_name.sdc
    write_sdc -no_timestamp $out/ctcdec_$mode_name.sdc
    written $out/ctcdec_$mode_name.sdc
  }
  default {
    error "handoff: VIEW must be layout, timing or sdc, not $view"
  }
}
