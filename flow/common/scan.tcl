# Scan insertion

# Swap every DFFHQN flop for the SDFH cell of the same drive and Vt. The
# tool's own scan replacement fails on ASAP7, so the swap is done in the
# database. The new cell takes the old name, so that the registers still pair
# with the RTL.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set flop [odb::dbInst_create $block $twin "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $flop rename $name
        incr count
    }
    puts "scan: $count flops swapped for SDFH"
    return $count
}

# Remove cells left driving nothing, such as the tie cell and buffers that
# held an unstitched scan output low.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the SDFH flops into chains by location. The flops are cut into
# vertical strips of equal count, one a chain, and each chain runs south
# through the west half of its strip and back north through the east half,
# so that it starts and ends near its ports on the north edge. SDFH has only
# QN, so every stage of a chain inverts.
proc stitch_scan_chains {chains max_length report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[flop_center $inst]]
        }
    }
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "scan: $total flops need chains of $length, over $max_length"
    }

    set flops [lsort -integer -index 1 $flops]
    set stream [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        set order [concat $down $up]

        # Scan input to the first flop, then each QN to the next SI
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Last QN to the scan output
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            remove_dead_drivers $old
        }
        $port connect $previous
        puts $stream "chain $chain length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
    }
    close $stream
    puts "scan: $total flops stitched into $chains chains of at most $length"
}

# Put a buffer between the last flop of each chain and its scan output, placed
# on the flop, so that the port is driven by a buffer and the flop's functional
# loads do not share the wire to the pin.
proc buffer_scan_outputs {buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: [$bterm getName] has no driver"
        }
        set buffer [odb::dbInst_create $block $master "scan_out_buffer_$count"]
        set port_net [odb::dbNet_create $block "scan_out_net_$count"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "scan: $count scan outputs buffered"
}
