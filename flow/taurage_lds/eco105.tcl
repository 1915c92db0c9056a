# Top 1.05 GHz timing ECO

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set timing_corners $repair_corners
source $flow_dir/common/platform.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/repair.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/taurage_lds/eco_steps.tcl
set build $::env(BUILD_DIR)

# Read the 1.01 GHz final layout with the revision's constraints and the
# revision's partition views
read_lef $::env(PARTITION_LEF)
read_db $::env(ECO_START)
set ::clock_tree_built 1
set sdc_file $build/taurage_lds.func.sdc
source $flow_dir/common/timing.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Count the SLVT cells and the cells that have a threshold voltage
proc slvt_count {} {
    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

# Find the worst setup slack through the outputs of a cell
proc setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Take back the last swaps of a list until the SLVT share is within the
# limit. The lists run from the worst end to the least failing one, so the
# swaps that gain least go first. Returns the swaps kept.
proc keep_slvt_share {swaps limit_pct} {
    lassign [slvt_count] slvt total
    set kept [llength $swaps]
    while {$kept > 0 && 100.0 * $slvt / $total > $limit_pct} {
        incr kept -2
        lassign [lrange $swaps $kept [expr {$kept + 1}]] cell lib_cell
        if {[regexp {_SL$} [get_property $cell ref_name]]} {
            incr slvt -1
        }
        replace_cell $cell $lib_cell
    }
    if {$kept < [llength $swaps]} {
        puts "eco: [expr {([llength $swaps] - $kept) / 2}] swaps taken back to hold SLVT at $limit_pct%"
    }
    return [lrange $swaps 0 [expr {$kept - 1}]]
}

# Swap SLVT cells back to LVT until the share is within the target, from the
# most setup slack down, as long as every path through the cell keeps the
# margin. Registers, clock gates and clock drivers keep their cells.
# Returns how many were swapped.
proc recover_slvt {target_pct margin} {
    set block [ord::get_db_block]
    lassign [slvt_count] slvt vt_total
    set excess [expr {$slvt - int(floor($target_pct * $vt_total / 100.0))}]
    set recovered 0
    if {$excess <= 0} {
        return 0
    }
    set candidates {}
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock || [get_lib_cells -quiet */[regsub {_SL$} $master _L]] eq ""} {
            continue
        }
        set slack [setup_slack $cell]
        if {$slack >= $margin + 20} {
            lappend candidates [list $slack $cell [regsub {_SL$} $master _L]]
        }
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack cell lvt_master
        set master [get_property $cell ref_name]
        replace_cell $cell [lindex [get_lib_cells */$lvt_master] 0]
        if {[setup_slack $cell] < $margin} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            continue
        }
        if {[incr recovered] >= $excess} {
            break
        }
    }
    return $recovered
}

# List the faster masters of a cell with its function: larger drives in its
# own or a faster Vt, and its own drive in a faster Vt. Hold buffers, clock
# gates and the cells without a drive in their name have none.
proc faster_masters {master} {
    set form {^([A-Z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$}
    if {![regexp $form $master -> family size flag vt] || [regexp {^(HB|ICG|TAPCELL|FILLER|DECAP|TIE)} $family]} {
        return {}
    }
    set rank [dict create R 0 L 1 SL 2]
    set faster {}
    foreach cell [get_lib_cells */${family}x*] {
        set name [get_name $cell]
        if {![regexp $form $name -> other_family other_size other_flag other_vt] || $other_family ne $family} {
            continue
        }
        if {[dict get $rank $other_vt] < [dict get $rank $vt] || $other_size < $size
                || ($other_size == $size && $other_vt eq $vt) || $name in $faster} {
            continue
        }
        lappend faster $name
    }
    return $faster
}

# Find the worst hold slack through the outputs of a cell
proc hold_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Size up the cells of the worst path into one end, a sweep along the path
# at a time, each cell taking the faster master that gains most, until the
# end meets the margin or a sweep gains nothing. No change may take hold
# below the guard, or below the cell's own hold slack where that is lower.
# Returns each changed cell with its former master.
proc size_up_path {end_pin setup_margin hold_guard} {
    set block [ord::get_db_block]
    set changes {}
    foreach sweep {1 2 3 4 5 6} {
        if {[get_property $end_pin slack_max] >= $setup_margin} {
            break
        }
        set path [lindex [find_timing_paths -path_delay max -to $end_pin] 0]
        set gained 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]
                    || [[[$block findITerm [get_full_name $pin]] getNet] getSigType] eq "CLOCK"} {
                continue
            }
            set master [get_property $cell ref_name]
            set floor [expr {min($hold_guard, [hold_slack $cell])}]
            set start [get_property $end_pin slack_max]
            set best {}
            foreach candidate [faster_masters $master] {
                replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
                set setup [get_property $end_pin slack_max]
                set hold [hold_slack $cell]
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                if {$hold >= $floor && $setup > $start + 0.3 && ($best eq "" || $setup > [lindex $best 0])} {
                    set best [list $setup $candidate]
                }
            }
            if {$best ne ""} {
                replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]] 0]
                lappend changes $cell $master
                set gained 1
            }
        }
        if {!$gained} {
            break
        }
    }
    return $changes
}

