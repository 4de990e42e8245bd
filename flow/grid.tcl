source flow/read_design.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, straps on M5 and M6, mesh on M7 to M9 with the supply pins on M9;
# the block draws about 200 mW on 0.035 mm2, so the straps are dense and M8
# and M9 are at their widest (2 um) to hold the static drop within 3%
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: their M4 rails reach the M6 straps through M5 straps of their own
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# the 64x28 pair stands stacked in the band, 6 um a macro, between the M6
# straps of the core, so it carries M6 straps of its own up to the M7 mesh
define_pdn_grid -name subcarrier -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {2 2 2 2}
add_pdn_stripe -grid subcarrier -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid subcarrier -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.5
add_pdn_connect -grid subcarrier -layers {M4 M5}
add_pdn_connect -grid subcarrier -layers {M5 M6}
add_pdn_connect -grid subcarrier -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUT).odb
write_def $::env(OUT).def
