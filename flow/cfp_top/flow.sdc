source $::env(PROJECT_ROOT)/constraints/cfp_top.func.sdc

# The layout leaves the scan enable free, so that shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
# for the same reason, the scan ports lose only their setup checks here
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
