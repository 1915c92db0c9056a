# Timing setup

read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
