# swp_top constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# Clocks
set clk_period [expr {$shift ? 40.0 : 8.0}]
set reg_clk_period [expr {$shift ? 40.0 : 20.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk tck}]

# Derate every cell and net by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The TAP holds test mode through the kept buffer for the whole session: 1 in shift and capture, 0 otherwise.
set_case_analysis [expr {$mode in {shift capture}}] [get_pins u_test_mode_buf/X]

# Scan and test inputs outside shift
if {!$shift} {
    # The tester holds scan_en low, so scan muxes and clock-gate test pins select the functional path.
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds the chain inputs, which carry data only while shifting.
    set_case_analysis 0 [get_ports scan_in*]
}

# Drivers and loads; the block's timing views leave the drivers to the chip
if {![info exists ::env(BLOCK_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc set_port_budget {clock patterns budget} {
    set outside [at_mean_arrival $clock]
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

# MAC streams on clk
set_port_budget clk {rx_* tx_*} 3.2

# Register port on reg_clk
set_port_budget reg_clk {reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack} 10.0

# TAP on tck, with tdo launched on the rising edge and counted against the next one
set_port_budget tck {tms tdi tdo} 25.0

# Each scan output is timed against the clock of the lockup latch that ends its chain: reg_clk for a chain that
# ends on reg_clk flops, clk for the rest (and for every scan output before the chains are stitched). The netlist
# is walked by nets, through buffers and clock gates' CLK inputs, so that every tool that reads this file can.
proc clock_port_behind {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return ""
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return [get_full_name [lindex $ports 0]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] > 1} {
            set inputs [get_pins -quiet [get_full_name $cell]/CLK]
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin $inputs
    }
    return ""
}

proc port_ahead {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return ""
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return [get_full_name [lindex $ports 0]]
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            return ""
        }
        set pin [get_pins -quiet -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    return ""
}

set reg_clk_scan_outputs {}
foreach latch [get_cells -quiet scan_lockup_*] {
    set gate [get_pins -quiet [get_full_name $latch]/GATE_N]
    if {[llength $gate] && [clock_port_behind $gate] eq "reg_clk"} {
        set port [port_ahead [get_pins [get_full_name $latch]/Q]]
        if {[string match scan_out* $port]} {
            lappend reg_clk_scan_outputs $port
        }
    }
}
set clk_scan_outputs [lmap port [get_ports scan_out*] {
    if {[get_full_name $port] in $reg_clk_scan_outputs} continue
    get_full_name $port
}]

# Scan chains in shift, on the clock of each chain's end
if {$shift} {
    set_port_budget clk [concat {scan_in* scan_en} $clk_scan_outputs] 18.0
    if {[llength $reg_clk_scan_outputs]} {
        set_port_budget reg_clk $reg_clk_scan_outputs 18.0
    }
}

# Scan outputs outside shift, counted to the falling edge that opens their lockup latches
if {!$shift} {
    foreach {clock outputs} [list clk $clk_scan_outputs reg_clk $reg_clk_scan_outputs] {
        if {![llength $outputs]} {
            continue
        }
        set outside [at_mean_arrival $clock]
        set_output_delay {*}$outside -clock_fall -max 3.2 [get_ports $outputs]
        set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports $outputs]
    }
    set lockups [get_pins -quiet scan_lockup_*/D]
    if {[llength $lockups]} {
        # A lockup latch passes its flop's value again in each low phase of the shift clock, so only shift mode
        # times the paths into it. The floorplan check's lockup_loads item shows that each latch feeds only scan
        # data pins, which scan_en deselects here, and scan outputs.
        set_false_path -to $lockups
    }
}

# Asynchronous resets
set resets [get_ports {rst_n reg_rst_n trst_n}]
# The resets are released through synchronizers, so their paths are bounded by one clk period.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# The resets are asynchronous to every clock, so they have no hold requirement.
set_false_path -hold -from $resets

# Crossings between clk and reg_clk
# In shift the tester drives clk and reg_clk in phase from one source, and the chains pass from clk to reg_clk
# flops through lockup latches, so the paths between the two clocks are timed as synchronous there.
if {!$shift} {
    # The register port crosses through synchronizers and held data, so the paths are bounded by one clk period.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    # The clocks are asynchronous, so the crossing has no hold requirement.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    # The register port crosses through synchronizers and held data, so the paths are bounded by one clk period.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    # The clocks are asynchronous, so the crossing has no hold requirement.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
} else {
    # No chain passes from reg_clk to clk flops, and in shift every flop takes its scan input, so these paths
    # carry nothing that a shift edge captures and have no hold requirement.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

# Crossings between clk and tck
# BIST status reaches the TAP through synchronizers and held data, so the paths are bounded by one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The clocks are asynchronous, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# BIST start leaves the TAP through synchronizers, so the paths are bounded by one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The clocks are asynchronous, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
