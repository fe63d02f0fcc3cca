source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

# MODE AND CORNER
# One corner a session, as in the port timing, so that each mode's reference registers
# and their clock arrivals are those of that corner alone.
set mode [setting_from_env HANDOFF_MODE func]
set corner [setting_from_env HANDOFF_CORNER slow]
set output [setting_from_env HANDOFF_SDC $results_dir/handoff/$design_name.$mode.$corner.sdc]
set sdc_file [setting_from_env HANDOFF_SOURCE_SDC [mode_sdc $mode]]
set clock_tree_built 1
read_libraries $corner
read_db $results_dir/final.odb

# REASONS
# The writer drops comments, so each exception, case setting and derate is recorded with
# the comment above it in its source file, and matched to the written command afterwards.
# An exception without a reason stops the script.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set explained [concat $exceptions set_case_analysis set_timing_derate]

# A command is known by its flags, numbers and object names. The same body serves the
# reader of the written file below, which sees names where this session sees objects.
set signature_body {
  set flags {}
  set numbers {}
  set names {}
  foreach word $words {
    if {[regexp {^-[a-z_]+$} $word]} {
      lappend flags $word
    } elseif {[string is double -strict $word]} {
      lappend numbers [format %.4f $word]
    } else {
      foreach item $word {
        foreach object $item {
          if {[catch {get_full_name $object} name]} {
            set name $object
          }
          lappend names $name
        }
      }
    }
  }
  list $command [lsort $flags] [lsort $numbers] [lsort -unique $names]
}
proc signature {command words} $signature_body

proc comment_above {frame} {
  if {[dict exists $frame file]} {
    set file [dict get $frame file]
    set line [dict get $frame line]
  } else {
    # A command of the top file itself comes through read_sdc's own evaluation, which
    # keeps no position, so its line is found by its text.
    set file $::sdc_file
    set line 0
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set index [lsearch -exact $lines [string trim [dict get $frame cmd]]]
    if {$index < 0} {
      error "[dict get $frame cmd] not found in $file"
    }
    set line [expr {$index + 1}]
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set comment {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match "#*" $text]} {
      break
    }
    if {![regexp {^#[-A-Z0-9 ]+$} $text]} {
      set comment [linsert $comment 0 $text]
    }
  }
  return $comment
}

set reasons [dict create]
foreach command $explained {
  rename $command ::reasons_$command
  proc $command args [string map [list COMMAND $command] {
    set comment [comment_above [info frame [expr {[info frame] - 1}]]]
    if {[llength $comment] > 0} {
      dict set ::reasons [signature COMMAND $args] $comment
    } elseif {"COMMAND" in $::exceptions} {
      error "COMMAND without a reason: $args"
    }
    uplevel 1 [list ::reasons_COMMAND {*}$args]
  }]
}
read_constraints
foreach command $explained {
  rename $command {}
  rename ::reasons_$command $command
}
read_spef -corner $corner $results_dir/final/$design_name.$corner.spef

# WRITE
set raw [file rootname $output].raw
file mkdir [file dirname $output]
write_sdc -digits 4 $raw

# REWRITE
# The driving cell loses its library name, repeats go, and each explained command gets
# its comment.
set reader [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  $reader eval [list proc $command args {lindex $args end}]
}
$reader eval [list proc signature {command words} $signature_body]
foreach command $explained {
  $reader eval [list proc $command args "signature $command \$args"]
}

set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
set statements {}
set statement ""
foreach line $lines {
  append statement $line "\n"
  if {[info complete $statement] && ![string match {*\\} $line]} {
    lappend statements [string trimright $statement "\n"]
    set statement ""
  }
}

# CLOCK REFERENCES
# A port delay given against a reference register becomes a plain delay on its clock,
# with that register's clock arrival at this corner folded in. The timer launches an
# input from the register's late arrival for -max and its early one for -min, and
# captures an output at the early arrival for -max and the late one for -min, so input
# delays add the arrival and output delays subtract it.
proc clock_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_pins $pin]
  set report [sta::redirect_string_end]
  if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) " $report -> early late] \
    || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no $clock arrival at $pin: $report"
  }
  list $early $late
}

set references {}
set resolved {}
foreach statement $statements {
  if {![string match "*-reference_pin*" $statement]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
      $statement -> direction value clock options pin ports]} {
    error "reference delay not understood: [string range $statement 0 200]"
  }
  set flags [lsort [regexp -all -inline -- {-\S+} $options]]
  if {$flags eq {-add_delay -max}} {
    set bound max
  } elseif {$flags eq {-add_delay -min}} {
    set bound min
  } else {
    error "reference delay without a single -max or -min: [string range $statement 0 200]"
  }
  if {![dict exists $references $clock]} {
    dict set references $clock [list $pin {*}[clock_arrival $pin $clock]]
  }
  lassign [dict get $references $clock] reference early late
  if {$pin ne $reference} {
    error "$clock delays name two reference registers, $reference and $pin"
  }
  switch $direction/$bound {
    input/max {set shift $late}
    input/min {set shift $early}
    output/max {set shift [expr {-$early}]}
    output/min {set shift [expr {-$late}]}
  }
  set number [format %.4f [expr {$value + $shift}]]
  dict set resolved $statement "set_${direction}_delay $number -clock \[get_clocks {$clock}\] ${options}$ports"
}
if {[dict size $references] == 0} {
  error "no port delay names a reference register"
}

set out [open $output.part w]
puts $out "# $design_name constraints, mode $mode, corner $corner_tag($corner), for the routed netlist and its $corner_tag($corner) SPEF"
puts $out "# Times in ps and loads in fF. Port delays include the clock arrival at the block's port registers at $corner_tag($corner):"
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $out [format "#   %s %.2f ps early and %.2f ps late (%s)" $clock $early $late $pin]
}
puts $out "# Inputs add the late arrival to -max and the early one to -min. Outputs take the early arrival off -max and the late one off -min."
set written {}
set used {}
foreach statement $statements {
  if {[regexp {^# (generated-by|libraries):} $statement]} {
    continue
  }
  regsub {^(set_driving_cell) -library \S+} $statement {\1} statement
  if {[string match "#*" $statement] || [string trim $statement] eq ""} {
    puts $out $statement
    continue
  }
  if {[dict exists $written $statement]} {
    continue
  }
  dict set written $statement 1
  if {[dict exists $resolved $statement]} {
    set statement [dict get $resolved $statement]
  }
  set command [lindex [split $statement " \\"] 0]
  if {$command in $explained} {
    set key [$reader eval $statement]
    if {[dict exists $reasons $key]} {
      puts $out [join [dict get $reasons $key] "\n"]
      dict set used $key 1
    } elseif {$command in $exceptions} {
      error "no recorded reason for: [string range $statement 0 200]"
    }
  }
  puts $out $statement
}
close $out
interp delete $reader

foreach key [dict keys $reasons] {
  if {![dict exists $used $key]} {
    error "[lindex $key 0] with a reason was not written: [lrange $key 1 2]"
  }
}
foreach pattern {at_mean_arrival reference_pin sdc.tcl {^source } /opt/} {
  set stream [open $output.part]
  set text [read $stream]
  close $stream
  if {[regexp -line -- $pattern $text]} {
    error "$output still holds $pattern"
  }
}
file rename -force $output.part $output
file delete $raw
puts "wrote $output with [dict size $used] explained commands"
