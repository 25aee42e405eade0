source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_stage_corners 4_cts

# GLOBAL ROUTE
# Signals and clocks stop at M7, so M8 and M9 carry the power grid alone. The
# router stops with an error on overflow, and detailed routing is not started.
# The nets with the least slack are routed first and kept to layers by their
# resistance, which took r13's tree database from -213.7 to -109.4 ps at SS.
# M5 to M7 keep 90% of their tracks where M2 to M4 keep 75%: those layers carry
# the least-slack nets and had most room left (r15, with 25% on every layer: M5
# 22%, M6 38% and M7 13% of their capacity used). On r15's tree database this
# took the repaired global route from -84.4 to -56.4 ps at SS, TNS from -11.8 to
# -6.1 ns, with no overflow in either.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set critical_nets 10
set timing_driven [list -critical_nets_percentage $critical_nets -resistance_aware]
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 {*}$timing_driven -congestion_report_file $build_dir/reports/5_route_congestion.rpt \
  -verbose
set route_log [utl::teeStringEnd]

set overflow ""
set handle [open $build_dir/reports/5_route_overflow.rpt w]
foreach line [split $route_log "\n"] {
  set line [string trim $line]
  if {[regexp {^(M[0-9]|Total)\s+[0-9]} $line]} {
    puts $handle $line
  }
  regexp {^Total\s.*\s([0-9]+)$} $line match overflow
}
puts $handle "overflow $overflow"
close $handle
if {$overflow eq ""} {
  error "The global router printed no congestion table."
}
puts "Global route overflow: $overflow"

# INCREMENTAL REPAIR
# Global-route parasitics replace the placement estimate. Repair runs only when
# they show a miss, and the nets that it changes are routed again.
estimate_parasitics -global_routing
report_corner_slack 5_route_global
set misses [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {$misses} {
  global_route -start_incremental

  # The tree cells are kept from repair so that the balance holds, but repair_design
  # stops on a kept load of a signal net (the clock gates' scan enables, r08). They
  # are released for it and kept again before timing repair.
  set kept_cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[$inst isDoNotTouch] ? $inst : [continue]}
  }]
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  repair_corners $route_setup_share $route_setup_moves
  detailed_placement
  global_route -end_incremental {*}$timing_driven -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corner_slack 5_route_repaired
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so repair runs only if rules are
# ever added to it.
if {[check_antennas -report_file $build_dir/reports/5_route_global_antennas.rpt] > 0} {
  repair_antennas -iterations 5
}

save_stage 5_1_global
