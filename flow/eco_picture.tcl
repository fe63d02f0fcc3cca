source [file join [file dirname [info script]] settings.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set picture_dir $results_dir/pictures
file mkdir $picture_dir

# WINDOW
# The finish stage lists the new cells, the rerouted wires and the other cells on those nets as
# marks in um, which scripts/mark_picture.py draws over the picture, since batch mode draws no
# selection. The window is centred on the new cells.
set marks [open $eco_dir/marks.tsv]
set new_boxes {}
while {[gets $marks line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "new"} {
    lappend new_boxes [lrange $fields 2 5]
  }
}
close $marks
if {[llength $new_boxes] == 0} {
  error "no new cell in $eco_dir/marks.tsv"
}
lassign [lindex $new_boxes 0] x_min y_min x_max y_max
set centre_x [expr {($x_min + $x_max) / 2}]
set centre_y [expr {($y_min + $y_max) / 2}]

# VIEWS
# Around the new cells the signal wiring is hidden, so that the highlighted nets and cells stand out.
# The window is kept inside the die.
set die [$block getDieArea]
set half_width 6.0
set half_height 3.5
set left [expr {max(double([$die xMin]) / $dbu, min($centre_x - $half_width, double([$die xMax]) / $dbu - 2 * $half_width))}]
set bottom [expr {max(double([$die yMin]) / $dbu, min($centre_y - $half_height, double([$die yMax]) / $dbu - 2 * $half_height))}]
set area [list $left $bottom [expr {$left + 2 * $half_width}] [expr {$bottom + 2 * $half_height}]]
set hidden {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $option false]
}
set stream [open $picture_dir/eco_area.tsv w]
puts $stream [join [concat area - $area] \t]
close $stream
save_image -area $area -width 1400 {*}$hidden $picture_dir/eco.png
