source flow/lib/openroad.tcl
source flow/lib/backend.tcl

# Each view is written in a session of its own. With several corners loaded, a
# timing model takes the slow corner's clock-to-output at the fast corner too.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set spef $views_dir/$block_name.spef
set ::clock_tree_built 1

switch -glob $view {
  physical {
    load_stage_corners 6_final

    # LEF ABSTRACT
    write_abstract_lef -bloat_occupied_layers $views_dir/$block_name.lef

    # NETLIST
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views_dir/$block_name.v

    # SCAN CHAINS
    # The chain and group definitions that the placement stage wrote, as built.
    file copy -force $build_dir/reports/scan_chains.txt $views_dir/${block_name}_scan_chains.txt

    # PARASITICS
    # Extraction drops the router's patches from the database in memory, so this
    # session saves no database.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules_file
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    write_reports 6_final
    report_corner_slack 6_final
  }
  liberty_* {
    set corner [lindex [split $view _] 1]
    read_db $build_dir/6_final.odb
    read_liberty_corner $corner
    read_spef $spef

    # The model is timed from the functional constraints without their input
    # drivers, because write_timing_model would count the clock port's driver
    # into every arc. The parasitics are read again after the constraints, since
    # a load set after them is timed wrongly until then.
    file mkdir $build_dir/objects
    set view_sdc $build_dir/objects/${block_name}_func_model.sdc
    set handle [open constraints/${block_name}_func.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell\s}]
    close $handle
    set handle [open $view_sdc w]
    puts $handle [join $lines "\n"]
    close $handle
    read_sdc $view_sdc
    read_spef $spef

    write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $views_dir/${block_name}_$corner.lib
  }
  sdc_* {
    set mode [lindex [split $view _] 1]
    read_db $build_dir/6_final.odb
    read_liberty_corner ss
    read_spef $spef

    # The copy names the reference registers that the mode's port budgets chose
    # on the final tree, so it reads without the sign-off helper.
    read_sdc constraints/${block_name}_$mode.sdc
    set copy $views_dir/${block_name}_$mode.sdc
    write_sdc -no_timestamp $copy

    # write_sdc gives its figures in the constraints' units, but leaves out the
    # line that sets them.
    set handle [open $copy]
    set text [read $handle]
    close $handle
    set handle [open $copy w]
    puts $handle "set_units -time ps -capacitance fF"
    puts -nonewline $handle $text
    close $handle
  }
  default {
    error "Unknown view $view."
  }
}
