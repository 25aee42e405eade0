source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1

# ONE ROUND
# The ECO repairs against the route stage's extraction. r19's ECO ran in two
# rounds, since each read its paths as met and lost them once routed (-48.4 ps
# after the first round's extraction, -63.0 ps after the second's). The cause was
# the resizer's own parasitics: read_spef does not give it any, so it timed every
# net that it changed with no wire at all (EST-0027). Threshold swaps, which keep
# every wire, and timing read again from the extraction after each repair pass
# (blocks/orc/eco.tcl) replace the second round.
set source_stage 5_route
set eco_stage 5_eco
load_stage_corners $source_stage

# ROUTED STATE
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# GLOBAL ROUTER
# global_route leaves every net that has wires alone, so on the routed database it
# routes nothing, but it sets up the router that the incremental mode and the
# resizer's cell swaps need (a crash in the router's callback on r11's database
# without it).
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
global_route -start_incremental

# PARASITICS
# The route's one extraction corner is read into both timing corners, as in the
# route stage. The block's edits read it again after each setup pass.
proc read_route_parasitics {} {
  read_spef -corner slow $::build_dir/$::source_stage.spef
  read_spef -corner fast $::build_dir/$::source_stage.spef
}
read_route_parasitics
report_corner_slack ${eco_stage}_start

# EDITS
source blocks/$block_name/eco.tcl
report_corner_slack ${eco_stage}_edits

# FOOTPRINTS
# The threshold flavours of a cell share its layout, so a swap between them moves
# no pin and its nets keep their wires. r19's first ECO routed the nets of 478 such
# swaps again, and their new wires undid most of what the swaps had gained.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# DETAILED PLACEMENT
# Cells of an unchanged footprint are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]
      && [footprint [lindex $before($name) 0]] eq [footprint [[$inst getMaster] getName]]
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
# A net whose pins changed, or one of whose cells moved or took another footprint,
# loses its wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && ([lindex $before($name) 1] ne [$inst getLocation]
      || [footprint [lindex $before($name) 0]] ne [footprint [[$inst getMaster] getName]])} {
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
set handle [open $build_dir/reports/${source_stage}_drc.rpt]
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
# The incremental route covers the nets whose pins the edits changed. A full run
# after it gives guides to the other nets left without wires, those named by
# markers or by a moved cell. Their old guides are gone in a database saved by the
# router session, and r19's second round stopped with 189 of them unrouted.
global_route -end_incremental
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/${eco_stage}_congestion.rpt
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have neither wires nor guides, for example [lindex $unguided 0]."
}

# ROUTER SESSION
# In a session read from the .odb, with some nets made special, the router crashed
# after its last pass while writing its pin access back (r19's ECO, signal 11 in
# dbITerm::setAccessPoint). Read from the DEF, the same routing ended cleanly.
# The patched database therefore goes to flow/stages/eco_route.tcl as DEF with its
# guides.
file mkdir $build_dir/objects
write_def $build_dir/objects/${eco_stage}_patched.def
write_guides $build_dir/objects/${eco_stage}_patched.guide
set handle [open $build_dir/reports/${eco_stage}_markers.rpt w]
puts $handle "eco_nets_changed [llength $changed]"
puts $handle "route_marker_nets [dict size $marker_nets]"
close $handle
