source flow/lib/openroad.tcl
source flow/lib/backend.tcl

# THE SWAPS ON THE ECO'S DATABASE
# The swaps that flow/stages/eco_swap.tcl chose are made here with the database
# alone: no global router is set up, so no callback touches a wire. Every net keeps
# the wire that it had, and a net that loses one stops the stage.
set source_stage 5_eco
set swap_stage 5_eco_swap
read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc wire_lengths {block} {
  set lengths {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [$wire length]
    }
  }
  return $lengths
}
set lengths_before [wire_lengths $block]

set handle [open $build_dir/objects/${swap_stage}_list.txt]
set lines [split [string trim [read $handle]] \n]
close $handle
set swaps 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Swap list: $name is not in the ECO's database."
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "Swap list: $name is [[$inst getMaster] getName], not $master."
  }
  set target [$db findMaster $new_master]
  if {$target eq "NULL"} {
    error "Swap list: no master $new_master."
  }
  $inst swapMaster $target
  if {[[$inst getMaster] getName] ne $new_master} {
    error "Swap list: $name could not take $new_master."
  }
  incr swaps
}
if {[wire_lengths $block] ne $lengths_before} {
  error "A net's wire changed with the swaps."
}
puts "Threshold swaps made: $swaps, every wire kept"
save_stage $swap_stage
