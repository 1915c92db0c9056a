# Platform views

# Read the technology, cells and SRAM
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)

# Read each named corner's libraries, else the slow corner's or those the
# stage named
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    if {![info exists timing_libs]} {
        set timing_libs $::env(SLOW_LIBS)
    }
    foreach lib $timing_libs {
        read_liberty $lib
    }
}
