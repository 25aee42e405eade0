source flow/lib/openroad.tcl
source flow/lib/backend.tcl
set ::clock_tree_built 1
set finish_from 5_eco_swap
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
  set finish_from $::env(FINISH_FROM)
}
load_stage $finish_from ss

# FILL
# Every free site is filled, because the kit's deck needs unbroken rails and wells.
filler_placement [plain_fillers]
check_placement -verbose

# SUPPLY PINS
# global_connect skips cells that are kept from repair, which left the 1,063 tree
# cells without supply (r11). Nothing is repaired after this stage, so they are
# released first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# DATABASE, DEF AND GDS
save_stage 6_final
write_def $build_dir/6_final.def
stream_gds 6_final
