# Final netlists of a routed level

read_db $::env(VIEW_DB)

# List the cells that carry no logic: fill, decap, taps, end caps and antenna diodes
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {[$master isFiller] || $type in {CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr count
    }
}

# Write the netlist with them and the supply pins, for LVS, and without them, for simulation and timing
write_verilog -include_pwr_gnd $::env(VIEW_OUT)_physical.v
write_verilog -remove_cells $physical $::env(VIEW_OUT).v
puts "netlists: $::env(VIEW_OUT).v without $count physical-only cells ([join $physical {, }]), and with them"
