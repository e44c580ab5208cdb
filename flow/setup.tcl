# ===========================================================================
# setup.tcl : views, corners and procs shared by every stage
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    $::env(FLOW_BUILD)
set project_dir  [file normalize [file dirname [info script]]/..]

set sram_kinds {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
}

# Physical views
proc read_physical_views {} {
  global platform_dir sram_dir sram_kinds
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach kind $sram_kinds {
    read_lef $sram_dir/lef/$kind.lef
  }
}

# Timing views at the slow corner
proc read_timing_views {} {
  global platform_dir sram_dir sram_kinds
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach kind $sram_kinds {
    read_liberty $sram_dir/lib/${kind}_slow_1p08V_125C.lib
  }
}

# Wire parasitics of the estimates
# The kit's figures are nominal and fitted on small designs. The routed
# extraction of run 29 put the nets that its global-route estimate gave
# 0.1 to 0.3 pF at a median of 1.23 times that estimate, and the slow
# corner's extraction adds 12%, so the signal wires' capacitance is scaled
# by 1.37 wherever the slow corner is repaired. Clock wires keep the kit's
# figure, with which the trees met their slew and skew limits.
set slow_wire_scale 1.37

proc set_estimate_rc {corner} {
  global platform_dir slow_wire_scale
  source $platform_dir/setRC.tcl
  if {$corner ne "slow"} {
    return
  }
  set kit [open $platform_dir/setRC.tcl]
  set scaled 0
  foreach line [split [read $kit] \n] {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $slow_wire_scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
      set_wire_rc -signal -resistance $r -capacitance [expr {$c * $slow_wire_scale}]
      incr scaled
    }
  }
  close $kit
  if {$scaled != 5} {
    error "set_estimate_rc: $scaled of the 5 signal wire figures found in $platform_dir/setRC.tcl"
  }
  puts "ESTIMATE RC signal wire capacitance at $corner scaled by $slow_wire_scale"
}

# Cells that repair must not pick, once a design is linked
proc apply_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
}

# Flow constraints
# The functional constraints with test and BIST mode left free, so that
# the scan enable is buffered and the shift paths get hold repair.
proc read_flow_sdc {} {
  global project_dir
  set ::flow_modes_free 1
  read_sdc $project_dir/constraints/func.sdc
}

# Stage database
proc open_stage {name} {
  global build_dir
  read_timing_views
  read_db $build_dir/$name.odb
  apply_dont_use
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Macros by master
proc macros_of {master} {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# Antenna repair on a routed database
# Rerouted long nets can break the rule again, so the check is repeated
# after every repair, for at most three rounds.
proc antenna_rounds {route_args report} {
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "ANTENNA round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report
}
