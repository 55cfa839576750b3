# ----------------------------------------------------------------------------
# extract.tcl : SPEF of a routed stage
# ----------------------------------------------------------------------------

source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
load_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
puts "FLOW: wrote $build/$stage.spef"
