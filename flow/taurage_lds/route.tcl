# Top routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set timing_corners $repair_corners
source $flow_dir/common/platform.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/hooks.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/cts.odb
set ::clock_tree_built 1
source $flow_dir/common/timing.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer

# Keep every net of the clock tree on M4 and above. The tree was built and
# timed for M5's resistance, and leaf nets routed on M2 and M3 had up to
# 115 ps more insertion. The layers are set per net by a hook, since
# set_routing_layers -clock alone left the leaf nets free.
source_hook PRE_GLOBAL_ROUTE_TCL

# Count fewer M7 tracks than the layer holds. Every vertical wire across a
# partition runs on M7, between supply straps 0.544 um wide every 2.176 um.
# With the whole layer counted, detailed routing left pairs of such wires
# on one track for the whole height of a partition, 800 to 1,600 shorts over
# the east end of u_group0 and the west end of the next column that no
# iteration removed. A fifth of the tracks is kept free, so that the
# crossings spread and each has a free track beside it.
set_global_routing_layer_adjustment M7 0.2

# Route globally, and stop on any overflow
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -repair_tns $repair_share
repair_hold_both_modes $route_hold_margin $hold_cells
global_connect

# Route the repaired nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/groute_wns.rpt
report_tns >> $build/groute_wns.rpt
report_worst_slack -min >> $build/groute_wns.rpt
report_tns -min >> $build/groute_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $build/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/groute_hold_paths.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

# Stop before detailed routing while setup or hold is far from met, since
# the detailed router takes most of the stage and its result would be
# thrown away
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -$route_slack_floor || $hold_slack < -$route_slack_floor} {
    error [format "route: setup %.1f ps and hold %.1f ps on the global routes, beyond -%.1f ps" \
        $setup_slack $hold_slack $route_slack_floor]
}

# Check antennas. The kit's LEF states no antenna rules, so none are
# expected.
set antennas [check_antennas -report_file $build/groute_antennas.rpt]
if {$antennas} {
    error "route: $antennas antenna violations, and the kit has no diode cell"
}

# Route in detail within a bound of iterations, so that a run repeats
# exactly, then let the hook mend what is left
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_end_iteration -verbose 1 \
    {*}$detail_route_args
source_hook POST_DETAIL_ROUTE_TCL
detailed_route -check_only -output_drc $build/route_drc.rpt
set stream [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "route: $violations violations after detailed routing"

# Save the routed design before extraction. The ECO stage fills the rows.
write_db $build/routed.odb

# Time on extracted parasitics at both corners. Extraction refuses a layout
# with shorts, and the timing then falls back to placement estimates.
if {[catch {extract_parasitics -ext_model_file $::env(RC_RULES)} message]} {
    puts "route: no extraction ($message), so timing is on placement estimates"
    estimate_parasitics -placement
} else {
    write_spef $build/routed.spef
    read_spef -corner slow $build/routed.spef
    read_spef -corner fast $build/routed.spef
}
report_clock_latency > $build/route_latency.rpt
report_clock_skew >> $build/route_latency.rpt
report_worst_slack -max > $build/route_wns.rpt
report_tns >> $build/route_wns.rpt
report_worst_slack -min >> $build/route_wns.rpt
report_tns -min >> $build/route_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.rpt
report_design_area > $build/route_area.rpt
report_vt_mix $build/route_vt.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

# The routed layout is kept with any violations left, so that its GDS and
# sign-off exist. CI counts them from the report against signoff/pending.
if {$violations} {
    puts "route: $violations router violations remain"
}
