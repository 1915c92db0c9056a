# Top abstract, 1.05 GHz revision. The partitions are timed by the
# revision's views of the same corner.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set corner $::env(CORNER)
set timing_libs $::env([string toupper $corner]_LIBS)
source $flow_dir/common/platform.tcl
set build $::env(BUILD_DIR)

# Read the ECO layout with the revision's patched constraints
read_lef $::env(PARTITION_LEF)
set sdc_file $build/taurage_lds.func.sdc
read_db $build/final.odb
set level taurage_lds
source $flow_dir/common/abstract.tcl
