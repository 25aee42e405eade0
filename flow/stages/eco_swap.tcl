source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1

# THRESHOLD SWAPS ON THE ECO'S ROUTE
# The ECO's routing pass routes every net again, not only the changed ones, so its
# slack moves from what its edits met against the route's extraction. This session
# reads the ECO's own extraction and chooses threshold swaps only, and writes them to
# a list; flow/stages/eco_swap_apply.tcl makes them on the ECO's database. A swap
# keeps the cell's footprint, pins and location, so every wire stays as routed and
# the database needs no routing pass. Hold is reported here, not repaired, since a
# hold buffer is a net to route.
set source_stage 5_eco
set swap_stage 5_eco_swap
load_stage_corners $source_stage
proc read_eco_parasitics {} {
  read_spef -corner slow $::build_dir/$::source_stage.spef
  read_spef -corner fast $::build_dir/$::source_stage.spef
}
read_eco_parasitics
report_corner_slack ${swap_stage}_start

# GLOBAL ROUTER
# A cell swap calls the global router's callback, which crashed in
# GlobalRouter::addDirtyNet on r24's ECO database with no router set up. With the
# router set up, every net on a swapped cell lost its wire in the session (418 nets
# open in sign-off's LVS of r24's first swap stage), so this session's database is
# never saved: its swaps are made again in a session of their own.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The passes are those of the ECO's setup repair, with the last pass's size-ups and
# pin swaps left out, since those change wires.
for {set pass 1} {$pass <= $eco_setup_passes} {incr pass} {
  if {[sta::worst_slack_scene slow max] >= 0} {
    break
  }
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns $eco_setup_share -max_iterations $eco_setup_moves
  read_eco_parasitics
  report_corner_slack ${swap_stage}_setup_$pass
}

# SLEW
# New wires move slew too: on r24's ECO route sign-off found 11 pins over the 320 ps
# limit at SS (worst 339.5 ps) after the ECO's repair had met it on the route's
# wires. The driver of each net with a pin over the limit takes the fastest
# threshold of its footprint, which keeps its pins and wires.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_pins [slew_violator_pins]
puts "Pins over their slew limit: [llength $slew_pins]"
set slew_drivers {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set slew_swaps 0
foreach cell [dict keys $slew_drivers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    error "Slew driver $cell is not in the database."
  }
  set master [[$inst getMaster] getName]
  set fastest [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
  set target [[ord::get_db] findMaster $fastest]
  if {$fastest ne $master && $target ne "NULL"} {
    $inst swapMaster $target
    incr slew_swaps
  }
}
puts "Slew drivers: [dict size $slew_drivers], swapped to the fastest threshold: $slew_swaps"
puts "Pins over their slew limit after the swaps: [llength [slew_violator_pins]]"

# Every cell keeps its footprint and its place, and no cell comes or goes.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "The swap stage added $name."
  }
  lassign $before($name) master location
  set new_master [[$inst getMaster] getName]
  if {[footprint $master] ne [footprint $new_master] || $location ne [$inst getLocation]} {
    error "The swap stage changed $name from $master to $new_master or moved it."
  }
  if {$master ne $new_master} {
    lappend swaps [list $name $master $new_master]
  }
  unset before($name)
}
if {[array size before] > 0} {
  error "The swap stage removed [array size before] cells."
}
puts "Threshold swaps: [llength $swaps]"
report_corner_slack $swap_stage
write_reports $swap_stage
file mkdir $build_dir/objects
set handle [open $build_dir/objects/${swap_stage}_list.txt w]
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle
