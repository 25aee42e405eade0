source flow/lib/openroad.tcl

# NETLIST
read_platform ss
read_verilog $build_dir/1_synth.v
link_design $block_name
read_constraints

# CORE SIZE
# The outline comes from the block's setup. The utilization that it gives this
# netlist is printed for the record and checked by the floorplan check.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $tap_cell] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
lassign $core_size core_width core_height

set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "Core %.3f x %.3f um, %.1f um2 of cells and macros, %.2f%% utilization" $core_width $core_height \
  $netlist_area [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $make_tracks_file
set_layers

# MACROS, PINS AND KEEP-OUTS
source blocks/$block_name/floorplan.tcl

# TAPS
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# A full placement blockage holds no cells, so its taps go. The detailed placer's
# check counts a tap inside one as an overlap.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

# ROOT CLOCK GATES
# The root gates sit side by side in the row at the centre of the core, so that
# their subtrees start from one point and balance to one insertion delay. The
# run of sites is the free one nearest the centre, clear of taps, with the
# placement padding between the gates.
set gate_names [dict values $root_gates]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set gate_gap [expr {2 * $place_padding * $site_step}]
set gates_width [expr {-$gate_gap}]
foreach name $gate_names {
  incr gates_width [expr {[[[$block findInst $name] getMaster] getWidth] + $gate_gap}]
}
set gate_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row_step) * $row_step}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] < $gate_y + $row_step && [$box yMax] > $gate_y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set centre [expr {[$core xMin] + (([$core dx] - $gates_width) / 2 / $site_step) * $site_step}]
for {set step 0} {$step < 1000} {incr step} {
  set gate_x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_step}]
  set clear 1
  foreach span $taken {
    if {[lindex $span 0] < $gate_x + $gates_width + $gate_gap && [lindex $span 1] > $gate_x - $gate_gap} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $gate_y && [[$row getBBox] xMin] <= $gate_x && [[$row getBBox] xMax] >= $gate_x + $gates_width} {
    set gate_orient [$row getOrient]
  }
}
foreach name $gate_names {
  set inst [$block findInst $name]
  $inst setOrient $gate_orient
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus FIRM
  incr gate_x [expr {[[$inst getMaster] getWidth] + $gate_gap}]
}

# LEAF CLOCK GATE TEST ENABLE
# A leaf gate whose test enable is tied takes scan_en, so that shift clocks every
# flop behind it. Root gates keep theirs, because the phase generator drives them.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set root_gate_names [dict values $root_gates]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $root_gate_names} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable_net getName]} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable_net
  incr moved
}
puts "Leaf clock gates moved to scan_en: $moved"

# POWER GRID
# M1 and M2 rails, M5 to M7 straps, and M8 and M9 as interleaved VDD and VSS
# straps over the whole core. The queue regfiles get their own denser M5 and M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set grid_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# ROW-END STRAPS
# Rows that end at a queue column's pin edge are fed from the east only. Where the
# first core M5 pair lies more than half a pitch from the row ends, one more pair
# is laid at them, so that no rail end is farther from a strap than a rail in the
# grid's interior. r16r's macro clock buffer at the row ends beside the middle
# column, 4.6 um from the first pair, saw 24.7 mV against 12 mV on the rails
# above and below.
set m5_pitch [dict get $grid_m5 pitch]
set m5_first [expr {$core_x0 + [dict get $grid_m5 offset]}]
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_macro} {
    lappend row_ends [expr {[[$inst getBBox] xMax] / double($dbu) + [lindex $macro_halo 0]}]
  }
}
foreach row_end [lsort -unique -real $row_ends] {
  set gap [expr {fmod($m5_pitch - fmod($row_end - $m5_first, $m5_pitch), $m5_pitch)}]
  if {$gap > $m5_pitch / 2.0} {
    puts [format "Row-end M5 pair at %.3f um, %.2f um from the first core pair" $row_end $gap]
    add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] -spacing [dict get $grid_m5 spacing] \
      -pitch $m5_pitch -number_of_straps 1 \
      -offset [expr {$row_end + [dict get $grid_m5 width] - $core_x0}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name queue_macros -macro -cells $queue_macro -grid_over_boundary -voltage_domains CORE
foreach layer {M5 M7} {
  set strap [set queue_grid_[string tolower $layer]]
  add_pdn_stripe -grid queue_macros -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}
add_pdn_connect -grid queue_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid queue_macros -layers {M7 M8}

# The log pair at the east edge is the farthest macro from a bump, so it gets
# its own M5 like the regfiles (r16r: 22.7 mV there with the row-end straps).
set log_instances {}
set trace_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $record_macro} {
    if {[regexp $log_macros [$inst getName]]} {
      lappend log_instances [$inst getName]
    } else {
      lappend trace_instances [$inst getName]
    }
  }
}
define_pdn_grid -name trace_macros -macro -instances $trace_instances -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid trace_macros -layers {M4 M5}

define_pdn_grid -name log_macros -macro -instances $log_instances -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid log_macros -layer M5 -width [dict get $log_grid_m5 width] -spacing [dict get $log_grid_m5 spacing] \
  -pitch [dict get $log_grid_m5 pitch] -offset [dict get $log_grid_m5 offset]
add_pdn_connect -grid log_macros -layers {M4 M5}
add_pdn_connect -grid log_macros -layers {M5 M6}

pdngen

save_stage 2_floorplan
write_reports 2_floorplan
