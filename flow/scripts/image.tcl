source flow/scripts/common.tcl
read_db $build/7_dplace.odb

# Supply straps hidden, so that the cells and macros show
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/nsg_placed.png
