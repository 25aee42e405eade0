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

# SETUP
# Sizing and threshold swaps only. A new buffer is planned on the net's global
# route, and the routes made again above miss some pins of the routed nets, so
# buffering stopped setup repair with RSZ-0074 on r11's database.
repair_timing -setup -repair_tns $eco_setup_share -max_iterations $eco_setup_moves \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal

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

# HOLD
repair_timing -hold -hold_margin $::hold_margin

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
