# Top clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set timing_corners $repair_corners
source $flow_dir/common/platform.tcl
source $flow_dir/common/clock.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/placed.odb
source $flow_dir/common/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $trunk_buffer]

# Insert a chain of buffers ahead of one input pin, placed beside it
proc delay_pin {iterm count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_buffer]
    set box [$iterm getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master "${name}_$index"]
        set output [odb::dbNet_create $block "${name}_net_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
}

# Take the partitions off the clock. The tree builder would put them on a
# branch of their own, clocked apart from the top's registers.
set partition_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        [$inst findITerm clk] disconnect
        lappend partition_clocks [list $inst clk]
    }
}
puts "cts: [llength $partition_clocks] partition clock pins taken off the clock"

# Build the tree of the top's own registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_max_skew

# Run a trunk from the clock pin along the middle of the spine, one buffer
# per partition column, and give every partition clock pin a buffer of its
# own beside it
set clock_net [[$block findBTerm clk] getNet]
set columns {}
set pin_heights {}
foreach entry $partition_clocks {
    lassign $entry inst pin
    set box [[$inst findITerm $pin] getBBox]
    dict lappend columns [$box xMin] $entry
    lappend pin_heights [$box yMin]
}
set pin_heights [lsort -integer $pin_heights]
set spine_middle [expr {([lindex $pin_heights 0] + [lindex $pin_heights end]) / 2}]
set previous $clock_net
set index 0
foreach x [lsort -integer [dict keys $columns]] {
    set trunk [odb::dbInst_create $block $buffer_master "clock_trunk_$index"]
    set trunk_net [odb::dbNet_create $block "clock_trunk_net_$index"]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $previous
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation $x $spine_middle
    $trunk setPlacementStatus PLACED
    foreach entry [dict get $columns $x] {
        lassign $entry inst pin
        set iterm [$inst findITerm $pin]
        set box [$iterm getBBox]
        set tap [odb::dbInst_create $block $buffer_master "clock_tap_[$inst getName]"]
        set tap_net [odb::dbNet_create $block "clock_tap_net_[$inst getName]"]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $trunk_net
        [$tap findITerm Y] connect $tap_net
        $iterm connect $tap_net
        $tap setLocation [$box xMin] [expr {([$box yMin] + $spine_middle) / 2}]
        $tap setPlacementStatus PLACED
    }
    set previous $trunk_net
    incr index
}
puts "cts: trunk of $index buffers to [llength $partition_clocks] partition clock pins"
global_connect
detailed_placement

# Balance the partitions' registers to the top's own. The timer does not
# show a partition's own tree at its clock pin, so that tree's latency is
# read from the partition's slow view at the slew that reaches the pin.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] -filter "name == clk"]
proc partition_latency {pins} {
    set worst 0.0
    foreach pin $pins {
        set latency [block_clock_latency $::env(PARTITION_SLOW_LIB) clk [get_property $pin slew_max_rise]]
        set worst [expr {max($worst, $latency)}]
    }
    return $worst
}
proc mean_arrivals {pins} {
    set total 0.0
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set worst [expr {max($worst, $arrival)}]
    }
    list [expr {$total / [llength $pins]}] $worst
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] &&
        [get_property [get_cells -of_objects $pin] ref_name] ne $partition_master} {
        lappend register_pins $pin
    }
}
for {set round 0} {$round < 4} {incr round} {

    # Even out the partitions first. The trunk reaches the far columns last,
    # so the near columns' taps take delay buffers.
    lassign [mean_arrivals $partition_pins] partitions partitions_worst
    set uneven 0
    foreach pin $partition_pins {
        set count [expr {int(($partitions_worst - [get_property $pin arrival_max_rise]) / $trunk_buffer_delay)}]
        if {$count} {
            set inst [get_property [get_cells -of_objects $pin] full_name]
            delay_pin [[$block findInst clock_tap_$inst] findITerm A] $count "clock_${inst}_delay_$round"
            incr uneven
        }
    }
    if {$uneven} {
        detailed_placement
        estimate_parasitics -placement
    }

    # Then move the partitions and the top's registers together
    lassign [mean_arrivals $register_pins] registers registers_worst
    lassign [mean_arrivals $partition_pins] partitions partitions_worst
    set inner [partition_latency $partition_pins]
    set gap [expr {$registers - ($partitions + $inner)}]
    puts [format "cts: registers %.1f ps (latest %.1f), partition pins %.1f ps, their registers %.1f ps (%.1f ps inside), gap %.1f ps" \
        $registers $registers_worst $partitions [expr {$partitions + $inner}] $inner $gap]
    set count [expr {int(abs($gap) / $trunk_buffer_delay)}]
    if {!$count && !$uneven} {
        break
    }
    if {!$count} {
        continue
    }
    if {$gap > 0} {
        delay_pin [[$block findInst clock_trunk_0] findITerm A] $count "clock_partition_delay_$round"
    } else {
        foreach iterm [$clock_net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && $name ne "clock_trunk_0" && ![string match clock_partition_delay* $name]} {
                delay_pin $iterm $count "clock_register_delay_$round"
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
report_clock_latency > $build/cts_latency.rpt

# Repair setup and hold against the built tree
repair_timing -setup
detailed_placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
global_connect
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew >> $build/cts_latency.rpt
report_worst_slack -max > $build/cts_wns.rpt
report_tns >> $build/cts_wns.rpt
report_worst_slack -min >> $build/cts_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area > $build/cts_area.rpt
lassign [mean_arrivals $register_pins] registers registers_worst
lassign [mean_arrivals $partition_pins] partitions partitions_worst
puts [format "cts: insertion to the top's registers %.1f ps at most, to the partitions' registers %.1f ps at most" \
    $registers_worst [expr {$partitions_worst + [partition_latency $partition_pins]}]]
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build/cts.odb
write_def $build/cts.def
