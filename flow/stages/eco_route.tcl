source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set eco_stage 5_eco
read_platform ss
read_def $build_dir/objects/${eco_stage}_patched.def
set_layers
read_guides $build_dir/objects/${eco_stage}_patched.guide

# SUPPLY PINS
# A database read from DEF has no global connection rules, and without them the
# finish stage's global_connect left every cell's supply pins on no net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# EVERY NET ROUTED AGAIN
# Every signal net loses its wires and is routed again from the guides of the ECO's
# global route, as in the route stage. Holding the nets far from the changed ones
# as special nets (r24's first ECO) spared the router nothing: for 16 changed nets
# it counted 7,313 markers after its first pass and 3,559 after its second, at
# about 10 minutes each, where the route had ended with 7. With the wires kept as
# routed nets of the router's own (r24's second ECO), its first pass ran track
# assignment over all 1.3 million guides and took 21 minutes on 8 threads to 4,666
# markers, its second 21 minutes to 553, and its third stopped on a pin that it
# found without an access point (DRT-1231 at egress_tap_header[188]$_DFF_P_/D,
# on a net that the ECO had not changed). The route stage, from the same placement,
# never met it.
set block [ord::get_db_block]
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO nets whose wires are routed again: $unwired"

# The router stops after ten passes, five more than the route stage's, since the
# route's last markers are the ECO's to clear.
set eco_route_passes 10
proc eco_detailed_route {} {
  detailed_route -output_drc $::build_dir/reports/${::eco_stage}_drc.rpt \
    -droute_end_iter $::eco_route_passes -verbose 1
  return [detailed_route_num_drvs]
}

set markers [eco_detailed_route]
if {[check_antennas -report_file $build_dir/reports/${eco_stage}_antennas.rpt] > 0} {
  repair_antennas -iterations 1
  set markers [eco_detailed_route]
}
if {![design_is_routed]} {
  error "The ECO left nets unrouted."
}
puts "ECO detailed route markers: $markers"
set handle [open $build_dir/reports/${eco_stage}_markers.rpt a]
puts $handle "router_markers $markers"
close $handle
save_stage $eco_stage
