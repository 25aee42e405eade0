# SETUP MARGIN AT PLACEMENT
# In ps. r13 lost 268 ps from placement (-9.1) to the repaired global route
# (-276.8): about 140 ps of clock skew between the queue heads and the append
# records, and select nets routed some 40% longer than their Steiner estimates.
set place_setup_margin 100

# SLEW AND CAPACITANCE MARGINS
# In percent of the Liberty limits, at placement and global route. r11's routed
# wires took 139 pins past the 320 ps slew limit at SS (worst 381 ps, 19% over)
# where the repaired global route had left none.
set repair_slew_margin 20
set repair_cap_margin 10

# TIMING REPAIR AFTER PLACEMENT
# Setup repair works on a share of the failing endpoints (percent) and stops after
# a number of moves, for each stage that repairs. A number of 0 skips setup repair;
# hold is always repaired.
#
# After the tree, r07's unbounded repair made about 1,400 moves in three hours, and
# r08's first try, bounded to 200 iterations, had not ended after 70 minutes. Both
# ran with a scan exception that listed every scan input (see the flow constraints).
# With the exception narrowed, 297 iterations still took about 45 minutes (r09), so
# setup is repaired at placement only for now, and the miss after the tree is recorded.
set cts_setup_share 10
set cts_setup_moves 0
set route_setup_share 5
set route_setup_moves 0
set eco_setup_share 100
set eco_setup_moves 400
set eco_setup_passes 4
