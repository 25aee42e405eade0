# SLEW AND CAPACITANCE
# Against the routed wires, without the margins of placement and global route.
# The tree cells are released for it, as at global route.
set kept_cells [lmap inst [$block getInsts] {
  expr {[$inst isDoNotTouch] ? $inst : [continue]}
}]
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
repair_design
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

# EARLY LAUNCH
# A register that starts many failing paths takes its clock from a net nearer the
# root: its clock pin moves from its leaf buffer's output to that buffer's input,
# or further up through plain buffers, as far as its own data input has setup room
# for the earlier capture and its outputs have hold room for the earlier launch.
# r19's routed database had 591 of its 2,000 worst setup paths starting at one
# register, append_record[82] on group 1's tree, clocked at 387 ps against 309 ps
# at the queue heads of group 0 that it feeds; one level is worth about 30 ps
# there, and its data input has 38 ps. The clock nets that change are routed
# again, and the extraction is read again for the timing that follows.
set hub_paths 2000
set hub_count 10
set early_margin 5
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set starts {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $hub_paths -endpoint_path_count 1 -scenes slow] {
  dict incr starts [get_full_name [get_property $path_end startpoint]]
}
set early_moves {}
dict for {start count} $starts {
  if {$count < $hub_count || [llength [get_ports -quiet $start]] > 0} {
    continue
  }
  set register [get_full_name [get_cells -of_objects [get_pins $start]]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  set setup_room [tcl::mathfunc::min {*}[lmap pin [get_pins $register/D] {get_property $pin slack_max}]]
  set hold_room [tcl::mathfunc::min {*}[lmap pin [get_pins $register/Q*] {get_property $pin slack_min}]]
  set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
  set net [$clock_iterm getNet]
  set target NULL
  set target_gain 0
  for {set level 1} {$level <= 3} {incr level} {
    set buffer [net_driver $net]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    set gain [expr {$arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$setup_room < $gain + $early_margin || $hold_room < $gain + $early_margin} {
      break
    }
    set target $net
    set target_gain $gain
  }
  puts [format "Early launch %s: %d failing paths start here, %.1f ps setup room, %.1f ps hold room, %s" \
    $register $count $setup_room $hold_room [expr {$target eq "NULL" ? "left" : "moved [format %.1f $target_gain] ps"}]]
  if {$target ne "NULL"} {
    lappend early_moves $clock_iterm $target
  }
}
# The pins move after all are chosen, since a change makes the found paths invalid.
foreach {clock_iterm net} $early_moves {
  $clock_iterm disconnect
  $clock_iterm connect $net
}
puts "Early launch registers: [expr {[llength $early_moves] / 2}]"
read_route_parasitics
report_corner_slack ${eco_stage}_early

# SETUP
# Threshold swaps only. A swap keeps the cell's footprint, pins and wires, so the
# route's extraction stays true for every net and the cell stays where it is. The
# resizer times a net that it changed as if it had no wire (EST-0027: read_spef
# gives the resizer no parasitics of its own), so a pass can end optimistic.
# After each pass the extraction is read again and the next pass starts from the
# extraction's timing.
# r19's ECO sized cells up as well and routed their nets again: its first round
# read -9.3 ps in its own timing and -48.4 ps in the extraction after routing.
# No buffer is inserted for setup: a new buffer is planned on the net's global
# route, which the routed nets no longer have (RSZ-0074 on r11's database).
# The last pass may also size cells up and swap pins, and those cells' nets are
# routed again. The earlier passes skip the repair's last phase, which sizes up and
# swaps pins whatever the sequence (7 size-ups and 38 pin swaps in r22's first three).
for {set pass 1} {$pass <= $eco_setup_passes} {incr pass} {
  if {$pass < $eco_setup_passes} {
    set moves [list -sequence vt_swap -skip_last_gasp]
  } else {
    set moves [list -sequence vt_swap,sizeup,swap]
  }
  repair_timing -setup {*}$moves -repair_tns $eco_setup_share -max_iterations $eco_setup_moves
  read_route_parasitics
  report_corner_slack ${eco_stage}_setup_$pass
  if {[sta::worst_slack_scene slow max] >= 0} {
    break
  }
}

# USEFUL SKEW
# A register that sizing leaves short of setup takes its clock through one more
# buffer, where its own paths out have room for the buffer's delay and its data
# input has room at hold. r19's last short endpoints were queue heads on group 0's
# register tree, clocked about 77 ps before the appended record on group 1's, which
# sizing could not make up. Hold repair below covers the later edge at the scan
# inputs.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_room 40
set skew_buffers 0
set short_registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -scenes slow] {
  set data_pin [[$path_end vertex] pin]
  if {![get_property $data_pin is_port] && [get_property $data_pin lib_pin_name] eq "D"} {
    lappend short_registers [get_full_name [get_cells -of_objects $data_pin]]
  }
}

# The paths are found first, since a new buffer makes the found paths invalid.
foreach register $short_registers {
  set out_slack [tcl::mathfunc::min {*}[lmap pin [get_pins $register/Q*] {get_property $pin slack_max}]]
  set hold_slack [get_property [get_pins $register/D] slack_min]
  if {$out_slack < $skew_room || $hold_slack < $skew_room} {
    puts "No skew buffer for $register: $out_slack ps out, $hold_slack ps hold at D."
    continue
  }
  insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $register/CLK] \
    -buffer_name eco_skew_buffer_$skew_buffers -net_name eco_skew_net_$skew_buffers
  incr skew_buffers
}
puts "Skew buffers: $skew_buffers"
report_corner_slack ${eco_stage}_skew

