source [file join [file dirname [info script]] settings.tcl]

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through clock gates, buffers and inverters to its port.
proc clock_port {net} {
  global clock_port_of_net
  set start $net
  while {![info exists clock_port_of_net([$net getName])]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_port_of_net([$net getName]) [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$start getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$start getName] passes $master_name ([$driver getName])"
    }
  }
  set clock_port_of_net([$start getName]) $clock_port_of_net([$net getName])
  return $clock_port_of_net([$net getName])
}

# Placement may have resized scan flops to drives outside the swap map.
set scan_master_pattern {^SDF[HL]x[0-9]+_ASAP7_75t_}
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![regexp $scan_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}
puts "scan flops: [llength $flops(clk)] on clk, [llength $flops(ring_clk)] on ring_clk"

# CHAIN ORDER
# Flops are ordered along a serpentine of horizontal bands and cut into chains of equal
# length, so each chain covers one compact stretch of the die.
set band_height [expr {round(5.4 * $dbu)}]
proc serpentine {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops [serpentine $flops(clk) $band_height]
set core_chains [expr {$scan_chain_count - 1}]
set chain_of {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  dict set chain_of $chain clk [lrange $core_flops $first $last]
}
dict set chain_of $scan_ring_chain ring_clk [serpentine $flops(ring_clk) $band_height]

# A chain that ends on a synchronizer's first stage would let the crossing reach the
# scan output, so such a flop is moved one place up its chain.
set first_stage_pattern {(^|[./])stage1(\\?\[|\$|$)}
dict for {chain entry} $chain_of {
  dict for {clock members} $entry {
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [regexp $first_stage_pattern [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end == 0 && [regexp $first_stage_pattern [[lindex $members 0] getName]]} {
      error "chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    dict set chain_of $chain $clock $members
  }
}

# STITCHING
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# The top ties its scan outputs low. The tie is cut, and a buffer drives each output
# from the last flop of its chain.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  set net [odb::dbNet_create $block "${name}_chain"]
  $bterm connect $net
  if {[llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  return $net
}

set output_buffer [$db findMaster BUFx2_ASAP7_75t_R]
file mkdir $scan_dir
set chain_list [open $scan_dir/chains.txt w]
puts $chain_list "# Scan chains of $design_name, written by flow/scan_stitch.tcl (chain_N.txt lists each from scan_in)"
puts $chain_list "# chain clock length inverting scan_in scan_out first last"
dict for {chain entry} $chain_of {
  dict for {clock members} $entry {
    set previous [port_net "scan_in\[$chain\]"]
    set order [open $scan_dir/chain_$chain.txt w]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $order [$inst getName]
    }
    close $order

    set out_net [free_output_port "scan_out\[$chain\]"]
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    # SDFH has only QN, so every flop inverts the shifted bit
    set length [llength $members]
    set inverting [expr {$length % 2 ? "yes" : "no"}]
    puts $chain_list "$chain $clock $length $inverting scan_in\[$chain\] scan_out\[$chain\] [[lindex $members 0] getName] [$last getName]"
  }
}
close $chain_list

# SCAN ENABLE TREE
# Enable pins are split by location into clusters of at most scan_enable_fanout, each
# driven by a buffer at its centre, and the buffers are clustered again up to the port.
proc split_by_location {sinks} {
  global scan_enable_fanout
  if {[llength $sinks] <= $scan_enable_fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list $sink {*}[lrange [$sink getAvgXY] 1 2]]
  }
  set sorted {}
  foreach item [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $sorted $half end]]]
}

set enable_net [port_net scan_en]
set sinks {}
foreach entry $flops(clk) {
  lappend sinks [[lindex $entry 0] findITerm SE]
}
foreach entry $flops(ring_clk) {
  lappend sinks [[lindex $entry 0] findITerm SE]
}
# Clock gates that synthesis added have their scan enable tied low. They open with the registers'
# scan enable, so that the chains shift through the registers behind them. A tie cell that then
# drives nothing goes.
# The RTL's own gates take test_mode there and stay as they are.
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no scan enable"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $pin
      dict set ties [[$iterm getInst] getName] $net
    }
  }
}
puts "scan enable: [llength $sinks] pins"
set enable_buffer_master [$db findMaster $scan_enable_buffer]
set level 0
set enable_buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set next_sinks {}
  set cluster_index 0
  foreach cluster [split_by_location $sinks] {
    set buffer [odb::dbInst_create $block $enable_buffer_master "scan_en_buffer_${level}_$cluster_index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$cluster_index"]
    set x 0
    set y 0
    foreach sink $cluster {
      $sink connect $net
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend next_sinks [$buffer findITerm A]
    incr cluster_index
    incr enable_buffers
  }
  set sinks $next_sinks
  incr level
}
foreach sink $sinks {
  $sink connect $enable_net
}
puts "scan enable: $enable_buffers buffers in $level levels"
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    puts "scan enable: tie cell $name removed"
  }
}
global_connect

# LEGALIZATION
# The stitched placement is the one that CI judges, so it is made legal here.
detailed_placement
check_placement -verbose

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/scan_stitch_$net.rpt
}
check_constraints
foreach inst [$block getInsts] {
  if {[regexp $scan_master_pattern [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "scan flop [$inst getName] has no $pin"
      }
    }
  }
}

save_stage scan_stitch 1
write_verilog $results_dir/scan_stitch.v
