source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
source $::env(PROJECT_ROOT)/flow/common/reserved_bands.tcl
