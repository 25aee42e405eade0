source flow/lib/openroad.tcl
set eco_stage 5_eco
set pass $::env(ECO_PASS)
read_db $build_dir/objects/${eco_stage}_routed_$pass.odb
set_layers
set block [ord::get_db_block]

# CHECK OF THE SAVED DATABASE
# Each routing pass of the ECO is checked here, in a session of its own with every
# net as read from the saved database, in vertical strips (one check of the whole
# die took more than 35 GB and was stopped). The router's own count can miss what
# this finds: r19's first ECO, with the nets far from the changed ones held as
# special nets, ended with 62 router markers where this check found 1,510 (corner
# spacing and end-of-line keep-out on M2 to M5, each between a rerouted net and a
# held neighbour).
set check_strips 8
set die [$block getDieArea]
set width [expr {([$die dx] + $check_strips - 1) / $check_strips}]
set names {}
set markers 0
set marker_lines {}
for {set strip 0} {$strip < $check_strips} {incr strip} {
  set x0 [expr {[$die xMin] + $strip * $width}]
  set strip_report $build_dir/reports/${eco_stage}_check_${pass}_$strip.rpt
  drt::check_drc -box [list $x0 [$die yMin] [expr {$x0 + $width}] [$die yMax]] \
    -output_file $strip_report -marker_name eco_check_$strip
  set handle [open $strip_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
      lappend marker_lines $line
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $handle
}
puts "ECO check $pass: $markers markers naming [dict size $names] nets"

# ANOTHER PASS OR THE STAGE
# Every signal net that a marker names loses its wires and gets a global route,
# and the next pass routes it with every other net's wires kept. After the last
# pass the database is the stage, with what is left listed in the report. A
# routing pass covers the whole die in the router's first iterations, so the
# passes are bounded at two.
set last_pass 2
set rerouted {}
if {$markers > 0 && $pass < $last_pass} {
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Marker net $name is not in the routed database."
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
  }
}
set handle [open $build_dir/reports/${eco_stage}_markers.rpt a]
puts $handle "check_markers_$pass $markers"
puts $handle "check_nets_rerouted_$pass [llength $rerouted]"
close $handle

# The pass's report is written last, after the stage or the next pass's DEF, since
# the stage's rule takes it as the sign that the check has ended.
proc write_check_report {lines} {
  set handle [open $::build_dir/reports/${::eco_stage}_check_$::pass.rpt w]
  puts $handle [join $lines \n]
  close $handle
}
if {[llength $rerouted] == 0} {
  save_stage $eco_stage
  write_check_report $marker_lines
  exit
}

# global_route gives guides to the nets without wires and leaves the others alone.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
foreach net $rerouted {
  if {[llength [$net getGuides]] == 0} {
    error "Net [$net getName] has neither wires nor guides after the global route."
  }
}
set next [expr {$pass + 1}]
write_def $build_dir/objects/${eco_stage}_patched_$next.def
write_guides $build_dir/objects/${eco_stage}_patched_$next.guide
write_check_report $marker_lines
