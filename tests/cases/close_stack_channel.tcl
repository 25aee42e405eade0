set source_dir $::env(FLOW_BUILD)
set bad_dir $::env(BAD_BUILD)
file mkdir $bad_dir/reports
file copy -force $source_dir/2_floorplan.odb $bad_dir/2_floorplan.odb
file copy -force $source_dir/reports/scan_chains.txt $bad_dir/reports/scan_chains.txt

# CLOSED CHANNEL
# The posted queue's odd regfile is moved up against its even one, and a cell is
# moved into the completion queue's channel. scripts/check_floorplan.tcl must
# fail on both columns.
set stage 3_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
read_db $source_dir/$stage.odb
set block [ord::get_db_block]
set even [[$block findInst {u_checker.g_queue\[0\].u_queue.u_even.u_macro}] getBBox]
set odd [$block findInst {u_checker.g_queue\[0\].u_queue.u_odd.u_macro}]
$odd setPlacementStatus PLACED
$odd setLocation [[$odd getBBox] xMin] [expr {[$even yMin] - [[$odd getBBox] getDY]}]
$odd setPlacementStatus FIRM

set channel_even [[$block findInst {u_checker.g_queue\[2\].u_queue.u_even.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    $inst setLocation [$channel_even xMin] [expr {[$channel_even yMin] - 2 * [[$inst getMaster] getHeight]}]
    break
  }
}
write_db $bad_dir/$stage.odb
