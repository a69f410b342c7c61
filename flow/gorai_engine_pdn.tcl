# Engine grid

# Connect every supply pin, the SRAMs' included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set supplies {VDD power VSS ground}

# Rails on M1 and M2, straps on M5 and M6; the top joins the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars from the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list fakeregfile_128x64 fakeram_256x64] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Cross the program SRAM with dense M5 straps of its own. It draws as much
# as the bank SRAM through eight short bars, which the core straps cross only
# twice each.
define_pdn_grid -name program -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0 0 0 0}
add_pdn_stripe -grid program -layer M5 -width $m5_width -spacing $m5_spacing -pitch $program_m5_pitch -offset 0.3
add_pdn_connect -grid program -layers {M4 M5}
add_pdn_connect -grid program -layers {M5 M6}
