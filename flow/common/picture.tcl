# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Draw cells and macros, and the wires only where asked, since on a placed
# design the rails and straps would hide the cells
set layers [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width $::env(PICTURE_WIDTH) \
    -display_option [list Layers/* $layers] \
    -display_option {Instances/* true} \
    $::env(PICTURE_FILE)
