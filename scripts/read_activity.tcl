# Reads a dump's activities and returns the share of pins it annotated. A dump
# whose names miss the netlist would leave most pins at the default activity,
# so a share below the limit stops the script.
proc read_activity {dump scope {limit_pct 95.0}} {
  if {[file extension $dump] eq ".saif"} {
    set origin saif
    read_saif -scope $scope $dump
  } else {
    set origin vcd
    read_vcd -scope $scope $dump
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp "^\\s*$origin\\s+(\\d+)" $line match count]} {
      set annotated $count
    } elseif {[regexp {^\s*unannotated\s+(\d+)} $line match count]} {
      set unannotated $count
    }
  }
  if {$annotated + $unannotated == 0} {
    error "No activity annotation report for $dump:\n$annotation"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$coverage < $limit_pct} {
    error [format "Only %.1f%% of pins have activity from %s." $coverage $dump]
  }
  return $coverage
}

# MACRO ACCESSES
# An enable is sampled once a cycle, so the share of time it is high is its
# accesses per cycle while the macro's clock runs. Returns, for each macro, the
# rate of each enable: writes and reads for a regfile, accesses for an SRAM. The
# clock pins' own rates are not used, since before the clock tree a root gate
# drives them and OpenSTA caps their toggle rate at one over its slew.
set macro_ports [dict create fakeregfile_128x64 {wclk {wen_in ren_in}} fakeram_256x64 {clk {ce_in}}]
set macro_access_mw 3.0

proc macro_accesses {} {
  global macro_ports
  set rates [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $macro_ports $master]} {
      continue
    }
    set enables [lindex [dict get $macro_ports $master] 1]
    set name [get_full_name $cell]
    set row {}
    foreach pin $enables {
      lassign [get_property [get_pins $name/$pin] activity] density duty origin
      if {$origin ni {vcd saif}} {
        error "No simulated activity on $name/$pin."
      }
      lappend row $duty
    }
    dict set rates $name $row
  }
  if {[dict size $rates] != 10} {
    error "[dict size $rates] macros found, 10 expected."
  }
  return $rates
}

proc macro_accesses_per_cycle {row} {
  set accesses 0.0
  foreach rate $row {
    set accesses [expr {$accesses + $rate}]
  }
  return $accesses
}

# The heaviest case takes every macro at one access a cycle at least, since the
# queues' regfiles share the taps' two records a cycle and cannot all reach it.
proc macro_heaviest_mw {row} {
  global macro_access_mw
  return [expr {$macro_access_mw * max(1.0, [macro_accesses_per_cycle $row])}]
}

proc write_macro_table {handle rates} {
  global macro_access_mw
  puts $handle [format "%-44s %7s %7s %9s %9s %12s" macro write read accesses est_mw heaviest_mw]
  set total 0.0
  set heaviest 0.0
  dict for {name row} $rates {
    if {[llength $row] == 2} {
      lassign $row write read
    } else {
      set write "-"
      set read "-"
    }
    set accesses [macro_accesses_per_cycle $row]
    set power [expr {$macro_access_mw * $accesses}]
    set total [expr {$total + $power}]
    set heaviest [expr {$heaviest + [macro_heaviest_mw $row]}]
    puts $handle [format "%-44s %7s %7s %9.3f %9.2f %12.2f" [string map {\\ ""} $name] \
      [expr {$write eq "-" ? "-" : [format %.3f $write]}] [expr {$read eq "-" ? "-" : [format %.3f $read]}] \
      $accesses $power [macro_heaviest_mw $row]]
  }
  puts $handle [format "macro_estimate_mw %.2f" $total]
  puts $handle [format "macro_heaviest_mw %.2f" $heaviest]
  return [expr {1e-3 * $total}]
}
