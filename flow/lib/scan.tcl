proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drives_a_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# CLOCK SOURCES
# The clock pin's net is followed back through buffers, leaf gates and the ring
# clock mux until root gates or ports are reached. The answer is the list of
# sources, root gates by their scan name and ports as port:NAME.
proc clock_sources {net} {
  global clock_source_cache root_gate_by_name
  set key [$net getName]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set clock_source_cache($key) {}
  set sources {}
  set driver [driver_of $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      lappend sources port:[$bterm getName]
    }
  } else {
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists root_gate_by_name($name)]} {
      lappend sources $root_gate_by_name($name)
    } elseif {[string match ICG* $master]} {
      set sources [clock_sources [[$inst findITerm CLK] getNet]]
    } elseif {![is_flop $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend sources {*}[clock_sources [$iterm getNet]]
        }
      }
    }
  }
  set clock_source_cache($key) [lsort -unique $sources]
  return $clock_source_cache($key)
}

# The flop that drives a D pin through buffers and inverters only, if any.
proc data_source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
      return $inst
    }
    if {![is_buffer $master]} {
      return ""
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# FLOP REPLACEMENT
# Runs before global placement, so that the placer sees the scan flops' area.
proc replace_scan_flops {} {
  global root_gates scan_groups scan_exclude
  global group_of ring_domain first_stage unscanned root_gate_by_name
  set scan_block [ord::get_db_block]
  set scan_db [ord::get_db]

  # FLOPS AND GROUPS
  foreach {gate name} $root_gates {
    set root_gate_by_name($name) $gate
  }

  set scan_flops {}
  set unscanned {}
  foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop $master]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [plain_name $name]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend unscanned [list $name "test phase logic, kept off the chains"]
      continue
    }
    if {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"} {
      lappend unscanned [list $name "asynchronous reset, no scan twin"]
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master match drive flavour]} {
      error "No scan twin for flop $name ($master)."
    }
    set sources [clock_sources [[$inst findITerm CLK] getNet]]
    set groups {}
    set ring 0
    foreach source $sources {
      if {[dict exists $scan_groups $source]} {
        lappend groups [dict get $scan_groups $source]
      }
      if {$source eq "port:ring_clk"} {
        set ring 1
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1} {
      error "Flop $name has clock sources {$sources}, which give no single scan group."
    }
    set group_of($name) [lindex $groups 0]
    set ring_domain($name) $ring
    set twin($name) SDFHx${drive}_ASAP7_75t_$flavour
    lappend scan_flops $inst
  }

  # SYNCHRONIZER FIRST STAGES
  # A flop fed straight from a flop of the other functional domain is a first
  # stage. No chain may end on one.
  foreach inst $scan_flops {
    set name [$inst getName]
    set first_stage($name) [string match *first_stage* [plain_name $name]]
    set source [data_source_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [info exists ring_domain([$source getName])]
        && $ring_domain([$source getName]) != $ring_domain($name)} {
      set first_stage($name) 1
    }
  }

  # SCAN FLOPS
  # SDFH has the same D, CLK and QN as the plain flop, so each flop is replaced in
  # place by its twin under the same name.
  set scan_enable_net [[$scan_block findBTerm scan_en] getNet]
  foreach inst $scan_flops {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    foreach pin {D CLK QN} {
      set pin_net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $scan_block [$scan_db findMaster $twin($name)] $name]
    foreach pin {D CLK QN} {
      if {$pin_net($pin) ne "NULL"} {
        [$flop findITerm $pin] connect $pin_net($pin)
      }
    }
    [$flop findITerm SE] connect $scan_enable_net
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  global_connect
  puts "Scan flops: [llength $scan_flops], left off the chains: [llength $unscanned]"
}

