source $::env(PROJECT_ROOT)/constraints/cfp_top.func.sdc

# The layout leaves the scan enable free, so that shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
