# Top power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
source $flow_dir/common/platform.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets of every cell and partition
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, upright straps on M5 and M7, level straps
# on M6, all over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand their cuts 34 nm apart, under the 45 nm that
# the layout deck asks for, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Partitions: their M6 supply pins take vias up to every M7 strap that
# crosses them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen

# Supply pins at the feed rows, where the chip grid reaches M7: one shape
# on every strap of each net in each row
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {round($feed_height * $dbu / 2)}]
foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType $type
    set shapes 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                continue
            }
            for {set y $feed_first} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
                set center [expr {round($y * $dbu)}]
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m7 [$wire xMin] [expr {$center - $half}] [$wire xMax] [expr {$center + $half}]
                $pin setPlacementStatus FIRM
                incr shapes
            }
        }
    }
    puts "pdn: $name has $shapes feed pins on M7"
}

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build/pdn.odb
