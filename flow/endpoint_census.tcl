source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

# DATABASE AND CONSTRAINTS
# A routed database timed with one mode's constraints at one corner, such as release
# 1.0's layout under the 1.0 GHz grade's clock.
set corner [setting_from_env CENSUS_CORNER slow]
set database [setting_from_env CENSUS_DB $results_dir/final.odb]
set sdc_file [setting_from_env CENSUS_SDC [mode_sdc func]]
set spef [setting_from_env CENSUS_SPEF $results_dir/final/$design_name.$corner.spef]
set margin [setting_from_env CENSUS_MARGIN 0]
set clock_tree_built 1
read_libraries $corner
read_db $database
read_constraints
read_spef -corner $corner $spef

# FAILING ENDPOINTS BY UNIT
# Each setup endpoint of clk under the margin counts once, under the units of its worst
# path's start and end.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port"
  }
  return "top"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
array set count {}
set worst ""
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] > [unit_of [get_property $path endpoint]]"
  if {![info exists count($key)]} {
    set count($key) 0
  }
  incr count($key)
  if {$worst eq ""} {
    set worst [get_property $path slack]
  }
}
set report [open $reports_dir/endpoint_census_$corner.txt w]
puts $report [format "%d setup endpoints under %.1f ps, worst %s ps" [llength $paths] $margin $worst]
foreach key [lsort [array names count]] {
  puts $report [format "%6d  %s" $count($key) $key]
}
close $report
report_worst_slack -max
report_tns -max
