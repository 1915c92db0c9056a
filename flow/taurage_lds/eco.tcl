# Top timing ECO

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set timing_corners $repair_corners
source $flow_dir/common/platform.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/taurage_lds/eco_steps.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/routed.odb
set ::clock_tree_built 1
source $flow_dir/common/timing.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Route again where the routing stage left violations. The router keeps
# every sound wire and routes the nets at each violation anew.
detailed_route -check_only -output_drc $build/eco_mend_drc.rpt
set mend_violations [count_violations $build/eco_mend_drc.rpt]
puts "eco: $mend_violations violations on the routed layout"
if {$mend_violations} {
    detailed_route -output_drc $build/eco_mend_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_end_iter $mend_end_iteration -verbose 1 \
        {*}$detail_route_args
    source_hook POST_DETAIL_ROUTE_TCL
    detailed_route -check_only -output_drc $build/eco_mend_drc.rpt
    puts "eco: [count_violations $build/eco_mend_drc.rpt] violations after routing them again"
}
if {[count_violations $build/eco_mend_drc.rpt]} {
    reroute_violation_nets $build/eco_mend_drc.rpt
}

set extracted [time_layout $build/eco_input.spef]
report_eco_state $build/eco_before.rpt
report_worst_slack -max
report_worst_slack -min

# Note the master and place of every cell
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold on the extracted wires, each only where its
# margin is missed
set eco_setup_margin 20
set eco_hold_margin 5
set eco_trim_margin 15
set trimmed_nets {}
global_route -start_incremental
if {$extracted} {
    set trimmed_nets [trim_hold_buffers $eco_setup_margin $eco_trim_margin]

    # Repair slew first, on the nets that come within 2% of the limit alone,
    # with every other net held, so that the repair cannot spread over the
    # layout as the slew repair of top-route-20 did (21,605 nets buffered,
    # 52,606 router violations left). Setup repair follows it, since the
    # buffers cost setup on the scan's paths when they came after it
    # (top-eco-01: -101.2 ps against -56.0 ps in top-eco-02). The margin
    # covers the drift of extraction after the ECO's routing, which took
    # load_slew498006/A from 319.1 to 321.3 ps. With 5%, two nets of the
    # return merge at 309 and 313 ps got RVT buffers, and its worst path fell
    # from -43.4 to -67.7 ps (top-eco-05).
    set slew_limit 320
    set slew_share 0.98
    set miss_nets [slew_miss_nets $slew_limit $slew_share 0 $build/eco_slew_misses.rpt]
    puts "eco: [dict size $miss_nets] nets within [expr {round(100 * (1 - $slew_share))}]% of the slew limit or over it"
    unset_case_analysis [get_ports scan_en]
    set_max_transition [expr {$slew_share * $slew_limit}] [current_design]
    set held_nets [hold_other_nets $miss_nets]
    repair_design
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set_max_transition $slew_limit [current_design]
    set_case_analysis 0 [get_ports scan_en]

    # Repair setup with cells of the same outline, mostly of another
    # threshold voltage, so that no cell moves. The scan flops may swap too:
    # DONT_USE bars them because synthesis must map plain flops, and the
    # worst paths start at flops of RVT (own_hazard_q, 120 ps from clock to
    # QN).
    set scan_flops [get_lib_cells */SDFH*]
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
        unset_dont_use $scan_flops
        repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_buffering \
            -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal
        set_dont_use $scan_flops
    }

    # Take the paths that still miss to SLVT. The repair above prices each
    # swap against its gain and stops with RVT and LVT cells left on them.
    # Each pass bares the next path of the wide cones into the scan's ends.
    foreach pass {1 2 3} {
        puts "eco: [expr {[llength [swap_failing_paths 0 0]] / 2}] cells on failing paths swapped to SLVT"
    }

    # Buffer and size where setup still misses, with every cell and net off
    # the failing paths held. Free to buffer everywhere, top-eco-04 changed
    # 20.9% of the cells, and the router left 134 violations.
    set eco_buffer_margin 5
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
        set held [hold_all_but_failing_paths]
        repair_timing -setup -setup_margin $eco_buffer_margin -skip_pin_swap -skip_gate_cloning \
            -skip_size_down -skip_buffer_removal
        foreach object $held {
            $object setDoNotTouch 0
        }
    }

    # Repair hold with the margin added to the clock's hold uncertainty and
    # a repair margin just under zero, so that only the ends that miss get
    # delay cells. With the plain margin the repair padded every end near it
    # too, 1,159 delay cells in top-eco-08 for 6 ends that missed.
    #
    # Input paths are repaired as if their data came 24 ps earlier. Flat
    # timing counts the partitions' registers into the mean clock arrival
    # that the input delays refer to, which puts the reference 43 ps (SS) and
    # 24 ps (FF) earlier than here, where the partitions are Liberty views.
    # On top-route-22 req_valid into u_input.pin_valid met hold here by 34.9
    # and 19.5 ps and missed it flat by 7.7 and 4.2 ps.
    # The SDC's hold uncertainty, set again after the repair
    set hold_uncertainty 8
    set input_hold_offset 24
    # The SDC leaves the clock and reference pin of its port budgets in
    # ::outside
    set eco_inputs [all_inputs -no_clocks]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [get_clocks clk]
    set_input_delay {*}$::outside -min -$input_hold_offset $eco_inputs
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
        repair_hold_both_modes -0.01 $hold_cells
    }
    set_input_delay {*}$::outside -min 0 $eco_inputs
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
} else {
    puts "eco: no repair on placement estimates, since the layout is not routed clean"
}
global_connect

