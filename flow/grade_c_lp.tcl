# DERIVATIVE C, POWER RECOVERY
# Derivative C's tile, pins, constraints and margins (flow/grade_c.tcl, read first), on a netlist whose
# registers with a common enable have their clocks gated by synthesis. Settings that the breakdown
# of the logic's power in traffic asks for follow here.

# CLOCK TREE
# No leaf net takes registers on both sides of a macro column: release 1.3's slowest clock pins sat
# on leaf nets of bank 2 that crossed its east column, and the gated netlist's first layout had 96
# leaf nets across a column (flow/cts.tcl, section LEAVES ACROSS MACRO COLUMNS).
set clock_leaf_columns 1
