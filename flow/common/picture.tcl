# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros, without the rails and straps over them
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    $::env(PICTURE_FILE)
