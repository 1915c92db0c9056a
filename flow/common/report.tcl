# Stage reports

# Write the share of cells of each threshold voltage, taps and fill aside
proc report_vt_mix {file} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        dict incr counts $vt
        incr total
    }
    set stream [open $file w]
    puts $stream "cells $total"
    foreach {vt name} {L lvt R rvt SL slvt} {
        set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
        puts $stream [format "%s_pct %.1f" $name $share]
        puts [format "vt: %s %d cells, %.1f%%" $name [dict get $counts $vt] $share]
    }
    close $stream
}
