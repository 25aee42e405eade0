source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set eco_stage 5_eco
set pass $::env(ECO_PASS)
read_platform ss
read_def $build_dir/objects/${eco_stage}_patched_$pass.def
set_layers
read_guides $build_dir/objects/${eco_stage}_patched_$pass.guide

# SUPPLY PINS
# A database read from DEF has no global connection rules, and without them the
# finish stage's global_connect left every cell's supply pins on no net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# EVERY NET AS THE ROUTER'S OWN
# Every net is loaded with its wires as a routed net of the router's own, so that the
# router checks every shape with its full rules and may rip up any net where a
# marker lies. r24's ECO held the nets far from the changed ones as special
# nets instead, to spare the router the whole die; for its 16 changed nets the
# router then counted 7,313 markers after its first pass and 3,559 after its second,
# at about 10 minutes each, where the route had ended with 7.
# The router stops after ten passes, so that the stage ends with a database and
# its markers listed.
set eco_route_passes 10
proc eco_detailed_route {} {
  detailed_route -output_drc $::build_dir/reports/${::eco_stage}_drc_$::pass.rpt \
    -droute_end_iter $::eco_route_passes -verbose 1
  return [detailed_route_num_drvs]
}

set markers [eco_detailed_route]
if {[check_antennas -report_file $build_dir/reports/${eco_stage}_antennas_$pass.rpt] > 0} {
  repair_antennas -iterations 1
  set markers [eco_detailed_route]
}
if {![design_is_routed]} {
  error "The ECO left nets unrouted."
}
puts "ECO detailed route markers: $markers"
set handle [open $build_dir/reports/${eco_stage}_markers.rpt a]
puts $handle "router_markers_$pass $markers"
close $handle

# The saved database goes to flow/stages/eco_check.tcl, which checks it and
# either saves the stage or writes the nets for another pass.
write_db $build_dir/objects/${eco_stage}_routed_$pass.odb
