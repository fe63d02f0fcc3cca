include = ["signoff/kohala_ob_1g_eco1.limits.toml", "signoff/kohala_ob.design.toml"]
design = "design_1g_eco1.json"

[files]
synth = "build/1g/eco1/synth/kohala_ob.v"
def = "build/1g/eco1/layout/final.def"
gds = "build/1g/eco1/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The stitched chains keep their ports timed in func too, at 40% of each chain's clock period.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# FROZEN
# Release 1.2 is release 1.1.1's final database with one new gate in the credit counter's next state.
[frozen]
start = "build/1g/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The change is functional, so the netlist and logic items are left out, and it adds a cell, so base_layers is left out too. The new NAND2 stands where fill cell FILLER_450_2743 (DECAPx2, of the NAND2's width) stood, which was removed for it and is the only fill removed. The placement item does not count fill cells, and an except entry for the fill cell matches no change and fails, so none is given."

# ECO GOALS
# Set from the planned change: one new cell in place of one fill cell, nothing resized or moved,
# and only the nets whose pins change rerouted. Hold at FF stays at release 1.1.1's figure or
# better, and setup at SS within 2 ps of it.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

[[goal]]
figure = "hold_slack_ns"
min = 0.015107

[[goal]]
figure = "setup_slack_ns"
min = 0.035019