# Count the cells added, removed, resized, swapped to another threshold
# voltage and moved since the records, and all that changed in one of these
# ways
proc count_changes {records} {
    set block [ord::get_db_block]
    set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0 changed 0]
    dict for {name record} $records {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            dict incr counts removed
            dict incr counts changed
            continue
        }
        lassign $record old_master old_location
        set master [[$inst getMaster] getName]
        set moved [expr {$old_location ne [$inst getLocation]}]
        if {$old_master ne $master} {
            dict incr counts [expr {[cell_outline $old_master] eq [cell_outline $master] ? "swapped" : "resized"}]
        }
        if {$moved} {
            dict incr counts moved
        }
        if {$moved || $old_master ne $master} {
            dict incr counts changed
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $records [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            dict incr counts added
            dict incr counts changed
        }
    }
    return $counts
}

# Time the start layout on extracted parasitics
if {![time_layout $build/eco_input.spef]} {
    error "eco: the start layout does not extract"
}
report_eco_state $build/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $build/eco_before_paths.rpt
report_worst_slack -max
report_worst_slack -min

# Note the master and place of every cell once the fill is out
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
lassign [slvt_count] start_slvt start_total
puts [format "eco: SLVT %.2f%% of %d cells at the start" [expr {100.0 * $start_slvt / $start_total}] $start_total]

# Keep SLVT a little under its 32% limit, for the late swaps after routing
set slvt_limit 32.0
set slvt_target 31.9

# Take out the hold buffers on late paths, as the 1.01 GHz stage does
set eco_setup_margin 20
set eco_hold_margin 5
set eco_trim_margin 15
global_route -start_incremental
set trimmed_nets [trim_hold_buffers $eco_setup_margin $eco_trim_margin]

# Repair setup in rounds. Each round takes the RVT cells of the late paths
# to LVT, which the SLVT limit leaves free, until none is left, then sizes
# and buffers with every cell and net off the failing paths held. It then
# swaps the paths that still miss to SLVT, and as many SLVT cells back to
# LVT on paths with slack to spare as the share needs. A round bares the
# next paths of the wide cones into the decode and the conflict scan. On
# top-eco105-01 the worst path into u_fields_gate started at an RVT flop of
# 94 ps from clock to QN only after the first round.
set eco_buffer_margin 5
set hold_guard [expr {$eco_hold_margin + 5}]
set recovery_margin 40
set scan_flops [get_lib_cells */SDFH*]
foreach round {1 2} {
    set lvt_count 0
    foreach pass {1 2 3 4 5 6 7 8} {
        set pass_swaps [swap_failing_paths $eco_setup_margin 0 {R} L]
        if {![llength $pass_swaps]} {
            break
        }
        incr lvt_count [expr {[llength $pass_swaps] / 2}]
    }
    puts "eco: round $round, $lvt_count cells on late paths swapped from RVT to LVT"

    # Size and buffer the failing paths, the scan flops included
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
        unset_dont_use $scan_flops
        set held [hold_all_but_failing_paths]
        source_hook ECO_REPAIR_TCL
        repair_timing -setup -setup_margin $eco_buffer_margin -skip_pin_swap -skip_gate_cloning \
            -skip_size_down -skip_buffer_removal
        foreach object $held {
            $object setDoNotTouch 0
        }
        set_dont_use $scan_flops
    }

    # Swap the paths that still miss to SLVT, then bring the share back to
    # its target on paths with slack to spare, and take back the last swaps
    # if that is not enough
    set slvt_swaps {}
    foreach pass {1 2 3} {
        set slvt_swaps [concat $slvt_swaps [swap_failing_paths 0 0]]
    }
    puts "eco: round $round, [recover_slvt $slvt_target $recovery_margin] SLVT cells swapped back to LVT"
    set slvt_swaps [keep_slvt_share $slvt_swaps $slvt_target]
    puts "eco: round $round, [expr {[llength $slvt_swaps] / 2}] cells on failing paths swapped to SLVT"
}

# Repair hold as the 1.01 GHz stage does: the margin goes into the hold
# uncertainty, only the ends that miss get delay cells, and the inputs are
# repaired as if their data came 24 ps earlier, the offset of flat timing's
# reference at FF.
set hold_uncertainty 8
set input_hold_offset 24
set eco_inputs [all_inputs -no_clocks]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [get_clocks clk]
set_input_delay {*}$::outside -min -$input_hold_offset $eco_inputs
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    repair_hold_both_modes -0.01 $hold_cells
}
set_input_delay {*}$::outside -min 0 $eco_inputs
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
global_connect

