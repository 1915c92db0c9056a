# Clock insertion delay

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $flow_dir/$level/settings.tcl
source $flow_dir/common/platform.tcl

# Read the partition's abstract at the top
set partition_master ""
if {[info exists ::env(PARTITION_MASTER)]} {
    set partition_master $::env(PARTITION_MASTER)
    read_lef $::env(PARTITION_LEF)
}

# Read the layout and time it with its tree
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
source $flow_dir/common/timing.tcl
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
set_propagated_clock [all_clocks]

# Take the OCV derates off, because the limit is on the tree's own delay
unset_timing_derate
estimate_parasitics -placement

# Sort the clock pins into own sinks and partition pins. Clock gates are
# not sinks, the registers behind them are.
set sinks {}
set partition_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    if {$master eq $partition_master} {
        continue
    }
    lappend sinks $pin
}
if {$partition_master ne ""} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $partition_master"] {
        lappend partition_pins [get_pins -of_objects $cell -filter "name == clk"]
    }
}

# Call it a tree only if the clock port drives no sink or clock gate directly
set stream [open $::env(INSERTION_REPORT) w]
puts $stream "level $level"
set clock [lindex [all_clocks] 0]
set port [lindex [get_property $clock sources] 0]
set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
set direct 0
foreach load $loads {
    set master [get_property [get_cells -of_objects $load] ref_name]
    if {[lsearch -exact $sinks $load] >= 0 || [string match ICG* $master] || $master eq $partition_master} {
        incr direct
    }
}
if {[llength $loads] == 0 || $direct > 0} {
    puts $stream "tree no: [get_full_name $port] drives $direct of its [llength $loads] loads directly"
} else {
    puts $stream "tree yes: [get_full_name $port] drives [llength $loads] tree cells"
}

# Write the rising arrival at every sink
foreach pin $sinks {
    puts $stream [format "sink %s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach pin $partition_pins {
    puts $stream [format "partition %s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $stream
puts "insertion: [llength $sinks] sinks and [llength $partition_pins] partition clock pins written"
