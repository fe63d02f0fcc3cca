source [file join [file dirname [info script]] settings.tcl]

# CONGESTION MAP AT GLOBAL ROUTE
# The route stage's first global route, run again on the placement after the clock tree with the
# flow's layers and adjustment, writes its route guides, from which scripts/congestion_map.py
# draws each layer's use of its tracks.
set clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $reports_dir/congestion_map.rpt
write_guides $reports_dir/global_route.guide
