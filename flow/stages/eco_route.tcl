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

# HELD NETS
# The router's first three passes cover the whole die even when only a few nets
# lack wires: with every routed net loaded as its own, r16g's ECO took 34 minutes
# and 33 GB for 70% of its first pass, about the route stage's own first pass.
# Every net that the ECO left alone is therefore handed to the router as a
# special net, its wires copied into special wires and its own wire set aside,
# so that the router sees it as fixed shapes, routes and checks only the changed
# nets against it, and the held wire is put back unchanged afterwards.
#
# A held net is checked only as a blockage is: the router applies no end-of-line
# or corner rule on its side. r21's first pass ended with 26 router markers where
# the rule check of its saved database found 4,277, and in a 14 um window of r19's
# ECO the nets that the check's markers named were half rerouted, half held.
# So a net with any wire within a bin of the changed nets'
# guides stays a routed net of its own: the router keeps its wires in its first
# passes (nets with wires are left alone there) and checks it in full, and it
# can rip it up where a marker lies.
set near_bin 1.0   ;# um
proc guide_bins {} {
  set block [ord::get_db_block]
  set step [expr {int($::near_bin * [$block getDbUnitsPerMicron])}]
  set bins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / $step - 1}]} {$i <= [$box xMax] / $step + 1} {incr i} {
        for {set j [expr {[$box yMin] / $step - 1}]} {$j <= [$box yMax] / $step + 1} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  return [list $step $bins]
}

proc hold_routed_nets {} {
  set block [ord::get_db_block]
  lassign [guide_bins] step bins
  set held {}
  set near 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set shapes {}
    set is_near 0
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
          lappend shapes [list via $via $x $y]
          if {[dict exists $bins [expr {$x / $step}],[expr {$y / $step}]]} {
            set is_near 1
          }
        } else {
          set box [$shape getBox]
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set y1 [$box yMax]
          lappend shapes [list box [$shape getTechLayer] $x0 $y0 $x1 $y1]
          if {!$is_near} {
            for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step && !$is_near} {incr i} {
              for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
                if {[dict exists $bins $i,$j]} {
                  set is_near 1
                  break
                }
              }
            }
          }
        }
      }
    }
    if {$is_near} {
      incr near
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $wire detach
    # The global route's guides of a held net would point the router at it.
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] $wire
  }
  puts "ECO nets left as routed nets near the changed ones: $near"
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
# at pass 9 in about 35 minutes, and to 9 at pass 16 in 15 more. r19's took 5,479
# to 20 in its ten passes and 53 minutes.
set eco_route_passes 10
proc eco_detailed_route {} {
  set held [hold_routed_nets]
  puts "ECO nets held: [dict size $held]"
  set failed [catch {detailed_route -output_drc $::build_dir/reports/${::eco_stage}_drc_$::pass.rpt \
    -droute_end_iter $::eco_route_passes -verbose 1} message]
  set markers [detailed_route_num_drvs]
  release_routed_nets $held
  if {$failed} {
    error $message
  }
  return $markers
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
