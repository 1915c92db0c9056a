# Abstract of a routed level, sourced by each level's abstract script with
# level, corner and build set and the database read

# Drop the port drivers from the constraints. A driving cell would be counted
# into every arc of the model, and the level above adds its own drivers.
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

# Time the routed design with this corner's libraries alone, so that the
# model takes this corner's clock-to-output and not the slow one's
set ::clock_tree_built 1
read_sdc $build/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/abstract_$corner.spef
read_spef $build/abstract_$corner.spef
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Write the timing model, and the LEF from the slow session only
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $build/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
