# swp_top pictures
source [file dirname [info script]]/settings.tcl

# Read the views and the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach master $srams {
  read_lef [macro_view $master lef]
}
read_lef $quad_lef
read_def $results/5_place.def
set width [um [[[ord::get_db_block] getDieArea] xMax]]

# Draw the cells and macros without the grid
save_image -resolution [expr {$width / 2000}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/swp_top_place.png

# Draw the grid over the macros, without the rails; the options stay set for later pictures
save_image -resolution [expr {$width / 2000}] \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Instances/StdCells/* false} -display_option {Layers/Metal1 false} \
  $results/swp_top_grid.png

# Draw a small picture for the README
save_image -resolution [expr {$width / 600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* true} -display_option {Layers/Metal1 true} \
  -display_option {Misc/Instances/Names false} \
  $results/swp_top_small.png
