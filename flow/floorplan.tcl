source [file join [file dirname [info script]] settings.tcl]

# NETLIST
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist_file
link_design $design_name
read_constraints

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}
if {$cell_area eq ""} {
  set cell_area $netlist_cell_area
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# The height is kept on the 2.16 um grid, where rows (0.27) and M4 tracks (0.048) meet,
# so that stacked macros keep their pins on track. The width is kept on the 0.432 um
# grid of sites and tracks.
set core_height [expr {2.16 * round(sqrt($core_area / $core_aspect) / 2.16)}]
set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]
# A tile that the chip floorplan gives fixes the core instead.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts [format "tile core %.3f x %.3f um: netlist cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
    $core_width $core_height $netlist_cell_area $macro_area \
    [expr {100.0 * ($netlist_cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.2f x %.2f um: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# OUTLINE
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANK MACROS
# The banks are spread evenly from west to east. In each bank u_ram0 to u_ram2 form the
# west column and u_ram3 to u_ram5 the east column, from north to south, and the west
# column is mirrored (MY) so that both pin edges face the channel.
set bank_order {
  u_match0 u_bank_bid
  u_match0 u_bank_ask
  u_match1 u_bank_ask
  u_match1 u_bank_bid
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 24} {
  error "expected 24 bank macros, found [llength $macros]"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set bank_width [expr {2 * $macro_width + $bank_channel}]
set bank_gap [expr {($core_width - 4 * $bank_width) / 5.0}]
set outer_gap $bank_gap
# With an outer gap set, the outer banks stand that far from the core's edges and the three
# gaps between banks share the rest equally.
if {$bank_outer_gap ne ""} {
  set outer_gap $bank_outer_gap
  set bank_gap [expr {($core_width - 4 * $bank_width - 2 * $outer_gap) / 3.0}]
}
puts [format "banks %.3f um wide, %.3f um from the core's edges and %.3f um apart" $bank_width $outer_gap $bank_gap]

set bank_index 0
foreach {engine bank} $bank_order {
  set bank_x [expr {$core_margin + $outer_gap + $bank_index * ($bank_width + $bank_gap)}]
  for {set ram 0} {$ram < 6} {incr ram} {
    set pattern "^${engine}\[./\]${bank}\[./\]u_ram${ram}\[./\]u_macro$"
    set found {}
    foreach inst $macros {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "no single macro matches $pattern"
    }
    set column [expr {$ram / 3}]
    set level [expr {2 - $ram % 3}]
    set x [expr {$bank_x + $column * ($macro_width + $bank_channel)}]
    set y [expr {$core_margin + $level * ($macro_height + $macro_gap)}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation
  }
  incr bank_index
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# PINS
# Pins are spread evenly along the north edge. The south pins share the gap in the
# middle of the bank row, so the clock root is reached without crossing a bank.
proc snap_to_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origins [$grid getGridX]
  set pitch [expr {double([lindex $origins 1] - [lindex $origins 0]) / $dbu}]
  set offset [expr {double([lindex $origins 0]) / $dbu}]
  return [expr {$offset + $pitch * round(($coordinate - $offset) / $pitch)}]
}

set pins(north) {}
set pins(south) {}
set pin_stream [open $pin_file]
while {[gets $pin_stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {north south}} {
    error "cannot read pin list line '$line'"
  }
  lappend pins([lindex $line 0]) [lrange $line 1 2]
}
close $pin_stream
set listed [expr {[llength $pins(north)] + [llength $pins(south)]}]
if {$listed != [llength [$block getBTerms]]} {
  error "pin list holds $listed pins, the netlist [llength [$block getBTerms]]"
}

set bank_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == round($core_margin * $dbu)} {
    lappend bank_edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set bank_edges [lsort -real -index 0 $bank_edges]
set middle [expr {$core_margin + $core_width / 2}]
set south_span {}
for {set index 1} {$index < [llength $bank_edges]} {incr index} {
  set west [lindex $bank_edges [expr {$index - 1}] 1]
  set east [lindex $bank_edges $index 0]
  if {$west <= $middle && $middle <= $east} {
    set south_span [list [expr {$west + $macro_halo}] [expr {$east - $macro_halo}]]
  }
}
if {$south_span eq ""} {
  error "no gap between banks at the middle of the south edge"
}

set spans(north) [list $core_margin [expr {$core_margin + $core_width}]]
set spans(south) $south_span
set edge_y(north) $die_height
set edge_y(south) 0
foreach edge {north south} {
  lassign $spans($edge) west east
  set step [expr {($east - $west) / [llength $pins($edge)]}]
  set index 0
  foreach pin $pins($edge) {
    lassign $pin layer name
    set x [snap_to_track $layer [expr {$west + ($index + 0.5) * $step}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $edge_y($edge)] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    incr index
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan 1