# Sort the cells into new, resized, swapped and untouched. A swapped cell
# took another threshold voltage of the same cell, whose outline and pins are
# the same, so it stays in place. The incremental global route still takes
# the wires off its nets, which detailed routing partly reuses.
set touched {}
set swapped {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend touched $inst
        continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master ne $master && [cell_outline $old_master] ne [cell_outline $master]} {
        lappend touched $inst
        continue
    }
    if {$old_master ne $master} {
        lappend swapped $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set total [dict size $before]
puts [format "eco: %d of %d cells new or resized (%.2f%%), %d more swapped in place (%.2f%%)" \
    [llength $touched] $total [expr {100.0 * [llength $touched] / $total}] \
    [llength $swapped] [expr {100.0 * [llength $swapped] / $total}]]

# Legalize the new and resized cells around the locked ones
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins were changed or moved
set moved {}
foreach inst $locked {
    if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set nets {}
foreach inst [concat $touched $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
# Route the changed nets, globally and then in detail, fill the rows, save
# the design and time it at both corners
set routing [route_and_save $nets]
set unwired [dict get $routing unwired]
set violations [dict get $routing violations]
set stripped [dict get $routing stripped]

# Give the long wires whose far end comes over 88% of the slew limit the
# strongest buffer of their driver's Vt, where a buffer drives them, and
# route the nets of those drivers again. The sign-off's extraction lumps a
# long wire's straight runs into single resistors (1,125 ohm in one piece on
# net491334), where this stage's extraction cuts them into pieces of about
# 49 ohm, so their far ends read slower there: rebuffer733441/A on
# top-route-23 read 336.6 ps at sign-off and 299.8 ps here, and 309.2 ps at
# sign-off with a BUFx16f in place of its BUFx6f. The wires run from the
# spine over a partition to a return channel, with no row between to hold a
# buffer: one placed halfway was legalized beside the driver and read
# 342.7 ps (top-eco-27), and a route at twice the width and spacing came
# out longer and read 467.1 ps (top-eco-28). This comes after routing, so
# that the repairs above run their former course: a slew repair of such
# nets ahead of them turned the setup repair's course and cost 5.8 ps of
# setup (top-eco-25) and left that net as it was.
set long_wire 150
set long_share 0.88
set long_wire_driver BUFx16f
set long_nets {}
if {$extracted} {
    set long_nets [slew_miss_nets $slew_limit $long_share $long_wire $build/eco_long_slew_misses.rpt]
}
puts "eco: [dict size $long_nets] nets over [expr {round(100 * $long_share)}]% of the slew limit\
    with wires of $long_wire um or more"
set long_drivers {}
dict for {name net} $long_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> vt]
                && $master ne "${long_wire_driver}_ASAP7_75t_$vt"} {
            lappend long_drivers $inst ${long_wire_driver}_ASAP7_75t_$vt
            puts "eco: $name driven by [$inst getName], $master to be ${long_wire_driver}_ASAP7_75t_$vt"
        } else {
            puts "eco: $name driven by [$inst getName], $master kept"
        }
    }
}
if {[llength $long_drivers]} {
    remove_fillers
    global_route -start_incremental
    foreach {inst master} $long_drivers {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    }
    set long_drivers [dict keys $long_drivers]

    # Legalize the new drivers around all other cells, and route their nets
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $long_drivers && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set long_routed [dict create]
    foreach inst $long_drivers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set long_routed [$net getName] $net
            }
        }
    }
    set long_routing [route_and_save $long_routed]
    incr stripped [dict get $long_routing stripped]
    set violations [dict get $long_routing violations]
}

# Swap the cells of the paths within 3 ps of missing setup on the routed
# wires for SLVT, in place, so that no wire changes, until none is left to
# swap. The margin is for sign-off's own extraction, which read top-route-22
# 0.5 ps, top-route-23 1.2 ps and top-eco-26 2.2 ps worse than this stage.
# Registers are left to a second round, since a faster register shortens
# the scan path to its successor. Each round is taken back if hold then
# misses its margin.
set late_setup_margin 3
set late_swaps {}
foreach skip_registers {1 0} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $late_setup_margin} {
        set late_swaps [concat $late_swaps [swap_late_paths $late_setup_margin $skip_registers $eco_hold_margin]]
    }
}
if {[llength $late_swaps]} {
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
}
report_eco_state $build/eco_after.rpt
set stream [open $build/eco_changes.rpt w]
puts $stream "cells $total"
puts $stream "changed [llength $touched]"
puts $stream "swapped [llength $swapped]"
puts $stream "swapped_after_route [expr {[llength $late_swaps] / 2}]"
puts $stream "moved [llength $moved]"
puts $stream "nets_routed [dict size $nets]"
puts $stream "nets_unwired $unwired"
puts $stream "nets_stripped $stripped"
puts $stream "long_wire_drivers [llength $long_drivers]"
close $stream
report_clock_latency > $build/eco_latency.rpt
report_clock_skew >> $build/eco_latency.rpt
report_worst_slack -max > $build/eco_wns.rpt
report_tns >> $build/eco_wns.rpt
report_worst_slack -min >> $build/eco_wns.rpt
report_tns -min >> $build/eco_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $build/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/eco_hold_paths.rpt
report_checks -from [all_inputs -no_clocks] -path_delay min -group_path_count 5 -digits 1 \
    > $build/eco_input_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.rpt
report_design_area > $build/eco_area.rpt
report_vt_mix $build/eco_vt.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
