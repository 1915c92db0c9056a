# Top abstract for chip integration. The partitions are timed by their views
# of the same corner.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/taurage_lds/settings.tcl
set corner $::env(CORNER)
set timing_libs $::env([string toupper $corner]_LIBS)
source $flow_dir/common/platform.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PARTITION_LEF)
read_db $build/final.odb
set level taurage_lds
source $flow_dir/common/abstract.tcl
