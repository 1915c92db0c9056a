# Flat timing across both levels

set out $::env(FLAT_OUT)

# Read one corner's libraries; without a LEF the design links from Liberty
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the top over the partition's own netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Annotate the top, then each partition copy by its path
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
set copies [get_cells -filter "ref_name == $::env(FLAT_PARTITION)"]
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_PARTITION_SPEF)
}
puts "flat: [llength $copies] copies of $::env(FLAT_PARTITION) annotated"

# Constrain with the clock propagated through both levels' trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report
report_worst_slack -max -digits 2 > $out/wns.rpt
report_tns -digits 2 >> $out/wns.rpt
report_worst_slack -min -digits 2 >> $out/wns.rpt
report_tns -min -digits 2 >> $out/wns.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
