source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage_corners $stage

# PARASITICS
# As in the route stage, the one extraction corner is read back into both timing
# corners for the stage's report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules_file
write_spef $build_dir/$stage.spef
read_spef -corner slow $build_dir/$stage.spef
read_spef -corner fast $build_dir/$stage.spef
write_reports $stage
report_corner_slack $stage
