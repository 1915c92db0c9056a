# Top placement picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Partitions, cells and blockages, without the rails and straps over them
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    -display_option {Blockages/* true} \
    $::env(PICTURE_FILE)
