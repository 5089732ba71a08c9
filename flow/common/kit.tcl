# IHP SG13G2 views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc cell_lib {corner} {
    global platform_dir corner_names
    return $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
}

# Find a macro's view in the kit's SRAM folder. The platform's copies of the single-port Liberty files give the
# data outputs a load limit of 6.4e-14 pF, which no wire meets, so they serve only where the kit has no view.
proc macro_view {macro kind {corner slow}} {
    global platform_dir sram_dir sram_corner_names
    if {$kind eq "lef"} {
        set name $macro.lef
    } else {
        set name ${macro}_[dict get $sram_corner_names $corner].lib
    }
    foreach dir [list $sram_dir/$kind $platform_dir/$kind] {
        if {[file exists $dir/$name]} {
            return $dir/$name
        }
    }
    error "no $kind view of $macro"
}

# Cells kept out of synthesis and repair: clock gates and latches come only from the RTL or the scan step, scan
# flops only from the scan step, and the rest are special cells.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp
}

# Scan cells: each flop's scan twin, the lockup latch and its tie
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# Fill and antenna cells; decap cells are left out, because they break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# Sign-off reads IHP's extraction with the wire capacitance 12% above nominal at the slow corner and 12% below at
# the fast one, so the flow scales its estimates and extraction alike
set rc_spread {slow 1.12 typ 1.0 fast 0.88}
