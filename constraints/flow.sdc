set clk_period 1111
set ring_period 20000
set async_bound 1111
source [file join [file dirname [info script]] common.sdc]

# MODE
# scan_en and test_mode have no case analysis here, so that placement and repair time the shift paths and fix their hold.

# PORT BUDGETS
array set budget {ord 445 rpt 500 tob 555 ring 8000 core_scan 444 ring_scan 8000}
source [file join [file dirname [info script]] ports.sdc]

# SCAN AND TEST ACROSS CLOCKS
# scan_en and test_mode carry a delay on each clock, and each register must see them only against its own clock, since the functional periods share no edge
set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
# The same holds from the core clock's delay to the ring's registers and clock gate
set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