# RING INPUTS IN SCAN TEST
# In scan test the ring flops take group 3's clock through the ring mux, and sign-off's
# shift and capture modes time the ring inputs' hold against that clock's mean
# arrival. The flow's constraints leave the ring inputs false to core_clk (section
# RING CLOCK MUX), so no stage before this one repairs that hold: r24's sign-off found
# ring_in_frame[11] at u_ring_node.forward_frame 2.4 ps short at FF in both modes.
# Here their hold is timed against core_clk's mean arrival with no delay, as the
# test modes do against group 3's; on r24's route that read -9.5 ps for the same
# path, since core_clk's mean lay about 7 ps before group 3's. Setup against
# core_clk stays false, and hold from ring_clk stays false by the crossing's rule.
set ring_inputs [get_ports {ring_in_valid ring_in_frame*}]
unset_path_exceptions -from $ring_inputs -to [get_clocks core_clk]
set_false_path -setup -from $ring_inputs -to [get_clocks core_clk]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $ring_inputs
report_corner_slack ${eco_stage}_ring

# HOLD
# Against the route's extraction a smaller margin serves than at placement: r22's
# ECO added 440 hold buffers at 15 ps where the route had two endpoints below 0, and
# each is a net to route. 6 ps covers the 4 to 6 ps by which a block's hold reads
# worse in the chip's flat timing.
set eco_hold_margin 6
repair_timing -hold -hold_margin $eco_hold_margin

# LEFT-OVER HOLD ENDPOINTS
# Hold repair can leave a few endpoints in each round (RSZ-0064; r11's ECO left
# -8.0 ps at SS). Each register input that is still short at either corner gets
# one RVT buffer right at its pin.
set hold_buffer BUFx2_ASAP7_75t_R
set short_pins {}
foreach scene {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1 -scenes $scene] {
    set pin [[$path_end vertex] pin]
    if {![get_property $pin is_port] && [lsearch -exact $short_pins $pin] < 0} {
      lappend short_pins $pin
    }
  }
}
set hold_buffers 0
foreach pin $short_pins {
  insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
    -buffer_name eco_hold_buffer_$hold_buffers -net_name eco_hold_net_$hold_buffers
  incr hold_buffers
}
puts "Hold buffers at left-over endpoints: $hold_buffers"
