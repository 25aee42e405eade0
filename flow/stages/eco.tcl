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

# ROUTE
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt

# HELD NETS
# The router's first three passes cover the whole die even when only a few nets
# lack wires: with every routed net loaded as its own, r16g's ECO took 34 minutes
# and 33 GB for 70% of its first pass, about the route stage's own first pass.
# Every net that the ECO left alone is therefore handed to the router as a
# special net, its wires copied into special wires and its own wire set aside,
# so that the router sees it as fixed shapes, routes and checks only the changed
# nets against it, and the held wire is put back unchanged afterwards.
proc hold_routed_nets {} {
  set block [ord::get_db_block]
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    $wire detach
    # The global route's guides of a held net would point the router at it.
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] $wire
  }
  return $held
}

proc release_routed_nets {held} {
  set block [ord::get_db_block]
  dict for {name wire} $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# The router stops after ten passes, so that the stage ends with a database and
# its markers listed. r18's held-net ECO took its 1,072 markers after pass 0 to 12
# at pass 9 in about 35 minutes, and to 9 at pass 16 in 15 more.
set eco_route_passes 10
proc eco_detailed_route {} {
  set held [hold_routed_nets]
  puts "ECO nets held: [dict size $held]"
  set failed [catch {detailed_route -output_drc $::build_dir/reports/5_eco_drc.rpt \
    -droute_end_iter $::eco_route_passes -verbose 1} message]
  set markers [detailed_route_num_drvs]
  release_routed_nets $held
  if {$failed} {
    error $message
  }
  return $markers
}

set markers [eco_detailed_route]
if {[check_antennas -report_file $build_dir/reports/5_eco_antennas.rpt] > 0} {
  repair_antennas -iterations 1
  set markers [eco_detailed_route]
}
if {![design_is_routed]} {
  error "The ECO left nets unrouted."
}
puts "ECO detailed route markers: $markers"
set handle [open $build_dir/reports/5_eco_markers.rpt w]
puts $handle "eco_nets_routed [llength $changed]"
puts $handle "route_marker_nets [dict size $marker_nets]"
puts $handle "router_markers $markers"
close $handle

save_stage 5_eco
