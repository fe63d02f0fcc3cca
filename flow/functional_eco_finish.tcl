source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set final_dir $results_dir/final
file mkdir $final_dir

# SPLICED DATABASE
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/spliced.def
read_constraints
check_placement -verbose
check_supply_pins

# VIEWS
save_stage final 1
write_verilog -remove_cells $fill_cells $final_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef

# PARASITICS
define_process_corner -ext_model_index 0 $rc_rules
extract_parasitics -ext_model_file $rc_rules
foreach corner $corners {
  write_spef $final_dir/$design_name.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $final_dir/$design_name.$corner.spef
}

# TIMING
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports_dir/final_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_clock_skew > $reports_dir/final_clock_skew.rpt

# CHANGED NETS
# Paths through the new cell and the rerouted nets, at each corner
set stream [open $eco_dir/changed_nets.txt]
set changed_nets [split [string trim [read $stream]] \n]
close $stream
foreach corner $corners {
  set report [open $reports_dir/eco_paths_$corner.rpt w]
  foreach name $changed_nets {
    set pins [get_pins -of_objects [get_nets $name]]
    puts $report "net $name"
    foreach delay {max min} {
      sta::redirect_string_begin
      report_checks -corner $corner -path_delay $delay -through [get_nets $name] -format full_clock_expanded
      puts $report [sta::redirect_string_end]
    }
  }
  close $report
}

# MARKS FOR THE PICTURE
# New cells, the wire segments of the rerouted nets and the other cells on those nets, in um
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stream [open $eco_dir/added_cells.txt]
set added [split [string trim [read $stream]] \n]
close $stream
proc mark {kind name box} {
  set values [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }]
  puts $::marks [join [concat $kind $name $values] \t]
}
set marks [open $eco_dir/marks.tsv w]
foreach name $added {
  mark new $name [[[ord::get_db_block] findInst $name] getBBox]
}
set shape [odb::dbShape]
foreach name $changed_nets {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $added [[$iterm getInst] getName]] < 0} {
      mark joined [[$iterm getInst] getName] [[$iterm getInst] getBBox]
    }
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      mark wire $name [$shape getBox]
    }
  }
}
close $marks
