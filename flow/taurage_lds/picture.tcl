# Top placement picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Partitions, cells and blockages. The wires are drawn only where asked,
# since on a placed design the rails and straps would hide the cells.
set layers [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width $::env(PICTURE_WIDTH) \
    -display_option [list Layers/* $layers] \
    -display_option {Instances/* true} \
    -display_option {Blockages/* true} \
    $::env(PICTURE_FILE)