# STITCHING
# Runs after global placement, so that each chain follows the placed flops.
proc stitch_scan_chains {} {
  global scan_groups root_gates chains_per_group buffer_cell build_dir block_name
  global group_of ring_domain first_stage unscanned
  set scan_block [ord::get_db_block]
  set scan_db [ord::get_db]

  foreach name [array names group_of] {
    set location [[$scan_block findInst $name] getLocation]
    set position($name) [list [lindex $location 0] [lindex $location 1]]
    lappend members($group_of($name)) $name
  }

  # CHAIN ORDER
  # Each group is cut west to east into slices of equal length, and each slice is
  # walked south to north in bands of ten rows, alternating east and west.
  set band [expr {10 * [[[lindex [$scan_block getRows] 0] getSite] getHeight]}]
  set groups [lsort -integer -unique [dict values $scan_groups]]
  if {[lsort -integer [array names members]] ne $groups} {
    error "Scan groups with flops: [lsort -integer [array names members]], expected $groups."
  }
  set chains {}
  foreach group $groups {
    set by_x [lsort -integer -index 1 [lmap name $members($group) {list $name [lindex $position($name) 0]}]]
    set count [llength $by_x]
    for {set slice 0} {$slice < $chains_per_group} {incr slice} {
      set first [expr {$slice * $count / $chains_per_group}]
      set last [expr {($slice + 1) * $count / $chains_per_group - 1}]
      set cells {}
      foreach item [lrange $by_x $first $last] {
        set name [lindex $item 0]
        lassign $position($name) x y
        set row_band [expr {$y / $band}]
        lappend cells [list $name $row_band [expr {$row_band % 2 ? -$x : $x}]]
      }
      set cells [lsort -integer -index 1 [lsort -integer -index 2 $cells]]
      set order [lmap item $cells {lindex $item 0}]

      # The scan ports are timed on core_clk in functional mode, so a chain starts
      # and ends on a core flop where it has one: a ring flop there would make a
      # port path across the crossing's bound.
      set core_flops {}
      foreach name $order {
        if {!$ring_domain($name)} {
          lappend core_flops $name
        }
      }
      if {[llength $core_flops]} {
        set index [lsearch -exact $order [lindex $core_flops 0]]
        set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
      }
      set end_index -1
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $order $index]
        if {$first_stage($name)} {
          continue
        }
        if {$end_index < 0} {
          set end_index $index
        }
        if {!$ring_domain($name) && $index > 0} {
          set end_index $index
          break
        }
      }
      if {$end_index < 0} {
        error "Chain of group $group, slice $slice, holds only synchronizer first stages."
      }
      set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]
      lappend chains [list $group $order]
    }
  }

  # SCAN PATHS
  # SI takes the previous cell's QN, so the chain inverts at every cell. The scan
  # output's existing driver, a buffer off the tie net, is moved onto the chain's
  # last QN.
  set chain_index 0
  foreach chain $chains {
    lassign $chain group order
    set scan_in [$scan_block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$scan_block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "Ports scan_in\[$chain_index\] and scan_out\[$chain_index\] are needed."
    }
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block "scan_in\[$chain_index\]"]
      $scan_in connect $previous_net
    }
    foreach name $order {
      set flop [$scan_block findInst $name]
      [$flop findITerm SI] connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $scan_block "scan_chain_${chain_index}_[llength $order]"]
        [$flop findITerm QN] connect $previous_net
      }
    }
    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous_net
    } else {
      if {$driver ne ""} {
        set tie [$driver getInst]
        $driver disconnect
        if {[drives_a_net $tie] == 0} {
          odb::dbInst_destroy $tie
        }
      }
      set buffer [odb::dbInst_create $scan_block [$scan_db findMaster $buffer_cell] "scan_out_buffer_$chain_index"]
      [$buffer findITerm A] connect $previous_net
      [$buffer findITerm Y] connect $out_net
      set last [$scan_block findInst [lindex $order end]]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
    }
    lappend chain_records [list $chain_index $group $order]
    incr chain_index
  }
  global_connect

  # HAND-OFF FILE
  set handle [open $build_dir/reports/scan_chains.txt w]
  puts $handle "# Scan chains and groups of $block_name, written by flow/lib/scan.tcl."
  puts $handle "# Cells are listed from scan_in, position 0, to scan_out, position N - 1. Every"
  puts $handle "# cell is an SDFH with QN only, so a value on scan_in reaches the QN of cell k"
  puts $handle "# inverted k + 1 times, and that QN reaches scan_out inverted N - 1 - k times."
  foreach group $groups {
    set gates {}
    foreach {gate name} $root_gates {
      if {[dict get $scan_groups $gate] == $group} {
        lappend gates [plain_name $name]
      }
    }
    puts $handle "group $group roots [join $gates { }]"
  }
  foreach record $chain_records {
    lassign $record index group order
    puts $handle "chain $index group $group scan_in\[$index\] scan_out\[$index\] length [llength $order]"
    set position_index 0
    foreach name $order {
      puts $handle "  $position_index [plain_name $name]"
      incr position_index
    }
  }
  foreach item $unscanned {
    puts $handle "unscanned [plain_name [lindex $item 0]] [lindex $item 1]"
  }
  close $handle

  set lengths [lmap record $chain_records {llength [lindex $record 2]}]
  puts "Scan chains: [llength $chain_records], cells [expr [join $lengths +]], lengths $lengths, unscanned [llength $unscanned]"
}
