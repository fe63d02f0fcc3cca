set clk_period 1000
set ring_period 20000
set async_bound 1000
source [file join [file dirname [info script]] common.sdc]

# MODE
# Functional mode runs with the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the clock gates' test enable low
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
# The interfaces keep their budgets in ps from the 900 MHz grade, since the senders' and receivers' share of each path does not shrink with the period.
# Scan ports take 40% of their clock's period, the share that the ring has of its own.
array set budget {ord 445 rpt 500 tob 555 ring 8000 core_scan 400 ring_scan 8000}
source [file join [file dirname [info script]] ports.sdc]
