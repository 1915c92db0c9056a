# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/pdn.odb
source $flow_dir/common/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer

# Global placement. Nets are weighted by timing, but the placer adds no
# buffers of its own, because on the broadcast and return nets it strung
# about 94,000 small ones that crowded the spine and the channels.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Remove the density caps of the return band and the spine once global
# placement has spread the cells. The legalizer keeps every cell out of a
# partial or soft blockage and refuses the fixed taps under one, which would
# push the repeaters out of the spine.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Scan chains, stitched by location
stitch_scan_chains $scan_chains $scan_max_length $build/scan_chains.rpt

# Put a buffer behind each input port that drives more than registers and
# buffers, so that the port meets one known load. In top-signoff-04,
# req_valid and rst_n met gates directly. The buffers are kept out of the
# later repairs, which would otherwise take them out again.
proc buffer_ports_into_logic {buffer_master} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        if {[$bterm getName] in {clk scan_en}} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        insert_buffer -buffer_cell $buffer_master -net [$net getName] \
            -buffer_name port_buffer_$count -net_name port_net_$count
        set buffers {}
        foreach iterm [[$bterm getNet] getITerms] {
            lappend buffers [[$iterm getInst] getName]
        }
        if {[llength $buffers] != 1} {
            error "place: [$bterm getName] meets [llength $buffers] cells after buffering, not one"
        }
        set_dont_touch [get_cells $buffers]
        puts "place: [$bterm getName] buffered"
        incr count
    }
    puts "place: $count input ports buffered"
}
buffer_ports_into_logic $port_buffer

# Buffer trees and electrical repair. Case analysis keeps scan_en out of
# repair, so it is lifted for this step to give scan_en its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $repeater_distance
set_case_analysis 0 [get_ports scan_en]

# Spread the repair's buffers with the placer. They add about half again to
# the cell area after global placement, and left the strip 70% full where
# it meets the spine, where detailed routing could not close.
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -density $place_density

# Legalize, then size and buffer the late paths on placement wires
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_share
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $build/place_wns.rpt
report_tns >> $build/place_wns.rpt
report_worst_slack -min >> $build/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $build/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $build/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area > $build/place_area.rpt
report_worst_slack -max
report_tns

# Cross-level paths: the broadcast into each partition and the return out
# of it, nearest and farthest first
set report [open $build/place_partitions.rpt w]
set names {}
foreach cell [get_cells -filter "ref_name == $partition_master" *] {
    lappend names [get_full_name $cell]
}
foreach name [lsort -dictionary $names] {
    set pass [get_pins $name/pass_*]
    set grant [get_pins $name/grant_*]
    set slice [get_pins $name/slice_data*]
    set into [get_property [lindex [find_timing_paths -to [concat $pass $grant] -path_delay max] 0] slack]
    set out [get_property [lindex [find_timing_paths -from $slice -path_delay max] 0] slack]
    puts $report [format "%-10s broadcast %8.1f  return %8.1f" $name $into $out]
}
close $report
report_checks -path_delay max -to [get_pins u_group*/pass_*] -fields {fanout cap slew} -digits 1 \
    > $build/place_broadcast.rpt
report_checks -path_delay max -from [get_pins u_group*/slice_data*] -fields {fanout cap slew} -digits 1 \
    > $build/place_return.rpt

write_db $build/placed.odb
write_def $build/placed.def

# Congestion estimate for the router, from a trial global route, and the
# slack again with the layers that it chose
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $build/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/place_route_wns.rpt
report_tns >> $build/place_route_wns.rpt
report_checks -path_delay max -to [get_pins u_group*/pass_*] -fields {fanout cap slew} -digits 1 \
    >> $build/place_route_wns.rpt
report_checks -path_delay max -from [get_pins u_group*/slice_data*] -fields {fanout cap slew} -digits 1 \
    >> $build/place_route_wns.rpt
