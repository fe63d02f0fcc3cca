source [file join [file dirname [info script]] settings.tcl]

# SCRATCH DATABASE
# The router rips up and rebuilds neighbours of the nets that it routes, whatever their wire type.
# In this scratch copy every other net therefore becomes a special net, whose wiring the router
# keeps as it is. The changed nets alone are routed here and then spliced into the patched DEF.
set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set stream [open $eco_dir/changed_nets.txt]
set changed_nets [split [string trim [read $stream]] \n]
close $stream
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires"
  }
}

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO: $held nets held with $shapes shapes, [llength $changed_nets] to route"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_route_layers
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $bottom_signal_layer \
  -top_routing_layer $top_signal_layer -verbose 1

foreach name $changed_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "changed net $name was not routed"
  }
}
write_def $eco_dir/rerouted.def
