source $::env(PROJECT_ROOT)/flow/common/bitslice_report.tcl
bitslice_report $::env(RESULTS_DIR)/bitslice_sites.tsv $::env(REPORTS_DIR)/bitslice_place.rpt "detailed placement"
