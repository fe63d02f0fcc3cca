source [file join [file dirname [info script]] settings.tcl]

# One corner a session, because with both loaded the fast model takes the slow
# clock-to-output.
set corner [setting_from_env MODEL_CORNER slow]
set final_dir $results_dir/final
set clock_tree_built 1
read_libraries $corner
read_db $results_dir/final.odb

# CONSTRAINTS
# The driving cells name the slow library and would be counted into every arc of the
# model, so the constraints are read without them.
set sdc_no_driving_cell 1

# The design's own derate is noted on the way for the delay arcs below. A derate of
# the whole design that is limited to some kind of delay cannot be folded into those
# arcs, so it stops the script.
set design_derate [dict create early 1.0 late 1.0]
set derated_objects {}
rename set_timing_derate constraints_set_timing_derate
proc set_timing_derate {args} {
  set flags [lsearch -all -inline -regexp $args {^-}]
  set values [lsearch -all -inline -not -regexp $args {^-}]
  if {[llength $values] == 1 && [llength $flags] == 1} {
    dict set ::design_derate [string range [lindex $flags 0] 1 end] [lindex $values 0]
  } elseif {[llength $values] == 1} {
    error "set_timing_derate $args: a partial derate of the design cannot go into the model"
  } else {
    lappend ::derated_objects {*}[lindex $values 1]
  }
  uplevel 1 [list constraints_set_timing_derate {*}$args]
}
read_constraints
rename set_timing_derate {}
rename constraints_set_timing_derate set_timing_derate
read_spef $final_dir/$design_name.$corner.spef

# A cell with a derate of its own (the macro) must reach no output, or the design's
# factors would not be the whole derate of that output's arcs.
set derated_cells {}
foreach object $derated_objects {
  if {[sta::object_type $object] ne "LibertyCell"} {
    error "a derate on [get_full_name $object] cannot be folded into the model"
  }
  lappend derated_cells {*}[get_cells -filter "ref_name == [get_name $object]"]
}
if {[llength $derated_cells] > 0} {
  set sources [get_pins -of_objects $derated_cells -filter "direction == output"]
  foreach end [get_fanout -from $sources -endpoints_only] {
    if {[string first / [get_full_name $end]] < 0} {
      error "output [get_full_name $end] is reached from a cell with a derate of its own"
    }
  }
}

# MODEL
set model $final_dir/$design_name.$corner.lib
write_timing_model -corner $corner -library_name ${design_name}_$corner $model.nominal

# DELAY ARCS
# The writer derates the checks (setup, hold, pulse width, period) but leaves the
# clock-to-output and clock tree arcs at nominal delay. Those are scaled here, so that
# every arc holds the derate and the chip top derates the block's cell by 1.0. The late
# factor goes to the latest times, the early one to the earliest, which the writer puts in
# the groups with an sdf_cond and in min_clock_tree_path.
set early [dict get $design_derate early]
set late [dict get $design_derate late]
set stream [open $model.nominal]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set marker [lsearch -regexp $lines {^\s*library\s*\(}]
if {$marker < 0} {
  error "$model.nominal has no library group"
}
set lines [linsert $lines [expr {$marker + 1}] \
  "  /* Every arc holds the block's on-chip derate, early $early and late $late. */"]
set early_groups 0

proc scale_group {group early late} {
  set text [join $group "\n"]
  set type combinational
  regexp {timing_type : (\w+);} $text -> type
  if {[regexp {^(setup|hold|recovery|removal|skew|nochange|min_pulse_width|minimum_period)} $type]} {
    return $group
  }
  set factor [expr {[regexp {sdf_cond :} $text] || $type eq "min_clock_tree_path" ? $early : $late}]
  if {[regexp {sdf_cond :} $text]} {
    incr ::early_groups
  }
  set scaled {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(\w+)\(\w*\) \{} $line -> name]} {
      set table $name
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    } elseif {$table in {cell_rise cell_fall} && [regexp {^(.*")([^"]+)(".*)$} $line -> head numbers tail]} {
      set numbers [join [lmap number [split $numbers ,] {format %.2f [expr {$number * $factor}]}] ,]
      set line $head$numbers$tail
    }
    lappend scaled $line
  }
  return $scaled
}

set out [open $model.part w]
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && ![regexp {^\s*timing\(\) \{} $line]} {
    puts $out $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    puts $out [join [scale_group $group $early $late] "\n"]
    set group {}
  }
}
close $out
if {$depth != 0} {
  error "$model.nominal ends inside a timing group"
}
if {$early_groups == 0} {
  error "$model.nominal has no early clock-to-output groups"
}
file rename -force $model.part $model
file delete $model.nominal