# Sort the cells into new, resized, swapped and untouched, and lock the
# ones that keep their outline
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
puts [format "eco: %d of %d cells new or resized (%.2f%%), %d swapped in place (%.2f%%)" \
    [llength $touched] $total [expr {100.0 * [llength $touched] / $total}] \
    [llength $swapped] [expr {100.0 * [llength $swapped] / $total}]]

# Legalize the new and resized cells around the locked ones
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Hold the change since the start layout to 5% of the cells
set moved {}
foreach inst $locked {
    if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set changes [count_changes $before]
set share [expr {100.0 * [dict get $changes changed] / $total}]
puts [format "eco: %d added, %d removed, %d resized, %d swapped, %d moved, %.2f%% of %d cells changed" \
    {*}[lmap kind {added removed resized swapped moved} {dict get $changes $kind}] $share $total]
if {$share > 5.0} {
    error "eco: [format %.2f $share]% of the cells changed, above the 5% allowed"
}

# Take the wires off every net whose pins were changed or moved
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
set routing [route_and_save $nets]

# Size up the paths still within 3 ps of missing setup on the routed wires,
# and route the nets of the sized cells once more, in up to two passes.
# Cells sized before routing are judged on wires that the router then
# changes: top-eco105-04 sized 134 cells so and ended 0.1 ps worse than
# top-eco105-03 without them.
set late_setup_margin 3
set routed_sizing {}
foreach pass {1 2} {
    if {![dict get $routing extracted]} {
        error "eco: [dict get $routing violations] router violations left, so no timing on routed wires"
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $late_setup_margin} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set pass_sizing {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $late_setup_margin] {
        set pass_sizing [concat $pass_sizing \
            [size_up_path [get_property $end endpoint] $late_setup_margin $hold_guard]]
    }
    puts "eco: pass $pass, [expr {[llength $pass_sizing] / 2}] cells sized up on the routed wires"
    set routed_sizing [concat $routed_sizing $pass_sizing]

    # Legalize the sized cells around all others, and route their nets. The
    # cells are matched as database objects, because the database escapes
    # the brackets of register names and the timer does not: top-eco105-06
    # left a sized register locked over its neighbour.
    set sized_insts [dict create]
    foreach {cell master} $pass_sizing {
        dict set sized_insts [$block findInst [get_full_name $cell]] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $sized_insts $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst [dict keys $sized_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set pass_routing [route_and_save $nets]
    dict set routing violations [dict get $pass_routing violations]
    dict set routing extracted [dict get $pass_routing extracted]
    dict incr routing stripped [dict get $pass_routing stripped]
    if {![llength $pass_sizing]} {
        break
    }
}
set violations [dict get $routing violations]
if {![dict get $routing extracted]} {
    error "eco: $violations router violations left, so no timing on routed wires"
}

# Swap the paths within 3 ps of missing setup on the routed wires in place,
# RVT to LVT first and then to SLVT within the share, registers in a second
# round, as the 1.01 GHz stage does
set late_swaps {}
foreach skip_registers {1 0} {
    foreach {from_vts to_vt} {{R} L {L R} SL} {
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $late_setup_margin} {
            set round [swap_late_paths $late_setup_margin $skip_registers $eco_hold_margin $from_vts $to_vt]
            set late_swaps [concat $late_swaps [keep_slvt_share $round $slvt_limit]]
        }
    }
}
if {[llength $late_swaps]} {
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
}

# Write the reports
report_eco_state $build/eco_after.rpt
set changes [count_changes $before]
set stream [open $build/eco_changes.rpt w]
puts $stream "cells $total"
foreach kind {added removed resized swapped moved changed} {
    puts $stream "$kind [dict get $changes $kind]"
}
puts $stream [format "share_pct %.2f" [expr {100.0 * [dict get $changes changed] / $total}]]
puts $stream "swapped_after_route [expr {[llength $late_swaps] / 2}]"
puts $stream "sized_after_route [expr {[llength $routed_sizing] / 2}]"
puts $stream "nets_routed [dict get $routing nets]"
puts $stream "nets_unwired [dict get $routing unwired]"
puts $stream "nets_stripped [dict get $routing stripped]"
close $stream
report_clock_latency > $build/eco_latency.rpt
report_clock_skew >> $build/eco_latency.rpt
report_worst_slack -max > $build/eco_wns.rpt
report_tns >> $build/eco_wns.rpt
report_worst_slack -min >> $build/eco_wns.rpt
report_tns -min >> $build/eco_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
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

# Fail on what the revision may not leave
lassign [slvt_count] slvt vt_total
if {100.0 * $slvt / $vt_total > $slvt_limit} {
    error [format "eco: SLVT is %.2f%% of the cells, above the %.0f%% allowed" \
        [expr {100.0 * $slvt / $vt_total}] $slvt_limit]
}
if {$violations} {
    error "eco: $violations router violations remain"
}
