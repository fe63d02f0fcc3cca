source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

# CORNER AND MODE
# One corner a session, as for the timing models, and the mode's own constraints.
set corner [setting_from_env PORT_TIMING_CORNER slow]
set mode [setting_from_env PORT_TIMING_MODE func]
set sdc_file [mode_sdc $mode]
set final_dir $results_dir/final
set clock_tree_built 1
read_libraries $corner
read_db $results_dir/final.odb
read_constraints
read_spef -corner $corner $final_dir/$design_name.$corner.spef

# INTERFACES
set interfaces {
  orders {ord_valid ord_data[*] ord_ready}
  reports {rpt_valid rpt_data[*] rpt_ready}
  book_updates {tob_valid tob_data[*] tob_credit}
  ring {ring_in ring_shift ring_update ring_out}
  scan {scan_in[*] scan_out[*] scan_en test_mode}
  resets {rst_n ring_rst_n}
}

# WORST PATHS
# A row holds the worst path of one direction and check, or "none" where the mode
# leaves no timed path (a held enable, a cut hold check).
set table_file $reports_dir/port_timing_${mode}_$corner.tsv
set table [open $table_file.part w]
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

# ALL ENDPOINTS
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  write_worst $table all any $check $ends
}
close $table
file rename -force $table_file.part $table_file

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
