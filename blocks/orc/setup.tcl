# CONSTRAINTS
set sdc_file constraints/orc_flow.sdc

# CORE
# The outline is fixed at the RTL freeze, at 52% for the netlist of r15, so that
# later netlists land in the same outline. The floorplan check holds their
# utilization to the target within the tolerance.
set core_size {207.360 129.870}        ;# 3,840 sites by 481 rows
set core_utilization 0.52              ;# standard cells and macros over the core
set utilization_tolerance 3.0          ;# percentage points
set core_aspect 1.6                    ;# width over height
set core_margin 2.16                   ;# die edge to core, 8 rows and 40 sites

# BANDS, FRACTIONS OF THE CORE WIDTH FROM THE WEST EDGE
set west_band {0.0 0.11}
set queue_band {0.11 0.38}
set window_band {0.38 0.76}
set east_band {0.76 1.0}

# MACROS
set queue_macro fakeregfile_128x64
set record_macro fakeram_256x64
set queue_orientation MY               ;# pins east, toward the retire unit
set pin_channel 12.0                   ;# free rows at each macro column's pin edge
set stack_channel 5.4                  ;# cell-free gap between a queue column's regfiles, 20 rows
set macro_halo {0.3 0.54}              ;# x and y, cut from the rows around every macro
set channel_density 0.5                ;# placement limit in the pin channels, kept for hold buffers
set funnel_width 12.0                  ;# half-density strip at the window band's west edge
set west_edge_width 10.0               ;# half-density strip along the tap pins

# PINS
set west_pins {clk rst_n ingress_* egress_*}
set east_pins {violation_* ring_*}
set south_pins {test_mode scan_en scan_in* scan_out* scan_phase}
set pin_corner_keepout 2.0

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25                ;# placement's and the floorplan trial's congestion estimate
# Share of each layer's tracks that global route leaves free for detailed
# routing. M2 takes the cells' pin access, and r15b's detailed route spent about
# three hours on M2 and V2 markers with 25% there.
set route_adjustments {M2 0.55 M3 0.40 M4 0.30 M5 0.10 M6 0.10 M7 0.10}

# CLOCK ROOT GATES AND SCAN GROUPS
# Group N is everything that the root gate of the same name clocks, and aon
# shifts with group 0.
set root_gates {
  aon u_clock_control.u_root_aon.u_cell
  g0  u_clock_control.u_root_g0.u_cell
  g1  u_clock_control.u_root_g1.u_cell
  g2  u_clock_control.u_root_g2.u_cell
  g3  u_clock_control.u_root_g3.u_cell
}
set root_gate_drive 4
set leaf_gate_drive 2
set scan_groups {aon 0 g0 0 g1 1 g2 2 g3 3}
set chains_per_group 4
set scan_exclude {u_clock_control.phase* *scan_phase*}

# PLACEMENT
set place_density 0.65
set place_padding 1                    ;# sites each side of a cell
set place_routability_driven 1         ;# the trial route at the floorplan overflowed without it (r05)

# POWER GRID
# Pitches are between straps of one net, and VDD and VSS alternate at the
# spacing. M6 keeps the wider pitch because it is the only horizontal signal
# layer over the queue stacks. The deck asks for 1 um between M8 or M9 edges
# longer than 1 um, so 1.6 um straps cover 62% of those layers.
set rail_width 0.018
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 0.513}
set grid_m7 {width 0.544 spacing 0.224 pitch 10.8 offset 1.2}
set grid_m8 {width 1.6 spacing 1.0 pitch 5.2 offset 0.6}
set grid_m9 {width 1.6 spacing 1.0 pitch 5.2 offset 0.6}
set queue_grid_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set queue_grid_m7 {width 0.544 spacing 0.224 pitch 2.7 offset 0.5}
set log_grid_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set log_macros {^u_violation_log\.}     ;# the log pair at the east edge, 40 um from the nearest bump
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# BUMPS
# Bump centres lie on a 50 um lattice offset 10 um from the core's south-west
# corner, VDD where the column and row indices add up to an even number.
set bump_pitch 50.0
set bump_offset 10.0
set bump_land 16.0
