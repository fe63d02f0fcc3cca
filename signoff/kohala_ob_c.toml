include = ["signoff/kohala_ob_c.limits.toml", "signoff/kohala_ob.design.toml"]
design = "design_eco1.json"

# Derivative C: release 1.2's function at 900 MHz in the compact tile. The design file, its patched
# sources and the synthesized netlist are the 900 MHz grade's release 1.2 ones; the layout is new.
[files]
synth = "build/eco1/synth/kohala_ob.v"
def = "build/c/layout/final.def"
gds = "build/c/layout/final.gds"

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
