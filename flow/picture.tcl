# Layout pictures from a DEF, drawn by OpenROAD's viewer: the cells, and the placement density

source flow/setup.tcl
read_def $::env(PICTURE_DEF)

# Cells are drawn only where a row is over a pixel tall, so the cell picture is the finer one.
set hidden {{{Nets/Power} false} {{Nets/Ground} false} {{Instances/Physical/*} false}}
save_image -resolution 0.25 {*}[concat {*}[lmap option $hidden {list -display_option $option}]] \
  $::env(PICTURE_PNG)
lappend hidden {{Heat Maps/Placement Density} true}
save_image -resolution 0.4 {*}[concat {*}[lmap option $hidden {list -display_option $option}]] \
  [file rootname $::env(PICTURE_PNG)]_density.png
