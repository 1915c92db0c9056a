# Top ECO steps

# Write the slack and the slew misses, the scan_en pins included
proc report_eco_state {file} {
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set_case_analysis 0 [get_ports scan_en]
}

# Time the routed design on extracted parasitics at both corners. Extraction
# refuses a layout with shorts, and the layout is then only filled, since a
# repair on placement estimates touched over a third of the cells.
proc time_layout {spef} {
    if {[catch {extract_parasitics -ext_model_file $::env(RC_RULES)} message]} {
        puts "eco: no extraction ($message), so timing is on placement estimates"
        estimate_parasitics -placement
        return 0
    }
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    return 1
}

# Count the violations in a report of the router
proc count_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}

# List the nets that a report of the router names
proc violation_nets {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set name [string map {\\ {}} $name]
        if {$name ni $names} {
            lappend names $name
        }
    }
    return $names
}

# Route the nets at each violation that a report names once more, with every
# wire taken off them, from their guides, and return how many were stripped.
# On top-route-17 the router's own repair kept one short between two M5 wires
# beside u_group0's corner through all its iterations.
proc reroute_violation_nets {report} {
    global block min_routing_layer max_routing_layer mend_end_iteration detail_route_args
    set stripped 0
    foreach name [violation_nets $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: the violation report names net $name, which the design does not hold"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    puts "eco: $stripped nets at the violations left stripped of their wires"
    detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_end_iter $mend_end_iteration -verbose 1 \
        {*}$detail_route_args
    source_hook POST_DETAIL_ROUTE_TCL
    detailed_route -check_only -output_drc $report
    puts "eco: [count_violations $report] violations after routing those nets anew"
    return $stripped
}

# Hold every signal net outside the given ones as do-not-touch, and return
# those held
proc hold_other_nets {free_nets} {
    global block
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

# List the nets with a pin over share of the slew limit, with scan_en free,
# and write those pins to the report. With min_length above 0, only nets
# whose routed wire is at least that many um long are listed.
proc slew_miss_nets {limit share min_length report} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    unset_case_analysis [get_ports scan_en]
    set_max_transition [expr {$share * $limit}] [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition $limit [current_design]
    set_case_analysis 0 [get_ports scan_en]
    set stream [open $report]
    set miss_nets [dict create]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name in the slew report"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$min_length > 0} {
            set wire [$net getWire]
            if {$wire eq "NULL" || [odb::dbWire_getLength $wire] < $min_length * $dbu} {
                continue
            }
        }
        dict set miss_nets [$net getName] $net
    }
    close $stream
    return $miss_nets
}

# Take the wires off the given nets, route them globally and in detail,
# route the nets at any violation anew up to six times, fill the rows,
# save the design and time it on its extraction. Returns the nets without
# wires before detailed routing, the violations left, the nets stripped and
# whether the layout was extracted. On top-eco105-02 one round of routing
# anew left 5 of 7 violations at the corner of the strip beside u_group0,
# and on top-eco105-09 three rounds left 4 of 13.
proc route_and_save {nets} {
    global block build min_routing_layer max_routing_layer route_end_iteration detail_route_args fill_cells
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

    # Count the nets without wires. The incremental global route also takes
    # the wires off nets that it routes anew beside the given ones.
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unwired
        }
    }
    puts "eco: $unwired nets without wires before detailed routing"
    if {$unwired} {
        detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -droute_end_iter $route_end_iteration -verbose 1 \
            {*}$detail_route_args
        source_hook POST_DETAIL_ROUTE_TCL
    }
    detailed_route -check_only -output_drc $build/eco_drc.rpt
    set violations [count_violations $build/eco_drc.rpt]
    puts "eco: $violations violations after detailed routing"
    set stripped 0
    foreach attempt {1 2 3 4 5 6} {
        if {!$violations} {
            break
        }
        incr stripped [reroute_violation_nets $build/eco_drc.rpt]
        set violations [count_violations $build/eco_drc.rpt]
    }

    # Fill the rows, save the design and time it
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
    set extracted [time_layout $build/final.spef]
    return [dict create unwired $unwired violations $violations stripped $stripped nets [dict size $nets] \
        extracted $extracted]
}

