# Layout picture from a DEF

source flow/common/kit.tcl
source $::env(DESIGN_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [macro_view $macro lef]
}
read_def $::env(PICTURE_DEF)
# Draw the cells and macros without the supply wires, which would hide them
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
puts "picture: $::env(PICTURE)"
