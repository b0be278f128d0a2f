source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_out_buffers.tcl
