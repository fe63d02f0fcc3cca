# DERIVATIVE C, POWER RECOVERY
# Derivative C's tile, pins, constraints and margins (flow/grade_c.tcl, read first), on a netlist whose
# registers with a common enable have their clocks gated by synthesis. Settings that the breakdown
# of the logic's power in traffic asks for follow here.
