source flow/lib/openroad.tcl
load_stage 3_1_global_place ss

# CHANNEL KEEP-OUTS
# The partial blockages have held global placement to half density in the pin
# channels. The detailed placer takes every blockage as hard, so they go now.
# The stack channels' full blockages stay: global placement leaves some cells
# overlapping them, which the detailed placer must move out.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# TIE CELLS
repair_tie_fanout -separation 0.5 $tie_low_cell/$tie_low_port
repair_tie_fanout -separation 0.5 $tie_high_cell/$tie_high_port

# PORT BUFFERS
# Sign-off wants a buffer at every switching port, and the scan inputs reach
# their chains' first flops only now.
buffer_ports -inputs

# TIMING REPAIR
# Placement times the clocks as ideal and the wires as Steiner trees, so setup is
# repaired here with the block's margin for the tree's skew and the routes' detours.
# Clock gates are kept from setup repair, which cloned a leaf gate in r15 (the
# clone's enable had a 457 ps slew after the tree). repair_design stops on a kept
# load, so they are kept only around repair_timing.
source blocks/$block_name/repair.tcl
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set clock_gates [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $clock_gates {
  $inst setDoNotTouch 1
}
repair_timing -setup -repair_tns 100 -setup_margin $place_setup_margin
foreach inst $clock_gates {
  $inst setDoNotTouch 0
}

# DETAILED PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF NEW CELLS
# Ties and repair buffers come in without supply connections.
global_connect

save_stage 3_place
write_def $build_dir/3_place.def
estimate_parasitics -placement
write_reports 3_place
