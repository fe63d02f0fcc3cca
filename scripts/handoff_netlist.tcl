source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [setting_from_env LAYOUT_THREADS 4]

set output [setting_from_env HANDOFF_NETLIST $results_dir/handoff/$design_name.lvs.v]
read_db $results_dir/final.odb

# CELLS
# The kit's netlists give the decaps devices and the taps an empty body, so both stay
# for LVS. The plain fillers have no body there and are left out.
set left_out {}
set kept {}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  if {[regexp {^FILLER(xp5)?_ASAP7_75t_} $master]} {
    lappend left_out "$master $count"
  } elseif {[regexp {^(DECAP|TAPCELL)} $master]} {
    lappend kept "$master $count"
  }
}
if {[llength $kept] == 0} {
  error "final.odb holds no taps or decaps"
}

# NETLIST
set partial $output.part
file mkdir [file dirname $output]
write_verilog -include_pwr_gnd -remove_cells [lmap entry $left_out {lindex $entry 0}] $partial
set stream [open $partial]
set text [read $stream]
close $stream
set out [open $output w]
puts $out "// $design_name, routed, scan stitched, with supplies, for LVS"
puts $out "// kept: [join [lsort $kept] {, }]"
puts $out "// left out: [join [lsort $left_out] {, }]"
puts -nonewline $out $text
close $out
file delete $partial
puts "wrote $output: [dict size $counts] masters, left out [llength $left_out]"
