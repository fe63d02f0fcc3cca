source [file join [file dirname [info script]] settings.tcl]

load_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
proc root_clock_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# MACRO CLOCK PINS OFF
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, which costs hold buffers at every macro input. Their clock pins are taken
# off the net here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lassign [root_clock_net [$iterm getNet]] root root_driver
    if {$root_driver ne ""} {
      error "clock of [$inst getName] comes from [$root_driver getName]"
    }
    lappend macro_clocks $iterm [$root getName]
    $iterm disconnect
  }
}

# TREE
set_wire_rc -clock -layer $clock_layer
set cluster_args {}
if {$clock_cluster_size ne ""} {
  lappend cluster_args -sink_clustering_size $clock_cluster_size
}
if {$clock_cluster_diameter ne ""} {
  lappend cluster_args -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cluster_args \
  {*}[setting_from_env CTS_ARGS ""]

# LEAVES ACROSS MACRO COLUMNS
# The tree builder clusters registers by distance alone, so a leaf net may take registers on both
# sides of a macro column in the bank band, and its wire then runs over or round the column. Where
# clock_leaf_columns is set, the registers of such a net on the far side of the column from its
# buffer move to the nearest leaf on that side under the same root (the same clock gate, or none),
# if it drives fewer than clock_leaf_fanout registers with them; else to a copy of the buffer,
# placed among them and fed from the same net. Leaves that a clock gate drives itself stay.
if {$clock_leaf_columns} {
  set halo [expr {round($macro_halo * $dbu)}]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    set top [expr {[$box yMax] + $halo}]
    if {![dict exists $columns $key] || [dict get $columns $key] < $top} {
      dict set columns $key $top
    }
  }
  set band_top [tcl::mathfunc::max {*}[dict values $columns]]
  # Whether registers in the bank band from x = lo to hi lie on both sides of a column
  proc straddles {columns lo hi} {
    if {$lo eq "" || $hi eq ""} {
      return 0
    }
    foreach key [dict keys $columns] {
      lassign $key x0 x1
      if {$lo < $x0 && $hi > $x1} {
        return 1
      }
    }
    return 0
  }
  # A move can leave a leaf across another column, so the search runs until no leaf crosses one,
  # three times at most.
  set split 0
  set joined 0
  set moved 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved_before $moved
    # Every leaf, a net that a buffer drives and that drives no buffer: its net, buffer, root and
    # place, and the count of pins that it drives. Only registers move.
    set leaf_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set count 0
      set inner 0
      set min_x ""
      set max_x ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set inner 1
        } else {
          incr count
          lassign [$iterm getAvgXY] found x y
          if {$y >= $band_top} {
            continue
          }
          if {$min_x eq "" || $x < $min_x} {
            set min_x $x
          }
          if {$max_x eq "" || $x > $max_x} {
            set max_x $x
          }
        }
      }
      if {$driver eq "" || $inner || ![regexp {^BUF} [[$driver getMaster] getName]] || $count < 1} {
        continue
      }
      lassign [root_clock_net [[$driver findITerm A] getNet]] root root_driver
      lassign [$driver getLocation] x y
      dict set leaf_nets [$net getName] [list $net $driver [$root getName] $x $y $count $min_x $max_x]
    }
    foreach name [dict keys $leaf_nets] {
      lassign [dict get $leaf_nets $name] net driver root driver_x driver_y count min_x max_x
      dict for {key top} $columns {
        lassign $key x0 x1
        set west {}
        set east {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
          }
          lassign [$iterm getAvgXY] found x y
          if {$y >= $top} {
            continue
          }
          if {$x < $x0} {
            lappend west $iterm
          } elseif {$x > $x1} {
            lappend east $iterm
          }
        }
        if {[llength $west] == 0 || [llength $east] == 0} {
          continue
        }
        set far_west [expr {$driver_x > $x1}]
        set far [expr {$far_west ? $west : $east}]
        set sum_x 0
        set sum_y 0
        foreach sink $far {
          lassign [$sink getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        set far_x [expr {$sum_x / [llength $far]}]
        set far_y [expr {$sum_y / [llength $far]}]
        set far_min ""
        set far_max ""
        foreach sink $far {
          lassign [$sink getAvgXY] found x y
          set far_min [expr {$far_min eq "" ? $x : min($far_min, $x)}]
          set far_max [expr {$far_max eq "" ? $x : max($far_max, $x)}]
        }
        set best ""
        dict for {other entry} $leaf_nets {
          lassign $entry other_net other_driver other_root x y other_count other_min other_max
          if {$other eq $name || $other_root ne $root || $other_count + [llength $far] > $clock_leaf_fanout} {
            continue
          }
          # The leaf's buffer lies on the far side, and with the moved registers it crosses no column.
          if {($far_west && $x >= $x0) || (!$far_west && $x <= $x1)} {
            continue
          }
          set lo [expr {$other_min eq "" ? $far_min : min($other_min, $far_min)}]
          set hi [expr {$other_max eq "" ? $far_max : max($other_max, $far_max)}]
          if {[straddles $columns $lo $hi]} {
            continue
          }
          set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
          }
        }
        if {$best ne ""} {
          set other [lindex $best 1]
          set target [lindex [dict get $leaf_nets $other] 0]
          lassign [dict get $leaf_nets $other] other_net other_driver other_root x y other_count other_min other_max
          set other_count [expr {$other_count + [llength $far]}]
          set other_min [expr {$other_min eq "" ? $far_min : min($other_min, $far_min)}]
          set other_max [expr {$other_max eq "" ? $far_max : max($other_max, $far_max)}]
          dict set leaf_nets $other [list $other_net $other_driver $other_root $x $y $other_count $other_min $other_max]
          incr joined
        } else {
          set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_column_$split"]
          set target [odb::dbNet_create $block "clknet_column_$split"]
          $target setSigType CLOCK
          [$copy findITerm A] connect [[$driver findITerm A] getNet]
          [$copy findITerm Y] connect $target
          $copy setLocation $far_x $far_y
          $copy setPlacementStatus PLACED
          incr split
        }
        foreach sink $far {
          $sink disconnect
          $sink connect $target
        }
        incr moved [llength $far]
        break
      }
    }
    if {$moved == $moved_before} {
      break
    }
  }
  puts "clock leaves across macro columns: $moved registers moved, $joined times to a leaf on their side, $split times to a copy"
}

