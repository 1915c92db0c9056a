# Bank group power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lds_bank_group/settings.tcl
source $flow_dir/common/platform.tcl
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb

# Connect the supply pins of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, upright straps on M5 and level
# straps on M6, which also form the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are level M4 bars across the whole macro. The M5
# straps that cross a macro take vias down to them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check both supplies and save the checkpoint
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build/pdn.odb