# Swap the cells on the worst path into each end under the given setup slack
# for their twins of threshold voltage $to_vt, clock gates, clock drivers
# and, if asked, registers aside. Only cells of the voltages in $from_vts
# change. Return each swapped cell with its former library cell.
proc swap_failing_paths {slack_limit skip_registers {from_vts {L R}} {to_vt SL}} {
    global block
    set db [ord::get_db]
    set swaps {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_limit] {
        foreach pin [[$end path] pins] {
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt] || $vt ni $from_vts} {
                continue
            }
            if {[string match ICG* $base] || [$db findMaster ${base}_ASAP7_75t_$to_vt] eq "NULL"} {
                continue
            }
            if {$skip_registers && [$master isSequential]} {
                continue
            }
            set clock 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            lappend swaps $cell [lindex [get_lib_cells */[$master getName]] 0]
            replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$to_vt] 0]
        }
    }
    return $swaps
}

# Worst hold slack through pin $to at one corner, with the delay from pin
# $from to pin $to along that path
proc hold_room {from to corner} {
    set path [lindex [find_timing_paths -path_delay min -through $to -corner $corner] 0]
    if {$path eq ""} {
        return ""
    }
    set from_name [get_full_name $from]
    set to_name [get_full_name $to]
    set from_arrival ""
    set to_arrival ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq $from_name} {
            set from_arrival [get_property $point arrival]
        } elseif {$name eq $to_name} {
            set to_arrival [get_property $point arrival]
        }
    }
    if {$from_arrival eq "" || $to_arrival eq ""} {
        return ""
    }
    return [list [get_property $path slack] [expr {$to_arrival - $from_arrival}]]
}

# Take out the hold buffers on paths that miss setup wherever hold keeps
# $margin without them, at both corners and with scan_en free. Earlier hold
# repairs padded the return merge at its shared end: on top-route-22 the
# farthest partitions' paths into u_return carry 130 to 370 ps of such
# buffers and miss setup, while the nearest partition's path through the
# same buffers meets hold by 142 ps at FF. Returns the nets to route again.
proc trim_hold_buffers {setup_limit margin} {
    set block [ord::get_db_block]
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_limit \
                      -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> name] &&
                $name ni $candidates} {
                lappend candidates $name
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    set nets {}
    set removed 0
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set fits 1
        foreach corner {slow fast} {
            set room [hold_room $input $output $corner]
            if {$room eq "" || [lindex $room 0] - [lindex $room 1] < $margin} {
                set fits 0
                break
            }
        }
        if {!$fits} {
            continue
        }
        lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        remove_buffers [list $name]
        incr removed
    }
    set_false_path -from [get_ports scan_in*]
    unset_path_exceptions -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
    puts "eco: [llength $candidates] hold buffers on paths under $setup_limit ps of setup, $removed taken out"
    return $nets
}

# Name a cell's outline, which every threshold voltage of it shares
proc cell_outline {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} outline
    return $outline
}

# Swap the cells of the paths within $margin of missing setup, from the
# voltages in $from_vts to $to_vt, in place, until none is left to swap. The round is taken back if hold then
# misses $hold_margin. Returns each swapped cell with its former library cell.
proc swap_late_paths {margin skip_registers hold_margin {from_vts {L R}} {to_vt SL}} {
    set swaps {}
    set pass_swaps [swap_failing_paths $margin $skip_registers $from_vts $to_vt]
    while {[llength $pass_swaps]} {
        set swaps [concat $swaps $pass_swaps]
        set pass_swaps [swap_failing_paths $margin $skip_registers $from_vts $to_vt]
    }
    set vt_name [dict get {L LVT R RVT SL SLVT} $to_vt]
    puts "eco: [expr {[llength $swaps] / 2}] cells swapped to $vt_name on the routed wires"
    if {[llength $swaps] && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        puts "eco: hold misses its margin after the swaps, so they are taken back"
        foreach {cell lib_cell} $swaps {
            replace_cell $cell $lib_cell
        }
        set swaps {}
    }
    return $swaps
}

# Hold every cell and signal net off the failing paths as do-not-touch, so
# that a repair changes only the cells whose outputs miss setup, and return
# those held
proc hold_all_but_failing_paths {} {
    global block
    set free_insts [dict create]
    set free_nets [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= 0} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        dict set free_insts [[$iterm getInst] getName] 1
        dict set free_nets [[$iterm getNet] getName] 1
    }
    puts "eco: [dict size $free_insts] cells on failing paths left free"
    set held [hold_other_nets $free_nets]
    foreach inst [$block getInsts] {
        if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}
