# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so its own delays take twice the margin of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# DRIVE AND LOAD
# Timing views are written without the driver, which would otherwise be counted into every arc
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# RESETS
# async_bound, one core period of the grade, comes from the mode's file
# rst_n and ring_rst_n are asynchronous at the pins and go only to their two-flop synchronizers, so the wire gets a bound in place of an input delay
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check, because the synchronizer takes the reset at any edge
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE
set ring_sources [get_cells {u_ring.shadow* u_ring.commit_flag*}]
# The commit flag meets a two-flop synchronizer, and the shadow and its valid bit are captured only after the synchronized flag toggles, so these paths get a bound of one core period in place of a clock relation
set_max_delay $async_bound -ignore_clock_latency -from $ring_sources -to [get_clocks clk]
# No hold check, because the shadow holds still for the capture and the flag is sampled at any edge
set_false_path -hold -from $ring_sources -to [get_clocks clk]
