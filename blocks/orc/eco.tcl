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
