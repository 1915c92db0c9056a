# Repair steps

# Repair hold in both modes at once. scan_en is freed so that the shift
# paths are timed, and cut, because neither mode times scan_en itself. The
# scan inputs, which the functional mode cuts, keep their hold check as in
# the shift mode. The delay cells are allowed for this step alone.
proc repair_hold_both_modes {margin delay_cells} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
    set_false_path -from [get_ports scan_in*]
    unset_path_exceptions -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

# Repair slew, load and fanout with scan_en free. Case analysis keeps a
# port's net out of repair, and scan_en would be left without its tree.
proc repair_design_with_scan_enable {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}

# Put a buffer behind every input port that reaches logic directly, so that
# each port sees one known load
proc buffer_logic_inputs {buffer_master} {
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
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        insert_buffer -buffer_cell $buffer_master -net [$net getName] \
            -buffer_name input_buffer_$count -net_name input_net_$count
        incr count
    }
    puts "repair: $count input ports buffered"
}
