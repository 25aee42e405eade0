source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_stage_corners 5_route

# ROUTED STATE
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# The routed database keeps no global routes, and the resizer's cell swaps need
# them (a crash in the router's callback on r11's database without them), so they
# are made again first.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
global_route -start_incremental

# PARASITICS
# The route stage's extraction, or sign-off's own when ECO_SIGNOFF names the
# output folder of a sign-off run on this database.
if {[info exists ::env(ECO_SIGNOFF)] && $::env(ECO_SIGNOFF) ne ""} {
  read_spef -corner slow $::env(ECO_SIGNOFF)/parasitics/SS.spef
  read_spef -corner fast $::env(ECO_SIGNOFF)/parasitics/FF.spef
} else {
  read_spef -corner slow $build_dir/5_route.spef
  read_spef -corner fast $build_dir/5_route.spef
}
report_corner_slack 5_eco_start

# EDITS
source blocks/$block_name/eco.tcl
report_corner_slack 5_eco_edits

# DETAILED PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or one of whose cells moved or took another master
# (its pin shapes differ), loses its wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && ([lindex $before($name) 1] ne [$inst getLocation]
      || [lindex $before($name) 0] ne [[$inst getMaster] getName])} {
    dict set moved $name 1
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![info exists pins($name)]
    || $pins($name) ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend changed $net
  }
}
# ROUTER MARKERS
# The route stage stops with markers left, and every signal net that one of them
# names is routed again here as well.
set marker_nets {}
set handle [open $build_dir/reports/5_route_drc.rpt]
foreach line [split [read $handle] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Marker net $name is not in the routed database."
    }
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $marker_nets $name]} {
      dict set marker_nets $name 1
      if {$net ni $changed} {
        lappend changed $net
      }
    }
  }
}
close $handle
puts "ECO nets named by the router's markers: [dict size $marker_nets]"

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [llength $changed]"

# GLOBAL ROUTE OF THE CHANGED NETS
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt

# ROUTER SESSION
# With the held nets made special in a session read from the .odb, the router
# crashed after its last pass while writing its pin access back (r19's ECO, signal
# 11 in dbITerm::setAccessPoint). Read from the DEF, the same routing ended cleanly.
# The patched database therefore goes to flow/stages/eco_route.tcl as DEF with its
# guides, and that session routes the changed nets and saves the stage.
file mkdir $build_dir/objects
write_def $build_dir/objects/5_eco_patched.def
write_guides $build_dir/objects/5_eco_patched.guide
set handle [open $build_dir/reports/5_eco_markers.rpt w]
puts $handle "eco_nets_routed [llength $changed]"
puts $handle "route_marker_nets [dict size $marker_nets]"
close $handle
