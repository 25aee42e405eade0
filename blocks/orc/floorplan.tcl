set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
lassign $macro_halo halo_x halo_y

# MACRO QUERY
# Class queues are sorted by class, then even over odd. The east band holds the
# egress trace pair and the violation log pair, even and low halves north.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $queue_macro && [regexp {g_queue\\?\[([0-2])\\?\]\.u_queue\.u_(even|odd)\.} $name match class bank]} {
    set macro(queue,$class,$bank) $name
  } elseif {$master eq $record_macro && [regexp {(u_egress_trace|u_violation_log)\.u_(even|odd|low|high)\.} $name match unit bank]} {
    set macro($unit,$bank) $name
  }
}

if {[array size macro] != 10} {
  error "Found [array size macro] of the ten macros by name: [lsort [array names macro]]."
}

set queue_columns {}
foreach class {0 1 2} {
  lappend queue_columns [list $macro(queue,$class,even) $macro(queue,$class,odd)]
}
set east_columns [list \
  [list $macro(u_egress_trace,even) $macro(u_egress_trace,odd)] \
  [list $macro(u_violation_log,low) $macro(u_violation_log,high)]]

set queue_master [[ord::get_db] findMaster $queue_macro]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set record_master [[ord::get_db] findMaster $record_macro]
set record_width [expr {[$record_master getWidth] / double($dbu)}]

proc snap_to_site {x direction} {
  global core_x0 site_width
  set sites [expr {($x - $core_x0) / $site_width}]
  switch $direction {
    ceil { set sites [expr {ceil($sites - 1e-6)}] }
    round { set sites [expr {round($sites)}] }
    default { set sites [expr {floor($sites + 1e-6)}] }
  }
  return [expr {$core_x0 + $sites * $site_width}]
}

# A column is stacked from the north edge down. place_macro moves a macro up by
# part of a track to put its pins on the tracks, so each one is asked for a
# track lower than flush.
set track_pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]

proc place_column {names x orientation {gap 0.0}} {
  global dbu core_y1 track_pitch
  set top [expr {$core_y1 + $gap}]
  foreach name $names {
    set top [expr {$top - $gap}]
    set inst [[ord::get_db_block] findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {floor(($top - $height - $track_pitch) * 1000.0) / 1000.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > round($top * $dbu)} {
      error "Macro $name ends above [format %.3f $top] um."
    }
    $inst setPlacementStatus FIRM
    set top [expr {[$box yMin] / double($dbu)}]
  }
  return $top
}

# QUEUE COLUMNS
# The columns are mirrored, so that their pins face the retire unit in the window
# band. The band's spare width goes to the two channels between the columns, and
# the third column's channel lies in the window band.
set queue_west [expr {$core_x0 + [lindex $queue_band 0] * $core_width}]
set queue_east [expr {$core_x0 + [lindex $queue_band 1] * $core_width}]
set queue_x [list [snap_to_site $queue_west ceil] \
  [snap_to_site [expr {($queue_west + $queue_east - $queue_width) / 2.0}] round] \
  [snap_to_site [expr {$queue_east - $queue_width}] floor]]
foreach left [lrange $queue_x 0 1] right [lrange $queue_x 1 2] {
  if {$right - $left - $queue_width < $pin_channel + 2 * $halo_x} {
    error "The queue band leaves [format %.2f [expr {$right - $left - $queue_width}]] um between columns, [expr {$pin_channel + 2 * $halo_x}] um are needed."
  }
}
foreach column $queue_columns x $queue_x {
  place_column $column $x $queue_orientation $stack_channel
}

# STACK CHANNELS
# Over the queue columns M6 is the only horizontal signal layer, and the write data
# for the completion column crosses all three columns there, beside the other
# columns' read data and heads. r18's detailed route left its last markers at the
# completion column's pin edge, with 26 global routes to every 31 M6 tracks over
# it. A gap free of cells between each column's two regfiles gives M2 and M4 tracks
# across the queue band.
foreach column $queue_columns {
  set upper [[$block findInst [lindex $column 0]] getBBox]
  set lower [[$block findInst [lindex $column 1]] getBBox]
  create_blockage -region [list [expr {[$upper xMin] / double($dbu) - $halo_x}] [expr {[$lower yMax] / double($dbu)}] \
    [expr {[$upper xMax] / double($dbu) + $halo_x}] [expr {[$upper yMin] / double($dbu)}]]
}

# EAST COLUMNS
# The log pair sits against the east edge, next to the violation stream's pins,
# and the trace pair west of it. The trace column's pin channel lies in the
# window band.
set log_x [expr {floor(($core_x1 - $record_width) * 1000.0) / 1000.0}]
set trace_x [snap_to_site [expr {$core_x0 + [lindex $east_band 0] * $core_width}] ceil]
set widest_trace_x [expr {$log_x - $pin_channel - 2 * $halo_x - $record_width}]
if {$trace_x > $widest_trace_x} {
  set trace_x [snap_to_site $widest_trace_x floor]
  puts "Warning: the east band is too narrow for its channel, so the trace column starts at [format %.3f [expr {($trace_x - $core_x0) / $core_width}]] of the width."
}
set east_bottom [place_column [lindex $east_columns 0] $trace_x R0]
place_column [lindex $east_columns 1] $log_x R0

# PIN CHANNEL KEEP-OUTS
# Partial blockages keep the channel at each column's pin edge half empty, for
# the hold buffers that the macros' inputs need at every corner.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu) + $halo_x}]
    set x1 [expr {min($core_x1, $x0 + $pin_channel)}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu) - $halo_x}]
    set x0 [expr {max($core_x0, $x1 - $pin_channel)}]
  }
  create_blockage -region [list $x0 [expr {[$box yMin] / double($dbu)}] $x1 [expr {[$box yMax] / double($dbu)}]] \
    -max_density [expr {round($channel_density * 100)}]
}

