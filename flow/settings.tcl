set_thread_count 8

# DESIGN
set design_name kohala_ob
set project_dir [file normalize [file join [file dirname [info script]] ..]]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set results_dir [setting_from_env RESULTS_DIR $project_dir/build/layout]
set reports_dir [setting_from_env REPORTS_DIR $results_dir/reports]
set netlist_file [setting_from_env SYNTH_NETLIST_FILES $project_dir/build/synth/$design_name.v]
# The speed grade: 900m, or 1g for the 1.0 GHz grade, whose settings come last
set grade [setting_from_env LAYOUT_GRADE 900m]
set grade_suffix [expr {$grade eq "900m" ? "" : "_$grade"}]
set sdc_file [setting_from_env SDC_FILE $project_dir/constraints/flow$grade_suffix.sdc]
# The sign-off constraints of a mode: the grade's own file where it has one
proc mode_sdc {mode} {
  set own $::project_dir/constraints/$mode$::grade_suffix.sdc
  if {[file exists $own]} {
    return $own
  }
  return $::project_dir/constraints/$mode.sdc
}
set pin_file $project_dir/flow/$design_name.pins
file mkdir $results_dir $reports_dir

# KIT
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set memory_list [setting_from_env MEMORY_LIST $project_dir/build/memories/memory_list.tsv]
set macro_masters {fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  set stream [open $memory_list]
  set found 0
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $master} {
      lappend macro_lefs [lindex $fields 5]
      lappend macro_libs [lindex $fields 6]
      set found 1
    }
  }
  close $stream
  if {!$found} {
    error "$master is not in the memory list $memory_list"
  }
}
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_rules $platform_dir/rcx_patterns.rules

# SLVT is held back for repair because the specification caps its share at 32%.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_SL}

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.6               ;# width over height, long edge north
set core_margin 2.16              ;# row and track period, so the core stays on both grids
set cell_area [setting_from_env CORE_CELL_AREA 7425]  ;# um2 of standard cells in the netlist at RTL freeze, which fixes the outline
set core_size {}                  ;# width and height in um where a tile fixes the outline, else the utilization does
set macro_halo 1.08
set bank_channel 10.0             ;# between the pin edges of a bank's two columns
set bank_outer_gap {}             ;# core edge to the outer banks in um, else all five gaps are equal
set macro_gap 2.16                ;# between stacked macros, so the lowest pin clears the macro below
set tap_distance 25
set pin_length 0.24

# POWER
set core_strap_pitch 2.16
set macro_strap_pitch 1.08
set upper_strap_pitch 10.8
set mesh_pitch 10.8
set mesh_width 1.6

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chain_count 16
set scan_ring_chain 15
set scan_flop_map {}
foreach flavour $vt_flavours {
  foreach size {1 2 3} {
    dict set scan_flop_map DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
    dict set scan_flop_map DFFLQNx${size}_ASAP7_75t_$flavour SDFLx${size}_ASAP7_75t_$flavour
  }
}
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 32
set scan_dir $results_dir/scan

# CLOCK TREE
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size {}         ;# registers a leaf buffer drives at most, else the tree builder's default
set clock_cluster_diameter {}     ;# span of a leaf cluster in um at most, else the tree builder's default
set hold_margin 10                ;# ps

# ROUTING
set bottom_signal_layer M2
set top_signal_layer M7
set signal_layers $bottom_signal_layer-$top_signal_layer
set clock_route_layers M4-$top_signal_layer
set supply_layers {M8 M9}
set supply_pin_layer M9
set global_route_adjustment 0.25

# FINISH
set ir_corner slow
set supply_voltage(slow) 0.63
set supply_voltage(fast) 0.77
set macro_power 0.002             ;# W per macro, the specification's estimate
set fill_cells {}
foreach flavour {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# GRADE
# The 1.0 GHz grade keeps the outline, pins, memories and grid, and changes the few settings in its own file.
# So does derivative C (c), which changes the outline and the bank positions for the compact tile.
# A configuration derived from another reads that one's settings first: c_lp reads grade_c.tcl
# and then grade_c_lp.tcl.
if {$grade ne "900m"} {
  set parts [split $grade _]
  for {set count 1} {$count <= [llength $parts]} {incr count} {
    set name [join [lrange $parts 0 [expr {$count - 1}]] _]
    set grade_settings $project_dir/flow/grade_$name.tcl
    if {![file exists $grade_settings]} {
      error "no settings for the grade $name"
    }
    source $grade_settings
  }
}

# STAGE PROCEDURES
# Port budgets in the constraints follow the tree once it is built, so stages from the
# clock tree on set this before the constraints are read.
set clock_tree_built 0

proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $::vt_flavours {
      set tag $::corner_tag($corner)
      set vt [expr {$flavour eq "SL" ? "SLVT" : "${flavour}VT"}]
      foreach file [glob $::lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
        if {![string match *FAKE* $file] && ![string match *_250407* $file]} {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach file $::macro_libs {
      read_liberty -corner $corner $file
    }
  }
}

# Warnings while the constraints are read (an object that matches nothing, a delay on a
# port of the wrong kind) stop the stage. A second reading in one session, after the
# clock tree, warns of the delays that it replaces, so it is not held to that.
proc read_constraints {{strict 1}} {
  if {![file exists $::sdc_file]} {
    error "constraints $::sdc_file not found"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $::sdc_file} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error $message
  }
  # The kit's fast RVT library lacks a few arcs (STA-1122), which the timer may report
  # while the constraints are read. That is no fault of the constraints.
  set warnings {}
  foreach line [split $report "\n"] {
    if {[regexp {WARNING|Warning} $line] && ![regexp {STA-1122} $line]} {
      lappend warnings $line
    }
  }
  if {$strict && [llength $warnings] > 0} {
    error "constraints $::sdc_file read with warnings"
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# An input that the constraints bound by set_max_delay alone (the asynchronous resets)
# has no input delay, so check_setup names it and the registers that it feeds. Such
# findings pass, and every other one stops the stage.
proc check_constraints {} {
  report_worst_slack -max
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  puts -nonewline $report
  set section ""
  set bounded {}
  set findings {}
  set endpoints {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "input port* missing set_input_delay" $section]} {
      sta::redirect_string_begin
      report_checks -from [get_ports $name] -path_delay max -format full
      set path [sta::redirect_string_end]
      if {[regexp {max_delay} $path]} {
        lappend bounded $name
      } else {
        lappend findings "$name: $section"
      }
    } elseif {[string match "unconstrained endpoint*" $section]} {
      lappend endpoints $name
    } else {
      lappend findings "$name: $section"
    }
  }
  if {[llength $endpoints] > 0} {
    set reached {}
    if {[llength $bounded] > 0} {
      foreach pin [get_fanout -from [get_ports $bounded] -endpoints_only] {
        lappend reached [get_full_name $pin]
      }
    }
    foreach endpoint $endpoints {
      if {$endpoint ni $reached} {
        lappend findings "$endpoint: unconstrained endpoint"
      }
    }
  }
  if {[llength $findings] > 0} {
    error "check_setup: [lrange $findings 0 9]"
  }
  if {[llength $bounded] > 0} {
    puts "bounded by set_max_delay alone: $bounded"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins off their net, such as [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::results_dir/$stage.odb
  read_constraints
}

proc save_stage {stage {with_def 0}} {
  write_db $::results_dir/$stage.odb
  if {$with_def} {
    write_def $::results_dir/$stage.def
  }
}
