include = ["signoff/kohala_ob_c.limits.toml", "signoff/kohala_ob.design.toml"]
design = "design_eco1.json"

# Derivative C: release 1.2's function at 900 MHz in the compact tile. The design file, its patched
# sources and the synthesized netlist are the 900 MHz grade's release 1.2 ones; the layout is new.
# Its power is measured over the whole workload run. With -D synth=build/c_lp/synth
# -D layout=build/c_lp/layout the same measurement reads the power-recovery layout.
[vars]
synth = "build/eco1/synth"
layout = "build/c/layout"

[files]
synth = "$synth/kohala_ob.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
