source flow/lib/openroad.tcl
# The placed database by default; IR_STAGE names a later one (the routed design's).
set ir_stage 3_place
if {[info exists ::env(IR_STAGE)] && $::env(IR_STAGE) ne ""} {
  set ir_stage $::env(IR_STAGE)
}
load_stage $ir_stage tt

# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the analysis, so the
# extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# HEAVIEST CASE
# Standard cells take their Liberty power at 0.2 transitions a cycle on every
# net and 0.5 on the tap inputs, with every clock running and the test and
# reset inputs held. Each regfile does one write and one read a cycle and each
# SRAM one access, at 3 mW an access.
set supply 0.70
set activity 0.2
set input_activity 0.5
set macro_power [dict create fakeregfile_128x64 0.006 fakeram_256x64 0.003]
set drop_limit_pct 2.4

set power_scale 1.0

# SIMULATED HEAVIEST CASE
# With IR_LOAD_SAIF set, the cells take the workload's load interval from the
# netlist simulation instead, and each macro its simulated accesses per cycle
# at 3 mW an access, but never less than one access a cycle. A global activity
# would override every annotated pin, so none is set then. Every instance's
# power is then taken at 1.25 times, against a 3% limit.
set ir_report early_ir
if {[info exists ::env(IR_LOAD_SAIF)] && $::env(IR_LOAD_SAIF) ne ""} {
  source scripts/read_activity.tcl
  set ir_report functional_ir
  set ir_coverage [read_activity $::env(IR_LOAD_SAIF) $::env(IR_SCOPE)]
  set ir_rates [macro_accesses]
  set macro_power [dict create]
  dict for {name row} $ir_rates {
    dict set macro_power $name [expr {1e-3 * [macro_heaviest_mw $row]}]
  }
  set power_scale 1.25
  set drop_limit_pct 3.0
} else {
  set_power_activity -global -activity $activity -duty 0.5
  set_power_activity -input_ports [get_ports {ingress_* egress_*}] -activity $input_activity -duty 0.5
  set_power_activity -input_ports [get_ports {test_mode scan_en scan_in*}] -activity 0.0 -duty 0.0
  set_power_activity -input_ports [get_ports {rst_n ring_rst_n}] -activity 0.0 -duty 1.0
}

# POWER BY REGION
# The analysis takes each cell's Liberty power at the activity above, and the
# power set here comes on top of it. So each macro gets the difference to its
# planned power. Before the tree is built a clock gate drives all its sinks
# itself, and its power at that load stands for the whole tree, so it is taken
# off the gate and shared out over the sinks, where the tree's buffers will be.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [$core dx]
set regions [list west $west_band queue $queue_band window $window_band east $east_band]
foreach {region band} $regions {
  set region_power($region,cells) 0.0
  set region_power($region,macros) 0.0
  set region_area($region) [expr {([lindex $band 1] - [lindex $band 0]) * $core_width * [$core dy] / double($dbu) / $dbu}]
}

set scene [sta::cmd_scene]
set liberty_power [dict create]
set added_power [dict create]
proc add_power {inst power} {
  global added_power
  if {[dict exists $added_power $inst]} {
    set power [expr {$power + [dict get $added_power $inst]}]
  }
  dict set added_power $inst $power
}

foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  dict set liberty_power $inst $total
  if {[$master isBlock] && [info exists ir_rates]} {
    add_power $inst [expr {[dict get $macro_power [get_full_name $cell]] - $total}]
  } elseif {[$master isBlock]} {
    add_power $inst [expr {[dict get $macro_power [$master getName]] - $total}]
  } elseif {[string match ICG* [$master getName]]} {
    add_power $inst [expr {-($internal + $switching)}]
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    foreach sink $sinks {
      add_power $sink [expr {($internal + $switching) / [llength $sinks]}]
    }
  }
}

dict for {inst power} $liberty_power {
  if {[dict exists $added_power $inst]} {
    # set_pdnsim_inst_power replaces the instance's Liberty power, so it is given
    # the sum (an earlier version gave the difference alone, and r03 solved about 14 mW).
    set power [expr {$power + [dict get $added_power $inst]}]
  }
  if {[dict exists $added_power $inst] || $power_scale != 1.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_scale * $power}]
  }
  set box [$inst getBBox]
  set fraction [expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_x0) / $core_width}]
  foreach {region band} $regions {
    if {$fraction >= [lindex $band 0] && $fraction <= [lindex $band 1]} {
      break
    }
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
  set region_power($region,$kind) [expr {$region_power($region,$kind) + $power}]
}

