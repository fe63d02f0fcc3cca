source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set scratch_dir [setting_from_env READBACK_DIR $results_dir/readback]
file mkdir $scratch_dir

# SCRATCH TOP
# One instance of the block in a die with 20 um to spare on every side.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $handoff_dir/$design_name.lef
set top_file $scratch_dir/scratch_top.v
set stream [open $top_file w]
puts $stream "module scratch_top ();\n  $design_name u_block ();\nendmodule"
close $stream
read_verilog $top_file
link_design scratch_top

set master [[ord::get_db] findMaster $design_name]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 20.0
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
set inst [[ord::get_db_block] findInst u_block]
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]

set findings {}
proc finding {text} {
  lappend ::findings $text
  puts "FAIL $text"
}

# OUTLINE
# The abstract must have the routed die's size.
set stream [open $results_dir/final.def]
set header [read $stream 4000]
close $stream
if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $header -> x0 y0 x1 y1]} {
  error "no DIEAREA in $results_dir/final.def"
}
regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
puts [format "outline %.3f x %.3f um, routed die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  finding "outline differs from the routed die"
}

# PINS
# Each pin must stand on its edge and layer, and the pins of an edge in the list's order
# from west to east.
set expected {}
set stream [open $handoff_dir/$design_name.pins]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge layer name
  lappend expected $name [list $edge $layer]
}
close $stream

set found {}
set pin_table [open $scratch_dir/lef_pins.tsv w]
puts $pin_table "pin\tedge\tlayer\tx_um\ty_um"
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes $geometry
    }
  }
  if {[llength $shapes] != 1} {
    finding "$name has [llength $shapes] shapes"
    continue
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  # Position in the scratch top, from the instance's origin
  set left [expr {[$box xMin] + [$shape xMin]}]
  set right [expr {[$box xMin] + [$shape xMax]}]
  set bottom [expr {[$box yMin] + [$shape yMin]}]
  set top [expr {[$box yMin] + [$shape yMax]}]
  if {$top == [$box yMax]} {
    set edge north
  } elseif {$bottom == [$box yMin]} {
    set edge south
  } elseif {$left == [$box xMin]} {
    set edge west
  } elseif {$right == [$box xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set x [expr {double($left + $right) / 2 / $dbu}]
  set y [expr {double($bottom + $top) / 2 / $dbu}]
  puts $pin_table [format "%s\t%s\t%s\t%.3f\t%.3f" $name $edge $layer $x $y]
  dict set found $name [list $edge $layer $x]
}
close $pin_table

dict for {name place} $expected {
  if {![dict exists $found $name]} {
    finding "$name is in the pin list but not in the abstract"
    continue
  }
  lassign [dict get $found $name] edge layer
  if {[list $edge $layer] ne $place} {
    finding "$name stands on $edge $layer, the list gives $place"
  }
}
dict for {name place} $found {
  if {![dict exists $expected $name]} {
    finding "$name is in the abstract but not in the pin list"
  }
}
foreach side {north south} {
  set listed {}
  dict for {name place} $expected {
    if {[lindex $place 0] eq $side && [dict exists $found $name]} {
      lappend listed [list $name [lindex [dict get $found $name] 2]]
    }
  }
  set previous -1
  foreach entry $listed {
    lassign $entry name x
    if {$x <= $previous} {
      finding "$name on the $side edge stands west of the pin before it in the list"
    }
    set previous $x
  }
  puts "$side edge: [llength $listed] pins in the list's order"
}
puts "pins: [dict size $found] signal pins in the abstract, [dict size $expected] in the list"

# SUPPLY PINS
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict incr layers [[$geometry getTechLayer] getName]
    }
  }
  puts "[$mterm getName]: $layers"
  if {[dict keys $layers] ne [list $supply_pin_layer]} {
    finding "[$mterm getName] has shapes on [dict keys $layers], expected only $supply_pin_layer"
  }
}

# OBSTRUCTIONS
# Every routing layer up to the mesh must be blocked over the whole outline, and the
# supply pin layer must stay open for the chip top to join the pins.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set covered {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set area [expr {double([$obstruction xMax] - [$obstruction xMin]) * ([$obstruction yMax] - [$obstruction yMin])}]
  dict set covered $name [expr {[dict exists $covered $name] ? [dict get $covered $name] + $area : $area}]
}
set outline_area [expr {double([$master getWidth]) * [$master getHeight]}]
foreach layer $blocked_layers {
  if {![dict exists $covered $layer]} {
    finding "no obstruction on $layer"
    continue
  }
  set share [expr {100.0 * [dict get $covered $layer] / $outline_area}]
  puts [format "obstruction %s: %.1f%% of the outline (sum of rectangles)" $layer $share]
  if {$share < 100.0} {
    finding [format "obstruction on %s covers only %.1f%%" $layer $share]
  }
}
if {[dict exists $covered $supply_pin_layer]} {
  finding "obstruction on the supply pin layer $supply_pin_layer"
} else {
  puts "no obstruction on $supply_pin_layer"
}
foreach layer [dict keys $covered] {
  if {$layer ni $blocked_layers && $layer ne $supply_pin_layer} {
    finding "obstruction on $layer, which the block does not use"
  }
}

if {[llength $findings] > 0} {
  error "[llength $findings] findings in the abstract"
}
puts "abstract read back: outline, [dict size $found] pins, supplies and obstructions as expected"
