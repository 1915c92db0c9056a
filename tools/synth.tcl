# Synthesis

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries, first Vt first and the SRAM last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)

# Registers stay as written, so that sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set_reset_inputs $env(SYNTH_RESET)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(SYNTH_RTL)

# Constraints
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# Aim below the period where the level's settings ask for margin
if {[info exists env(SYNTH_AIM)] && $env(SYNTH_AIM) ne ""} {
    set_layout_estimate -figures [list aim $env(SYNTH_AIM)]
}

# Build
synthesize -stages $out/stages

# Reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
