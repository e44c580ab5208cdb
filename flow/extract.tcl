# ===========================================================================
# extract.tcl : parasitics of the routed database
# ===========================================================================

source [file dirname [info script]]/setup.tcl
read_timing_views
read_db $build_dir/$::env(STAGE).odb

# The database is not written again, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