# MACRO CLOCK PINS ON
# Each macro is tried on the leaf net of each of its three nearest register leaves, and
# on a buffer of its own beside the clock pin fed from that leaf net or from the net above
# it. The place whose arrival comes nearest to that of the leaf's registers is kept.
# Leaves behind a clock gate are never taken.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lassign [root_clock_net [$output getNet]] root root_driver
  if {$root_driver eq ""} {
    lappend leaves [list $inst [$root getName] [lindex $registers 0] {*}[$inst getLocation]]
  }
}

proc pin_arrival {iterm} {
  estimate_parasitics -placement
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set macro_index 0
foreach {iterm clock_net} $macro_clocks {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "clock pin of [$macro getName] has no shape"
  }
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf leaf_buffer root register x y
    if {$root eq $clock_net} {
      lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf_buffer $register]
    }
  }
  if {[llength $nearest] == 0} {
    error "no register leaf of $clock_net for [$macro getName]"
  }
  set nearest [lrange [lsort -integer -index 0 $nearest] 0 2]

  set buffer [odb::dbInst_create $block [[lindex $nearest 0 1] getMaster] "clkbuf_macro_$macro_index"]
  set own_net [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $own_net setSigType CLOCK
  [$buffer findITerm Y] connect $own_net
  set offset [expr {round(2.0 * $dbu)}]
  set x [expr {[$macro getOrient] eq "MY" ? $pin_x + $offset : $pin_x - $offset - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED

  set best ""
  foreach candidate $nearest {
    lassign $candidate distance leaf_buffer register
    set leaf_net [[$leaf_buffer findITerm Y] getNet]
    set upper_net [[$leaf_buffer findITerm A] getNet]
    set target [pin_arrival $register]
    foreach {feed via_buffer} [list $leaf_net 0 $leaf_net 1 $upper_net 1] {
      if {$via_buffer} {
        [$buffer findITerm A] connect $feed
        $iterm connect $own_net
      } else {
        $iterm connect $feed
      }
      set error [expr {abs([pin_arrival $iterm] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $feed $via_buffer]
      }
      $iterm disconnect
      [$buffer findITerm A] disconnect
    }
  }
  lassign $best error feed via_buffer
  if {$via_buffer} {
    [$buffer findITerm A] connect $feed
    $iterm connect $own_net
  } else {
    $iterm connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_net
  }
  puts [format "%s on %s%s, %.1f ps from its registers" [$macro getName] [$feed getName] \
    [expr {$via_buffer ? " by its own buffer" : ""}] $error]
  incr macro_index
}
global_connect
detailed_placement

# TIMING REPAIR
set clock_tree_built 1
read_constraints 0
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts 1
