source flow/lib/openroad.tcl

set failures 0
proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# The net that drives a net through repair buffers, if any.
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database $::env(CHECK_DATABASE)
}
foreach input [list $build_dir/2_floorplan.odb $database] {
  if {![file exists $input]} {
    puts "FAIL inputs: $input is missing"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AT THE FLOORPLAN
# Standard cells and macros over the core, taps aside, read from the floorplan
# database in a second database of its own.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
result [expr {abs($utilization - 100.0 * $core_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at the floorplan, target %.0f%% within %.1f points" $utilization [expr {100.0 * $core_utilization}] \
  $utilization_tolerance]

# OUTLINE
lassign $core_size core_width core_height
result [expr {[$core dx] == round($core_width * $dbu) && [$core dy] == round($core_height * $dbu)}] outline \
  [format "core %.3f x %.3f um, fixed at %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] $core_width $core_height]

# ASPECT
set aspect [expr {[$core dx] / double([$core dy])}]
result [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] aspect \
  [format "core %.3f x %.3f um, %.3f to 1, target %.2f" [microns [$core dx]] [microns [$core dy]] $aspect $core_aspect]

# MACROS
# A macro's signal pins sit on one vertical edge. R0 and MY are allowed, and the
# rows at the pin edge must run at least the channel width across the whole
# height of the macro.
lassign $macro_halo halo_x halo_y
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set channel_dbu [expr {round($pin_channel * $dbu)}]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}

set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]

  set signal_pins 0
  set west_half 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set pin_box [$iterm getBBox]
    if {([$pin_box xMin] + [$pin_box xMax]) / 2 < [$box xMin] + [$box getDX] / 2} {
      incr west_half
    }
  }
  set side [expr {$west_half == $signal_pins ? "west" : ($west_half == 0 ? "east" : "both")}]
  result [expr {$orient in {R0 MY} && $side ne "both"}] "orientation $name" "$orient, pins on the $side edge"

  set on_grid [expr {[$box xMin] % round([$tech getManufacturingGrid]) == 0 && [$box yMin] % round([$tech getManufacturingGrid]) == 0}]
  result [expr {$on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "placement $name" \
    [format "(%.3f, %.3f) %s" [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus]]

  if {$side eq "west"} {
    set edge [expr {[$box xMin] - $halo_x_dbu}]
  } else {
    set edge [expr {[$box xMax] + $halo_x_dbu}]
  }
  set narrowest ""
  set missing 0
  set first_row [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first_row} {$y + $row_height <= [$box yMax]} {incr y $row_height} {
    if {$y < [$box yMin]} {
      continue
    }
    set width 0
    if {[dict exists $rows_by_y $y]} {
      foreach segment [dict get $rows_by_y $y] {
        lassign $segment x0 x1
        if {$side eq "west" && $x1 >= $edge - $site_dbu && $x1 <= $edge} {
          set width [expr {max($width, $x1 - $x0)}]
        }
        if {$side eq "east" && $x0 <= $edge + $site_dbu && $x0 >= $edge} {
          set width [expr {max($width, $x1 - $x0)}]
        }
      }
    }
    if {$width == 0} {
      incr missing
    }
    if {$narrowest eq "" || $width < $narrowest} {
      set narrowest $width
    }
  }
  if {$narrowest eq ""} {
    set narrowest 0
  }
  result [expr {$side ne "both" && $missing == 0 && $narrowest >= $channel_dbu}] "keep-out $name" \
    [format "narrowest row at the %s pin edge %.3f um, %d rows without one, need %.1f um" $side [microns $narrowest] $missing $pin_channel]
}
result [expr {$macro_count == 10}] macros "$macro_count placed, 10 expected"

# STACK CHANNELS
# Each queue column keeps a gap of at least the channel between its two regfiles,
# with no cell in it other than taps and fillers.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_macro} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set stack_channel_dbu [expr {round($stack_channel * $dbu)}]
dict for {x insts} $columns {
  if {[llength $insts] != 2} {
    result 0 "stack channel x [format %.3f [microns $x]]" "[llength $insts] regfiles in the column, 2 expected"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] lower upper
  set gap_x0 [[$upper getBBox] xMin]
  set gap_x1 [[$upper getBBox] xMax]
  set gap_y0 [[$lower getBBox] yMax]
  set gap_y1 [[$upper getBBox] yMin]
  set occupants {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ni {BLOCK CORE_WELLTAP CORE_SPACER} && [$inst isPlaced]
        && [$box xMax] > $gap_x0 && [$box xMin] < $gap_x1 && [$box yMax] > $gap_y0 && [$box yMin] < $gap_y1} {
      lappend occupants [$inst getName]
    }
  }
  result [expr {$gap_y1 - $gap_y0 >= $stack_channel_dbu && [llength $occupants] == 0}] "stack channel x [format %.3f [microns $x]]" \
    [format "%.3f um between the regfiles at y %.3f, need %.1f um, %d cells in it %s" [microns [expr {$gap_y1 - $gap_y0}]] \
    [microns $gap_y0] $stack_channel [llength $occupants] [lrange $occupants 0 2]]
}

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set wrong {}
set unplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {edge patterns} [list west $west_pins east $east_pins south $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  incr checked
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set edge [pin_edge $bterm]
  if {$edge ne $expected} {
    lappend wrong "$name on $edge, expected [expr {$expected eq {} ? {none} : $expected}]"
  }
}
result [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] "pin sides" \
  "$checked ports, [llength $wrong] on a wrong edge [lrange $wrong 0 4], [llength $unplaced] unplaced [lrange $unplaced 0 4]"

# ROUTING LAYERS
set top_signal [lindex $signal_layers end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
result [expr {$top_signal eq "M7" && $max_signal_layer eq "M7" && [lindex $clock_layers end] eq "M7"}] "layer settings" \
  "signals [join $signal_layers -], clocks [join $clock_layers -], platform top $max_signal_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set special_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    lappend special_signals [$net getName]
  }
}
result [expr {[llength $special_signals] == 0}] "special signal wires" \
  "[llength $special_signals] signal nets with special wiring [lrange $special_signals 0 4]"
result [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above $top_signal [lrange $high_pins 0 4]"
set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set supply_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply layers" \
  "VDD and VSS straps on [lsort [dict keys $supply_layers]]"

# SCAN CHAINS
# Each chain is walked from its scan_in port through SI and QN to its scan_out
# port, and compared with the hand-off file.
set chain_file $build_dir/reports/scan_chains.txt
if {![file exists $chain_file]} {
  result 0 "scan chains" "$chain_file is missing"
} else {
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain ([0-9]+) group ([0-9]+) } $line match chain group]} {
      set chain_group($chain) $group
      set chain_cells($chain) {}
    } elseif {[regexp {^  [0-9]+ (\S+)$} $line match cell]} {
      lappend chain_cells($chain) $cell
    }
  }
  close $handle

  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set expected_chains [expr {$chains_per_group * [llength [lsort -unique [dict values $scan_groups]]]}]
  set chain_count [llength [array names chain_cells]]
  result [expr {$chain_count == $expected_chains}] "scan chain count" "$chain_count in the file, $expected_chains expected"

  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ ""} [$inst getName]] $inst
  }
  set on_chains 0
  foreach chain [lsort -integer [array names chain_cells]] {
    set problems {}
    if {$chain_group($chain) != $chain / $chains_per_group} {
      lappend problems "group $chain_group($chain)"
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach cell $chain_cells($chain) {
      if {![dict exists $names $cell]} {
        lappend problems "$cell not in the design"
        break
      }
      set inst [dict get $names $cell]
      set scan_input [$inst findITerm SI]
      if {$scan_input eq "NULL" || [buffered_source [$scan_input getNet]] ne $net} {
        lappend problems "$cell not fed from the previous cell"
        break
      }
      if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_enable_net} {
        lappend problems "$cell SE not on scan_en"
      }
      set net [[$inst findITerm QN] getNet]
      incr on_chains
    }
    if {[buffered_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $net} {
      lappend problems "last cell does not reach scan_out\[$chain\]"
    }
    if {[string match *first_stage* [lindex $chain_cells($chain) end]]} {
      lappend problems "ends on a synchronizer first stage"
    }
    result [expr {[llength $problems] == 0}] "scan chain $chain" \
      "[llength $chain_cells($chain)] cells, group $chain_group($chain)[expr {[llength $problems] ? ", [join $problems {, }]" : {}}]"
  }

  set scan_cells 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_cells
    }
  }
  result [expr {$scan_cells == $on_chains}] "scan cells on chains" "$on_chains of $scan_cells scan cells"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
