source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_stage_corners 5_1_global
if {![grt::have_routes]} {
  error "5_1_global.odb holds no global route."
}

# DETAILED ROUTE
# The router keeps to the layers that set_layers gave. Its markers are written
# every second iteration, because at this size one iteration takes up to an hour.
# It stops after five passes: r18's passes 0 to 4 took 30,446 markers to 69 in
# three hours on eight threads, and its passes 5 and 6 ran on one core for 38
# minutes to reach 53. The markers left are the ECO stage's: it reroutes their
# nets with every other net held (flow/stages/eco.tcl).
set route_passes 5
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 2 \
  -droute_end_iter $route_passes -verbose 1
if {[check_antennas -report_file $build_dir/reports/5_route_antennas.rpt] > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -droute_end_iter $route_passes -verbose 1
}
if {![design_is_routed]} {
  error "Detailed routing left nets unrouted."
}
set markers [detailed_route_num_drvs]
puts "Detailed route markers: $markers"

save_stage 5_route
set handle [open $build_dir/reports/5_route_markers.rpt w]
puts $handle "router_markers $markers"
close $handle

# TIMING
# Extraction drops the router's patches from the database in memory, so it comes
# after the save. Its one extraction corner annotates neither timing corner, so
# the SPEF is read back into both (r16g's report had read no wires at all).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules_file
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
write_reports 5_route
report_corner_slack 5_route