# WINDOW FUNNEL
# Over the queue stacks M6 is the only horizontal signal layer, and the queue heads,
# keys and timestamps come down from it at the window band's west edge. The trial
# global route of r05 overflowed along that edge (x = 65 to 80 um). A strip of the
# window band at half density there leaves M2 and M4 tracks for them; a trial with it
# and routability-driven placement overflowed at 200 points, against 261 without it.
create_blockage -region [list [expr {$queue_east + $halo_x}] $core_y0 \
  [expr {$queue_east + $halo_x + $funnel_width}] $core_y1] -max_density [expr {round($channel_density * 100)}]

# WEST EDGE
# The tap pins come in at two tracks' pitch, and the placer filled the cells next
# to them with the queues' compare logic (OA222, AO222 and MAJ cells). r16g's
# detailed route left 715 of its 4,168 markers after pass 2 in x = 0 to 10 um,
# y = 80 to 90 um, on M2 to M5 pin access and the ingress headers' nets. A strip
# at half density there leaves room for the pins' wires to reach their buffers.
create_blockage -region [list $core_x0 $core_y0 [expr {$core_x0 + $west_edge_width}] $core_y1] \
  -max_density [expr {round($channel_density * 100)}]

# PINS
# Ingress headers enter on the north half of the west edge, toward the queues,
# and egress headers on the south half, toward the key broadcast under the
# stacks. The east pins stay south of the east columns, where M4 is free.
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_y0 + $die_y1) / 2.0}]

set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region left:[expr {$middle - 2.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names [get_ports {ingress_*}] \
  -region left:[expr {$middle + 1.5}]-[expr {$die_y1 - $pin_corner_keepout}]
set_io_pin_constraint -pin_names [get_ports {egress_*}] \
  -region left:[expr {$die_y0 + $pin_corner_keepout}]-[expr {$middle - 2.5}]

set east_top [expr {$east_bottom - $halo_y - 2.0}]
set east_middle [expr {($die_y0 + $pin_corner_keepout + $east_top) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {violation_*}] -region right:$east_middle-$east_top
set_io_pin_constraint -pin_names [get_ports {ring_*}] \
  -region right:[expr {$die_y0 + $pin_corner_keepout}]-$east_middle

set_io_pin_constraint -pin_names [get_ports $south_pins] \
  -region bottom:[expr {$die_x0 + $pin_corner_keepout}]-[expr {$die_x1 - $pin_corner_keepout}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks
