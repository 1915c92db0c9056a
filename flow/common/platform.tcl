# Platform views

# Read the technology, cells and SRAM
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)

# Read the slow corner's libraries unless the stage named others
if {![info exists timing_libs]} {
    set timing_libs $::env(SLOW_LIBS)
}
foreach lib $timing_libs {
    read_liberty $lib
}
