set clk_period 1111
set ring_period 20000
set async_bound 1111
source [file join [file dirname [info script]] common.sdc]

# MODE
# Functional mode runs with the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the clock gates' test enable low
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
# Scan ports take 40% of their clock's period, the share that the ring has of its own.
array set budget {ord 445 rpt 500 tob 555 ring 8000 core_scan 444 ring_scan 8000}
source [file join [file dirname [info script]] ports.sdc]
