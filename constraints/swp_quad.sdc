# swp_quad constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# Clock
set clk_period [expr {$shift ? 40.0 : 8.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate every cell and net by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The top holds test_mode from u_test_mode_buf for the whole session: 1 in shift and capture, 0 otherwise.
set_case_analysis [expr {$mode in {shift capture}}] [get_ports test_mode]

# Scan inputs outside shift
if {!$shift} {
    # The tester holds scan_en low, so scan muxes and clock-gate test pins select the functional path.
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds the chain inputs, which carry data only while shifting.
    set_case_analysis 0 [get_ports scan_in*]
}

# Drivers and loads; the block's timing views leave the drivers to the top
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc set_port_budget {patterns budget} {
    global outside
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# Streams, four lanes
set_port_budget {rx_* tx_*} 5.0

# Frame buffer write and read channels
set_port_budget {fbw_* fbr_*} 5.0

# Buffer manager and cell links
set_port_budget {bm_* lk_*} 5.0

# Enqueue broadcast
set_port_budget {enq_*} 5.0

# Register bus
set_port_budget {rb_*} 5.0

# BIST, policer tick and partition number
set_port_budget {bist_* bag_tick quad_id*} 5.0

# Scan chains in shift
if {$shift} {
    set_port_budget {scan_in* scan_out* scan_en} 15.0
}

# Scan outputs outside shift, counted to the falling edge that opens their lockup latches
if {!$shift} {
    set_output_delay {*}$outside -clock_fall -max 5.0 [get_ports scan_out*]
    set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports scan_out*]
}

# Asynchronous reset
# rst_n clears the partition at once and is released by its own two-flop stage, so its paths are bounded by
# one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The partition takes rst_n as an asynchronous clear, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
