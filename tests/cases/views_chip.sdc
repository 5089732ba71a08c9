# Chip around swp_top, with one stream port each way

# Clocks: clk reaches the block through the chip's port, and mac_clk stands for the MAC's registers, whose
# latency the read-back sets from the block's sign-off
create_clock -name clk -period 8.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name mac_clk -period 8.0
set_clock_uncertainty -setup 0.25 [get_clocks {clk mac_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk mac_clk}]

# Stream budgets
set_input_delay -clock mac_clk -max 3.2 [get_ports rx_tdata0]
set_input_delay -clock mac_clk -min 0.0 [get_ports rx_tdata0]
set_output_delay -clock mac_clk -max 3.2 [get_ports tx_tdata0]
set_output_delay -clock mac_clk -min 0.0 [get_ports tx_tdata0]

# Drivers and loads, as the block's own constraints give them
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The block's timing views hold nominal delays: their clock-to-output arc at tx_tdata[0] is the block's delay with no
# derate. The chip therefore derates every cell and wire, the block's arcs included, by the 5% that the block's own
# constraints give for on-chip variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
