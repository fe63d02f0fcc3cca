include = ["signoff/kohala_ob.limits.toml", "signoff/kohala_ob.design.toml"]
design = "design.json"

[files]
synth = "build/synth/kohala_ob.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
