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
