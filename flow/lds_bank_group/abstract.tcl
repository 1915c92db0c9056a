# Bank group abstract

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lds_bank_group/settings.tcl
set corner $::env(CORNER)
set timing_libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
source $flow_dir/common/platform.tcl
set build $::env(BUILD_DIR)

read_db $build/placed.odb

# Drop the port drivers from the constraints. A driving cell would be counted
# into every arc of the model, and the top adds its own drivers.
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
set stream [open $build/abstract.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $stream $line
    }
}
close $stream

# Time the placed design with this corner's libraries
read_sdc $build/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing model, and the LEF from the slow session only
write_timing_model -library_name lds_bank_group_$corner -cell_name lds_bank_group \
    $build/lds_bank_group_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/lds_bank_group.lef
}
