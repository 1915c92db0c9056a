# Bank group placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lds_bank_group/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn.odb
source $flow_dir/common/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer

# Place globally, weighting nets by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location and buffer their outputs
stitch_scan_chains $scan_chains $scan_max_length $build/scan_chains.rpt
buffer_scan_outputs $scan_out_buffer

# Repair slew, load and fanout. Case analysis keeps scan_en out of repair,
# so it is lifted for this step to give scan_en its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Connect the supply pins of the new buffers
global_connect

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Time at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $build/place_wns.rpt
report_tns >> $build/place_wns.rpt
report_worst_slack -min >> $build/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $build/place_paths.rpt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 \
    > $build/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area > $build/place_area.rpt
report_worst_slack -max
report_tns

# Save the checkpoint
write_db $build/placed.odb
write_def $build/placed.def

# Estimate congestion by a trial global route, which is not saved
global_route -verbose -allow_congestion -congestion_report_file $build/place_congestion.rpt
