# Bank group floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lds_bank_group/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
set build $::env(BUILD_DIR)

# Read the netlist
read_verilog $build/synth.v
link_design lds_bank_group
source $flow_dir/common/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
    error "floorplan: expected 8 $macro_master macros, found [llength $macros]"
}

# Size the core: fixed width, height for the utilization, in whole rows
set row_height 0.27
set rows [expr {int(round(($cell_area + $macro_area) / $core_utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.4f" \
    $core_width $core_height $cell_area $macro_area $utilization]

# Place the macro band across the middle. Bank k holds macros 2k and 2k+1,
# the first mirrored, so that both pin edges face the channel between them.
# The band starts and ends flush with the core, and pairs stand back to
# back, so no row narrower than a channel is left beside a macro. The band's
# y sits on a multiple of 2.16 um, where rows and M4 tracks both line up
# with the macro pins.
set macro_width [expr {[[[$block findInst [lindex $macros 0]] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[$block findInst [lindex $macros 0]] getMaster] getHeight] / double($dbu)}]
set channel [expr {($core_width - 8 * $macro_width) / 4}]
set band_y [expr {2.16 * round(($core_margin + ($core_height - $macro_height) / 2) / 2.16)}]
for {set bank 0} {$bank < 4} {incr bank} {
    set west [expr {$core_margin + $bank * (2 * $macro_width + $channel)}]
    set east [expr {$west + $macro_width + $channel}]
    set pair [list [lindex $macros [expr {2 * $bank}]] $west MY [lindex $macros [expr {2 * $bank + 1}]] $east R0]
    foreach {name x orientation} $pair {
        set x [expr {round($x * 1000) / 1000.0}]
        place_macro -macro_name $name -location [list $x $band_y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts "floorplan: bank $bank $name at $x $band_y $orientation"
    }
}

# Pins snap to the nearest track, which is expected here and only logged.
suppress_message PPL 70

# Spread pins evenly along an edge of the core, alternating layers
proc place_edge_pins {names edge inset} {
    global core_margin core_width die_height pin_layers
    set step [expr {($core_width - 2 * $inset) / ([llength $names] + 1)}]
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set index 0
    foreach name $names {
        set x [expr {$core_margin + $inset + ($index + 1) * $step}]
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts "floorplan: [llength $names] pins on the $edge edge, one every [format %.3f $step] um"
}

# List the bits of one lane of a lane bus, which holds bits [w*i +: w]
proc lane_bits {bus lane} {
    set block [ord::get_db_block]
    set width 0
    while {[$block findBTerm "$bus\[$width\]"] ne "NULL"} {
        incr width
    }
    set per_lane [expr {$width / 32}]
    set bits {}
    for {set bit 0} {$bit < $per_lane} {incr bit} {
        lappend bits "$bus\[[expr {$per_lane * $lane + $bit}]\]"
    }
    return $bits
}

# List the bits of a bus
proc bus_bits {bus} {
    set block [ord::get_db_block]
    set bits {}
    for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}

# Order the north pins by lane, west to east, so that each lane's pass
# bits sit above the column where its slice bits leave on the south edge.
# Each bank's grant sits above its channel, each chain's scan pins above
# its strip, and clock, reset and pass control at the middle.
set north {}
for {set lane 0} {$lane < 32} {incr lane} {
    foreach bus {pass_data pass_row pass_byte pass_bank pass_served} {
        lappend north {*}[lane_bits $bus $lane]
    }
    if {$lane % 2 == 0} {
        set chain [expr {$lane / 2}]
        lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$lane % 8 == 3} {
        set bank [expr {$lane / 8}]
        lappend north "grant_valid\[$bank\]"
        foreach bit {0 1 2 3 4} {
            lappend north "grant_lane\[[expr {5 * $bank + $bit}]\]"
        }
    }
    if {$lane == 15} {
        lappend north clk rst_n scan_en pass_valid {*}[bus_bits pass_op] {*}[bus_bits group_id]
    }
}
place_edge_pins $north north $pin_inset

set south {}
for {set lane 0} {$lane < 32} {incr lane} {
    lappend south {*}[lane_bits slice_data $lane]
}
place_edge_pins $south south $pin_inset

# Check that every port got a pin
set unplaced 0
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        puts "floorplan: port [$bterm getName] has no pin"
        incr unplaced
    }
}
if {$unplaced} {
    error "floorplan: $unplaced ports without a pin"
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in the scan flops
swap_scan_flops scan_en

# Report and save the checkpoint
set report [open $build/floorplan.rpt w]
puts $report "core_width_um $core_width"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "cell_area_um2 [format %.3f $cell_area]"
puts $report "macro_area_um2 [format %.3f $macro_area]"
puts $report "utilization [format %.4f $utilization]"
puts $report "channel_um [format %.3f $channel]"
close $report
write_db $build/floorplan.odb
