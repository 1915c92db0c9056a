# Bank group settings

# Constraints
set sdc_file constraints/lds_bank_group.func.sdc

# Floorplan
set core_utilization 0.56
# The core is 2778 sites wide. Less the corner insets, that leaves the
# 1637 north pins a slot every 84 nm and the 1024 south pins one every
# 135 nm, alternating between M3 and M5.
set core_width 150.012
set core_margin 1.08
set macro_master fakeram7_256x32
set macro_halo 1.08
set pin_layers {M3 M5}
# Keep the pins away from the core's corners. At the top, wires from the
# strip turn into the spine round the west column's corner, and with pass
# pins from 1.15 um on they crossed the pins' entries there. The slice edge
# takes the same inset, so that each lane's pass pins stay above the column
# where its slice pins leave; with the pass edge alone inset, lane 0 stood
# 6.41 um off its slice pins, more than the 4.76 um column.
set pin_inset 6.0
set north_ports {pass_* grant_* group_id* clk rst_n scan_en scan_in* scan_out*}
set south_ports {slice_data*}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6

# Scan
set scan_chains 16
set scan_max_length 400

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# The M5 straps stand twice as close as the M6 ones. At 5.4 um the rails
# beside a macro edge were fed from one side only, and the clock buffers there
# dropped 7.0 mV on VSS (1.0003% against 1%).
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# Placement
set place_density 0.65
set scan_out_buffer BUFx2_ASAP7_75t_R

# Clock tree
set repair_corners {slow fast}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set hold_margin 5
set input_buffer BUFx2_ASAP7_75t_R
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing. Hold is repaired with more margin on the global routes, because
# the routed clock nets left three pass inputs 9 ps short of the margin.
# Setup keeps 20 ps, because sign-off extracts more load and picks the
# reference register of the port delays at one corner alone, which has moved
# the slack of a pass input by up to 15 ps against the flow.
set route_hold_margin 12
set route_setup_margin 20
set route_slew_margin 10

# ECO on the routed design, and fill. Setup and slew keep the margins of the
# routing stage. Hold keeps the clock tree stage's 5 ps, because a larger
# margin pads hundreds of ends that meet hold and takes setup from the pass
# inputs. Sign-off has read hold up to 5 ps worse than the flow.
set eco_setup_margin 20
set eco_hold_margin 5
set eco_slew_margin 10
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
