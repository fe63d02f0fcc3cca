source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

# VIEW AND CORNER
# The block is the routed database as the timing models were written from it: one corner,
# the flow's constraints, no driving cell. The model is the hand-off Liberty in a scratch
# top with the same ports.
set view [setting_from_env READBACK_VIEW block]
set corner [setting_from_env READBACK_CORNER slow]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set scratch_dir [setting_from_env READBACK_DIR $results_dir/readback]
set sdc_no_driving_cell [setting_from_env READBACK_NO_DRIVER 1]
file mkdir $scratch_dir

if {$view eq "block"} {
  set clock_tree_built 1
  read_libraries $corner
  read_db $results_dir/final.odb
  read_constraints
  read_spef -corner $corner $results_dir/final/$design_name.$corner.spef
} else {
  read_liberty $handoff_dir/$design_name.$corner.lib
  set stream [open $handoff_dir/$design_name.v]
  set declarations {}
  set connections {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  set top_file $scratch_dir/model_top.v
  set stream [open $top_file w]
  puts $stream "module scratch_top ([join [lmap entry $connections {regsub {^\.(\w+).*} $entry {\1}}] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design_name u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top_file
  link_design scratch_top

  # The hand-off SDC gives the clocks, their uncertainty, the loads and the derates; its
  # delays and exceptions name the block's own pins and do not apply to the model. The top
  # derates its own cells and wires as the block does, and the block's cell by 1.0,
  # because every arc of the model holds the block's derate already.
  set derates 0
  set stream [open $handoff_dir/$design_name.func.$corner.sdc]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_load) } $line]} {
      eval $line
    } elseif {[regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
      eval $line
      incr derates
    }
  }
  close $stream
  if {$derates != 2} {
    error "the hand-off SDC has $derates derates of the design, not an early and a late one"
  }
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$design_name]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$design_name]

  # The model gives the clock's insertion delay as clock tree arcs, which count only
  # on a propagated clock.
  set_propagated_clock [all_clocks]
}

# PORT DELAYS
# Every port gets a zero delay on its clock, so that a check or arc reads straight off
# the slack or the arrival.
set interfaces {
  orders clk {ord_valid ord_data[*] ord_ready}
  reports clk {rpt_valid rpt_data[*] rpt_ready}
  book_updates clk {tob_valid tob_data[*] tob_credit}
  ring ring_clk {ring_in ring_shift ring_update ring_out}
  scan clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
  ring_scan ring_clk {scan_in[15] scan_out[15]}
}
foreach {interface clock patterns} $interfaces {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs] > 0} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay 0 -clock $clock $outputs
  }
}

# FIGURES
# Input setup is the period less the setup slack, input hold the negated hold slack, and
# clock-to-output the latest and earliest arrival at the port.
set table [open $scratch_dir/model_${view}_$corner.tsv w]
puts $table "view\tcorner\tinterface\tfigure\tps\tport\tpath"
proc worst {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}
proc describe {end} {
  return "[get_full_name [get_property $end startpoint]] > [get_full_name [get_property $end endpoint]]"
}
foreach {interface clock patterns} $interfaces {
  set period [get_property [get_clocks $clock] period]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs] > 0} {
    set end [worst [find_timing_paths -from $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1]]
    puts $table [format "%s\t%s\t%s\tsetup\t%.2f\t%s\t%s" $view $corner $interface \
      [expr {$period - [get_property $end slack]}] [get_full_name [get_property $end startpoint]] [describe $end]]
    set end [worst [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1]]
    puts $table [format "%s\t%s\t%s\thold\t%.2f\t%s\t%s" $view $corner $interface \
      [expr {-[get_property $end slack]}] [get_full_name [get_property $end startpoint]] [describe $end]]
  }
  if {[llength $outputs] > 0} {
    set latest ""
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {$latest eq "" || [get_property $end arrival] > [get_property $latest arrival]} {
        set latest $end
      }
    }
    set earliest ""
    foreach end [find_timing_paths -to $outputs -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
      if {$earliest eq "" || [get_property $end arrival] < [get_property $earliest arrival]} {
        set earliest $end
      }
    }
    puts $table [format "%s\t%s\t%s\tclock_to_output_max\t%.2f\t%s\t%s" $view $corner $interface \
      [get_property $latest arrival] [get_full_name [get_property $latest endpoint]] [describe $latest]]
    puts $table [format "%s\t%s\t%s\tclock_to_output_min\t%.2f\t%s\t%s" $view $corner $interface \
      [get_property $earliest arrival] [get_full_name [get_property $earliest endpoint]] [describe $earliest]]
  }
}

# CLOCK INSERTION
# The earliest and latest arrival of the rising edge at a register of each clock. The
# model gives them as its clock tree arcs, which the report adds as internal latency.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  sta::redirect_string_begin
  if {$view eq "block"} {
    report_clock_latency -clock $clock -digits 4
  } else {
    report_clock_latency -clock $clock -include_internal_latency -digits 4
  }
  set report [sta::redirect_string_end]
  set edge ""
  set pins {}
  set latency {}
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge] || $edge ne "rise"} {
      continue
    }
    if {[regexp {network latency (\S+)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      set latency [list $early $late]
      break
    }
  }
  if {[llength $latency] != 2 || [llength $pins] != 2} {
    error "no rise latency of $name in: $report"
  }
  puts $table [format "%s\t%s\t%s\tinsertion_min\t%.2f\t%s\t%s" $view $corner $name \
    [lindex $latency 0] $name [lindex $pins 0]]
  puts $table [format "%s\t%s\t%s\tinsertion_max\t%.2f\t%s\t%s" $view $corner $name \
    [lindex $latency 1] $name [lindex $pins 1]]
}
close $table
