# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5 to M9, with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset -extend_to_boundary

# Join the layers; the cut pitches on M6 to M7 and M8 to M9 keep the via arrays within the kit's spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to M5 straps laid over them
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -pitch $bank_strap_pitch -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
