set clk_period 10000
set ring_period 10000
set async_bound 1111                ;# both grades
source [file join [file dirname [info script]] common.sdc]

# MODE
# Shift mode runs with the scan enable high
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate through its test enable
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
array set budget {ord 4000 rpt 4000 tob 4000 ring 4000 core_scan 4000 ring_scan 4000}
source [file join [file dirname [info script]] ports.sdc]
