# ===========================================================================
# extract.tcl : parasitics of a routed database at one corner
# ===========================================================================

source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $build_dir/$::env(STAGE).odb

# The kit's rules are nominal. Sign-off takes their capacitance times 1.12
# for the slow corner and 0.88 for the fast one, and so does the flow.
# The database is not written again, because extraction drops the
# router's patches, and the detailed router then meets wires that are no
# longer orthogonal (DRT-1010).
set corner $::env(CORNER)
set scale [dict get {slow 1.12 fast 0.88} $corner]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $build_dir/$::env(STAGE)_$corner.spef
