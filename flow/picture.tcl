# Layout pictures from a DEF, drawn by OpenROAD's viewer: the cells, the placement density and the
# estimated routing congestion (RUDY, from the cells' pins and nets, without a route)

source flow/setup.tcl
read_def $::env(PICTURE_DEF)

# Cells are drawn only where a row is over a pixel tall, so the cell picture is the finer one.
set hidden {{{Nets/Power} false} {{Nets/Ground} false} {{Instances/Physical/*} false}}
save_image -resolution 0.25 {*}[concat {*}[lmap option $hidden {list -display_option $option}]] \
  $::env(PICTURE_PNG)
foreach {map suffix} {{Placement Density} density {Estimated Congestion (RUDY)} congestion} {
  set options [concat $hidden [list [list "Heat Maps/$map" true]]]
  save_image -resolution 0.4 {*}[concat {*}[lmap option $options {list -display_option $option}]] \
    [file rootname $::env(PICTURE_PNG)]_$suffix.png
}
