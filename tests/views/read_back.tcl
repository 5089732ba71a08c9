# Read-back of the top's hand-off views

source flow/common/kit.tcl
set corner $::env(VIEWS_CORNER)
set lef $::env(VIEWS_LEF)
set lib $::env(VIEWS_LIB)
set signoff_dir $::env(VIEWS_SIGNOFF)
set layout $::env(VIEWS_LAYOUT)
set chip_netlist tests/cases/views_chip.v
set chip_sdc tests/cases/views_chip.sdc
set sta_tsv $signoff_dir/timing/func/[dict get $corner_names $corner]/sta.tsv
set report_json $signoff_dir/report.json
set problems {}
puts "views_check: $corner corner, $lef and $lib against the sign-off run in $signoff_dir"

# The chip's driver sees the block's clock pin as one capacitance, where sign-off spreads the wire behind it, so the
# views' clock-to-output time is up to 0.13 ns longer at the slow corner. The two therefore agree within this
# tolerance, in ns.
set tolerance 0.15

# End the session, failing on every problem found so far
proc finish {} {
    if {[llength $::problems]} {
        foreach problem $::problems {
            puts "views_check: FAIL $::corner: $problem"
        }
        exit 1
    }
    puts "views_check: PASS $::corner"
    exit 0
}

# Check the inputs
foreach file [list $lef $lib $layout $chip_netlist $chip_sdc $sta_tsv $report_json] {
    if {![file readable $file]} {
        lappend problems "cannot read $file"
    }
}
if {[llength $problems]} {
    finish
}

# Check that sign-off judged the layout that the views were written from
set file [open $report_json]
set report [read $file]
close $file
set layout_hash [lindex [exec sha256sum $layout] 0]
if {![regexp {"[^"]*\.def": "([0-9a-f]{64})"} $report - judged_hash]} {
    lappend problems "$report_json names no layout DEF among its inputs"
} elseif {$judged_hash ne $layout_hash} {
    lappend problems "sign-off judged another layout than $layout; sign the top off again"
}

# Take the clock's reference latency and the stream ports' slack from sign-off's timing at this corner
set latency ""
set expected [dict create]
set file [open $sta_tsv]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "clk"} {
        set latency [lindex $fields 3]
        continue
    }
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields - - check - slack endpoint startpoint
    if {$check in {setup hold} && $startpoint eq "rx_tdata\[0\]"} {
        set key "rx_tdata0 $check"
    } elseif {$check in {{output setup} {output hold}} && $endpoint eq "tx_tdata\[0\]"} {
        set key "tx_tdata0 [lindex $check 1]"
    } else {
        continue
    }
    if {![dict exists $expected $key] || $slack < [dict get $expected $key]} {
        dict set expected $key $slack
    }
}
close $file
set keys {{rx_tdata0 setup} {rx_tdata0 hold} {tx_tdata0 setup} {tx_tdata0 hold}}
foreach key $keys {
    if {![dict exists $expected $key]} {
        lappend problems "$sta_tsv has no $key slack"
    }
}
if {![string is double -strict $latency]} {
    lappend problems "$sta_tsv has no reference latency of clk"
}
if {[llength $problems]} {
    finish
}
puts [format "views_check: sign-off gives clk a reference latency of %.3f ns" $latency]

# Read the kit and the views
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef
read_liberty [cell_lib $corner]
read_liberty $lib

# Check the abstract: a block with the ports' pins and both supplies
set master [[ord::get_db] findMaster swp_top]
if {$master eq "NULL" || ![$master isBlock]} {
    lappend problems "$lef holds no block swp_top"
    finish
}
foreach {name type} {clk CLOCK rx_tdata[0] SIGNAL tx_tdata[0] SIGNAL VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "the abstract has no pin $name"
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0 || [$mterm getSigType] ne $type} {
        lappend problems "pin $name of the abstract has $shapes shapes and use [$mterm getSigType], expected $type"
    }
}
if {[llength $problems]} {
    finish
}
puts "views_check: the abstract has the clock, both stream pins and both supplies"

# Link the chip around the block
read_verilog $chip_netlist
link_design swp_chip

# Check the timing view's arcs at the two ports
foreach {from to roles} {clk rx_tdata[0] {setup hold} clk tx_tdata[0] {{Reg Clk to Q}}} {
    set names [lmap edge [get_timing_edges -from [get_pins u_core/$from] -to [get_pins u_core/$to]] {
        get_property $edge name
    }]
    foreach role $roles {
        if {![llength [lsearch -all -glob $names "* $role"]]} {
            lappend problems "the timing view has no $role arc from $from to $to"
        }
    }
}
if {[llength $problems]} {
    finish
}
puts "views_check: the timing view has the setup, hold and clock-to-output arcs"

# Place the block in a die 50 um larger on every side
set margin 50.0
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
place_macro -macro_name u_core -location [list $margin $margin] -exact
set core [[ord::get_db_block] findInst u_core]
set box [$core getBBox]
set die [[ord::get_db_block] getDieArea]
if {![$core isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
    [$box yMax] > [$die yMax]} {
    lappend problems "the block is not placed inside the die"
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$core findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        lappend problems "the block's $pin pin is not on the chip's $net net"
    }
}
if {[llength $problems]} {
    finish
}
puts [format "views_check: the block is placed in a %.0f x %.0f um die, with its supplies connected" \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# Time the stream ports against the chip's constraints. The MAC's registers take the clock when the block's
# reference register does, and sign-off times that register as its timing gives a port's reference: its late
# arrival in every setup check, launch and capture alike, and its early arrival in every hold check, with no
# reconvergence credit. Sign-off reports the middle of the two, which its 5% derate spreads.
read_sdc $chip_sdc
foreach key $keys {
    lassign $key port check
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set_clock_latency [expr {$latency * ($delay eq "max" ? 1.05 : 0.95)}] [get_clocks mac_clk]
    if {$port eq "rx_tdata0"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay]
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
    }
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    if {![string is double -strict $slack] || $slack > 1e10} {
        lappend problems "no constrained $check path at $port"
        continue
    }
    set difference [expr {$slack - [dict get $expected $key]}]
    puts [format "views_check: %s %s slack %.3f ns from the views, %.3f ns from sign-off, %+.3f ns apart" \
        $port $check $slack [dict get $expected $key] $difference]
    if {abs($difference) > $tolerance} {
        lappend problems [format "%s %s slack is %+.3f ns from sign-off's, over %.2f ns" $port $check $difference \
            $tolerance]
    }
}
finish
