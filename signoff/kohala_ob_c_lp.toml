include = ["signoff/kohala_ob_c_lp.limits.toml", "signoff/kohala_ob.design.toml"]
design = "design_eco1.json"

# Derivative C, power recovery: release 1.2's function at 900 MHz in the compact tile, with the
# logic's power in traffic cut. The design file and its patched sources are the 900 MHz grade's
# release 1.2 ones; the netlist is synthesized from them with clock gating, and the layout is this
# configuration's own. The baseline is the same configuration on release 1.3's netlist and layout:
# -D synth=build/eco1/synth -D layout=build/c/layout.
[vars]
layout = "build/c_lp/layout"
synth = "build/c_lp/synth"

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

# LOGIC POWER TARGET
# 90% of the baseline: release 1.3's netlist and layout gave logic_power_mw = 10.555 mW in traffic
# (run r21, the baseline, at commit 7540d67), so the bound is 9.4995 mW.
[[goal]]
figure = "logic_power_mw"
max = 9.4995
