source flow/scripts/common.tcl
read_db $build/final.odb

# Supply straps hidden, so that the cells, macros and signal wires show
save_image -width 480 -display_option [list Nets/Power false] -display_option [list Nets/Ground false] doc/nsg_routed.png
