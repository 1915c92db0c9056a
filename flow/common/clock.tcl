# Macro clocks

# Disconnect the clock pin of every macro of a master, and return the macros
proc detach_macro_clocks {master pin} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        [$inst findITerm $pin] disconnect
        lappend macros [list $inst $pin]
    }
    puts "clock: [llength $macros] $master clock pins taken off the tree"
    return $macros
}

# Tell whether a net is reached from a clock port through buffers alone
proc ungated_clock_net {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

# List the ungated leaf buffers of the tree: buffers that clock registers
proc leaf_clock_buffers {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers && [ungated_clock_net $net]} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

# Give each macro a buffer of its own, driven from the same net as the
# nearest leaf buffer, so that the macro is clocked with the registers
# around it.
proc attach_macro_clocks {macros buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set leaves [leaf_clock_buffers]
    if {![llength $leaves]} {
        error "clock: the tree has no ungated leaf buffer"
    }
    set index 0
    foreach entry $macros {
        lassign $entry macro pin
        set box [[$macro findITerm $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Find the nearest leaf buffer
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set location [$leaf getLocation]
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }

        # Add the macro's buffer beside its clock pin
        set parent [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
        set net [odb::dbNet_create $block "clock_macro_net_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        [$macro findITerm $pin] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s hung on %s beside leaf %s, %.1f um away" [$macro getName] \
            [$parent getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr index
    }
}

# Read the latency of a hardened block's own tree from its Liberty view: the
# max_clock_tree_path table of its clock pin, interpolated at the given slew
proc block_clock_latency {liberty pin slew} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock: $liberty has no pin $pin"
    }
    set arc [string first "max_clock_tree_path" $text $start]
    set next [string first "pin(" $text [expr {$start + 4}]]
    if {$arc < 0 || ($next >= 0 && $arc > $next)} {
        error "clock: pin $pin of $liberty has no max_clock_tree_path"
    }
    if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock: no cell_rise table in the clock tree path of $pin"
    }
    set head [string first "lu_table_template($template)" $text]
    if {$head < 0 || ![regexp -start $head {index_1\("([^"]+)"\)} $text -> index]} {
        error "clock: no index for template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]

    # Interpolate, or hold the end value outside the table
    if {$slew <= [lindex $slews 0]} {
        return [lindex $delays 0]
    }
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set upper [lindex $slews $i]
        if {$slew <= $upper} {
            set lower [lindex $slews [expr {$i - 1}]]
            set low [lindex $delays [expr {$i - 1}]]
            set high [lindex $delays $i]
            return [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
        }
    }
    return [lindex $delays end]
}
