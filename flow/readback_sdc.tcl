source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

# HAND-OFF VIEWS
# Netlist, constraints, parasitics and memory list all come from the hand-off folder;
# only the kit's cell libraries come from the kit.
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set scratch_dir [setting_from_env READBACK_DIR $results_dir/readback]
set corner [setting_from_env READBACK_CORNER slow]
set mode [setting_from_env READBACK_MODE func]
if {[file normalize $memory_list] ne [file normalize $handoff_dir/memory_list.tsv]} {
  error "memory list $memory_list is not the hand-off's: set MEMORY_LIST"
}
file mkdir $scratch_dir

read_libraries $corner
read_verilog $handoff_dir/$design_name.v
link_design $design_name
read_sdc $handoff_dir/$design_name.$mode.$corner.sdc
read_spef -corner $corner $handoff_dir/$design_name.$corner.spef

# WORST PATHS
# The same rows as the port timing of the routed database, for a side-by-side.
set interfaces {
  orders {ord_valid ord_data[*] ord_ready}
  reports {rpt_valid rpt_data[*] rpt_ready}
  book_updates {tob_valid tob_data[*] tob_credit}
  ring {ring_in ring_shift ring_update ring_out}
  scan {scan_in[*] scan_out[*] scan_en test_mode}
  resets {rst_n ring_rst_n}
}
set table [open $scratch_dir/handoff_timing_${mode}_$corner.tsv w]
puts $table "corner\tmode\tinterface\tdirection\tcheck\tslack_ps\tarrival_ps\trequired_ps\tstartpoint\tendpoint"
proc write_worst {table interface direction check ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts $table [join [list $::corner $::mode $interface $direction $check none - - - -] "\t"]
    return
  }
  puts $table [join [list $::corner $::mode $interface $direction $check \
    [format %.2f [get_property $worst slack]] \
    [format %.2f [get_property $worst arrival]] \
    [format %.2f [get_property $worst required]] \
    [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]] "\t"]
}
foreach {interface patterns} $interfaces {
  foreach direction {input output} {
    set selected [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $selected] == 0} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side $selected -path_delay $delay -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
      write_worst $table $interface $direction $check $ends
    }
  }
}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  write_worst $table all any $check $ends
}
close $table
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
