# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows. M5 straps run north to south across the
# whole core, over the SRAMs too, and M6 straps run east to west and are the
# partition's supply pins, which the top reaches through its M7 straps. Both
# repeat every 2.7 um and the M5 straps are 0.216 um wide: with 0.12 um every
# 5.4 um, single vias above the CRC logic carried up to 1 mA and the static
# drop read 1.1%, twice the partition's share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, which the core's M5
# straps cross; only the vias between the two are added here.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid memory -layers {M4 M5}
