source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set changed_nets {}

# EDIT
set edits {}
set stream [open $::env(ECO_EDIT)]
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    lappend edits [split $line "\t"]
  }
}
close $stream
if {[llength $edits] == 0} {
  error "the edit $::env(ECO_EDIT) is empty"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc touch_net {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

# FILL UNDER A NEW CELL
# The database is filled, so a new cell takes the place of a run of abutting fill cells in one
# row, as near as possible to the pins that it joins. A run as wide as the cell is taken before
# a wider one, whose gap is filled again.
proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

proc fill_runs {width x y radius} {
  set runs {}
  set box [odb::new_Rect [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
  set fills {}
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] < [$box xMin] || [$bbox xMin] > [$box xMax] ||
        [$bbox yMax] < [$box yMin] || [$bbox yMin] > [$box yMax]} {
      continue
    }
    lappend fills [list [$bbox yMin] [$bbox xMin] [$bbox xMax] $inst]
  }
  set fills [lsort -index 0 -integer [lsort -index 1 -integer $fills]]
  set count [llength $fills]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $fills $first] row x0 x1 inst
    set members [list $inst]
    set end $x1
    set next [expr {$first + 1}]
    while {$end - $x0 < $width && $next < $count} {
      lassign [lindex $fills $next] next_row next_x0 next_x1 next_inst
      if {$next_row != $row || $next_x0 != $end} {
        break
      }
      lappend members $next_inst
      set end $next_x1
      incr next
    }
    if {$end - $x0 >= $width} {
      set centre_x [expr {$x0 + $width / 2}]
      set centre_y [expr {$row + [[[lindex $members 0] getBBox] getDY] / 2}]
      set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
      set spare [expr {$end - $x0 - $width}]
      lappend runs [list [expr {$spare > 0}] [llength $members] $distance $x0 $row $members]
    }
  }
  return [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $runs]]]
}

set removed_fill {}
set added_cells {}
foreach edit $edits {
  set kind [lindex $edit 0]
  if {$kind eq "add"} {
    lassign $edit kind name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "instance $name is already in the database"
    }

    # Pins to join: the new cell's input nets and the pin that its output takes over
    set pins_x {}
    set pins_y {}
    foreach connection $connections {
      lassign [split $connection =] pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst_box [[$iterm getInst] getBBox]
        lappend pins_x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        lappend pins_y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      }
    }
    foreach other $edits {
      if {[lindex $other 0] eq "connect"} {
        set inst_box [[$block findInst [lindex $other 1]] getBBox]
        foreach repeat {1 2 3} {
          lappend pins_x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
          lappend pins_y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        }
      }
    }
    set target_x [expr {int([tcl::mathop::+ {*}$pins_x] / [llength $pins_x])}]
    set target_y [expr {int([tcl::mathop::+ {*}$pins_y] / [llength $pins_y])}]

    set runs [fill_runs [$master getWidth] $target_x $target_y [expr {5 * $dbu}]]
    if {[llength $runs] == 0} {
      error "no fill run of [$master getWidth] dbu within 5 um of the pins of $name"
    }
    lassign [lindex $runs 0] wider count distance x y members
    set orient [[lindex $members 0] getOrient]
    set member_names [lmap fill $members {$fill getName}]
    foreach fill $members {
      lappend removed_fill [list [$fill getName] [[$fill getMaster] getName]]
      odb::dbInst_destroy $fill
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added_cells $name
    puts [format "ECO: %s %s at (%.3f, %.3f) %s, %.2f um from the pins' centre, in place of %s" \
      $name $master_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
      [expr {double($distance) / $dbu}] [join $member_names " "]]

    foreach connection $connections {
      lassign [split $connection =] pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master_name has no pin $pin"
      }
      $iterm connect $net
      touch_net $net
    }
  } elseif {$kind eq "connect"} {
    lassign $edit kind inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "instance $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      touch_net $old_net
      $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch_net $net
    puts "ECO: $inst_name/$pin from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}] to $net_name"
  } else {
    error "unknown edit $kind"
  }
}

# WIRES OF THE CHANGED NETS
foreach name $changed_nets {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# GAPS
# Only the gap beside a new cell is empty, so the filler fills that alone.
set fill_before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_before [$inst getName]
  }
}
set fill_before [lsort $fill_before]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# RECORD
set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join $changed_nets \n]
close $stream
set stream [open $eco_dir/removed_fill.txt w]
foreach fill $removed_fill {
  puts $stream [join $fill \t]
}
close $stream
set new_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst] && [lsearch -exact -sorted $fill_before [$inst getName]] < 0} {
    lappend new_fill [$inst getName]
  }
}
set stream [open $eco_dir/added_cells.txt w]
puts $stream [join [concat $added_cells $new_fill] \n]
close $stream
puts "ECO: nets to route: $changed_nets"
puts "ECO: fill removed [llength $removed_fill], cells added [llength $added_cells], fill added [llength $new_fill]"

write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def
