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
# A net whose pins changed, or one of whose cells moved, loses its wires and is
# routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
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
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again: [llength $changed]"

# ROUTE
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt

# The router can stop on a pin without an access point, also on a net that the
# ECO did not touch (DRT-1231 on r11's database, a flop's scan enable, after 37
# minutes). That net loses its wires too, and the router runs again.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::build_dir/reports/5_eco_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "The router named pin $pin, which is not in the database."
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "Routed again after DRT-1231: [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "The ECO's detailed route still stopped after three rounds."
}

eco_detailed_route
if {[check_antennas -report_file $build_dir/reports/5_eco_antennas.rpt] > 0} {
  repair_antennas -iterations 5
  eco_detailed_route
}
if {![design_is_routed]} {
  error "The ECO left nets unrouted."
}
puts "ECO detailed route markers: [detailed_route_num_drvs]"

save_stage 5_eco
