# Top abstract for chip integration: a timing model of one corner, and the
# LEF from the slow session

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set corner $::env(CORNER)
set timing_libs $::env([string toupper $corner]_LIBS)
source $flow_dir/common/platform.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/final.odb

# Drop the port drivers from the constraints. A driving cell would be counted
# into every arc of the model, and the chip adds its own drivers.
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

# Time the routed top with this corner's libraries alone, the partitions by
# their view of the same corner
set ::clock_tree_built 1
read_sdc $build/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef
report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name taurage_lds_$corner -cell_name taurage_lds \
    $build/taurage_lds_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/taurage_lds.lef
}
