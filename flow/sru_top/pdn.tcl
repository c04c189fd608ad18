# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip rails up to the bump mesh
# An M7 strap pair every 10.8 um keeps the rails' via stacks, which block
# the strip's horizontal M4 and M6 tracks, to half of the usual count.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# The default V6 cuts of the rails' via stacks stand 34 nm apart, and the
# deck wants 45: the stacks take the macro grid's wider cut pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the default via arrays between M8 and M9 break the kit's cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partition supply pins on M6 reach the M7 straps
# The halo is zero so that the core grid's M7 to M9 straps run on across the
# partitions, and the V6 cuts need a wider pitch than the default.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sru_module -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
