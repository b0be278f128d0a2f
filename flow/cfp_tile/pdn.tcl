add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The block's supply pins are its M6 straps, which the top's M7 straps cross. M6 straps lie only between
# the reserved bands: two pairs in every band period.
set row_height 0.27
set period [expr {$::env(RESERVED_PERIOD_ROWS) * $row_height}]
set band [expr {$::env(RESERVED_BAND_ROWS) * $row_height}]
set free [expr {$period - $band}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset [expr {$band + 0.125 * $free}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset [expr {$band + 0.625 * $free}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