set total_cells 0.0
set total_macros 0.0
foreach {region band} $regions {
  set total_cells [expr {$total_cells + $region_power($region,cells)}]
  set total_macros [expr {$total_macros + $region_power($region,macros)}]
}
set total [expr {$total_cells + $total_macros}]

# BUMP FEED POINTS
# Each bump feeds every node of its own rail's M9 straps under its land.
set land_x0 [expr {$core_x0 / double($dbu) + $bump_offset}]
set land_y0 [expr {$core_y0 / double($dbu) + $bump_offset}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set bumps {}
for {set column 0} {$land_x0 + $column * $bump_pitch <= $core_x1} {incr column} {
  for {set row 0} {$land_y0 + $row * $bump_pitch <= $core_y1} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$land_x0 + $column * $bump_pitch}] [expr {$land_y0 + $row * $bump_pitch}]]
  }
}

set voltage(VDD) $supply
set voltage(VSS) 0.0
foreach net {VDD VSS} {
  set handle [open $build_dir/reports/early_ir_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $bump_land $voltage($net)]
    }
  }
  close $handle
}

# STATIC DROP
# Each rail is solved fed from its bumps, then fed along every M9 strap. The
# second figure is the drop below M9, and the difference is the spreading from
# the bumps through M9 and M8.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
proc worst_drop_mv {log net} {
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*([mu]?V)} $log match value unit]} {
    error "No worst-case drop in the analysis of $net."
  }
  return [expr {$value * [dict get {V 1000.0 mV 1.0 uV 0.001} $unit]}]
}

foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $build_dir/reports/early_ir_$net.voltage.csv \
    -vsrc $build_dir/reports/early_ir_$net.vsrc
  set drop_mv($net) [worst_drop_mv [utl::teeStringEnd] $net]

  utl::teeStringBegin
  analyze_power_grid -net $net
  set below_m9_mv($net) [worst_drop_mv [utl::teeStringEnd] $net]

  set worst -1.0
  set handle [open $build_dir/reports/early_ir_$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y node_voltage
    set drop [expr {abs($voltage($net) - $node_voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place($net) [format "%s (%.1f, %.1f)" [string map {\\ ""} $instance] $x $y]
    }
  }
  close $handle
}

# REPORT
set report $build_dir/reports/$ir_report.rpt
set handle [open $report w]
if {[info exists ir_rates]} {
  puts $handle [format "stage %s, activity of %s (%.1f%% of pins), typical corner" $ir_stage \
    [file tail $::env(IR_LOAD_SAIF)] $ir_coverage]
  puts $handle "macro accesses per cycle under load, $macro_access_mw mW an access (estimate)"
  write_macro_table $handle $ir_rates
  puts $handle ""
}
puts $handle [format "%-8s %10s %10s %10s %12s" region cells_mw macros_mw area_um2 mw_per_mm2]
foreach {region band} $regions {
  set power [expr {$region_power($region,cells) + $region_power($region,macros)}]
  puts $handle [format "%-8s %10.2f %10.2f %10.0f %12.0f" $region [expr {1e3 * $region_power($region,cells)}] \
    [expr {1e3 * $region_power($region,macros)}] $region_area($region) [expr {1e9 * $power / $region_area($region)}]]
}
puts $handle [format "%-8s %10.2f %10.2f" total [expr {1e3 * $total_cells}] [expr {1e3 * $total_macros}]]
puts $handle [format "power_mw %.2f at %.2f V, %d bumps, land %.1f um" [expr {1e3 * $total}] $supply [llength $bumps] $bump_land]
puts $handle [format "analysis_power_mw %.2f, %.2f times the power above" [expr {1e3 * $power_scale * $total}] $power_scale]
set passed 1
foreach net {VDD VSS} {
  set percent [expr {100.0 * $drop_mv($net) / (1000.0 * $supply)}]
  if {$percent > $drop_limit_pct} {
    set passed 0
  }
  puts $handle [format "%s drop %.2f mV %.2f%%, below M9 %.2f mV, limit %.1f%%, worst at %s" \
    $net $drop_mv($net) $percent $below_m9_mv($net) $drop_limit_pct $worst_place($net)]
}
puts $handle "result [expr {$passed ? {within} : {over}}] the limit"
close $handle
puts [exec cat $report]
