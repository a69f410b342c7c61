# Cluster grid

# Connect the spine's cells to the always-on rail, then the engines to the
# switched rail
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
clear_global_connect
add_global_connection -net VDD_SW -inst_pattern {.*u_engine.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*u_engine.*} -pin_pattern {^VSS$} -ground
global_connect -force
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
set supplies {VDD power VDD_SW power VSS ground}

# Spine and channels: rails, M5 to M7 straps for the cells, and M8 and M9
# over the whole die carrying all three nets for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0 \
    -nets {VDD VDD_SW VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias between M6 and M7, and M8 and M9, as the rules want
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: M7 and M8 straps of the switched rail over each engine, joined
# down to the engine's M6 supply pins and up to M9. They are twice as dense
# as the spine's, because each engine draws its 26 mA from the two bumps of
# the rail above it.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells gorai_engine -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid engines -layer M7 -width $m7_width -spacing $m7_spacing -pitch $engine_m7_pitch -offset 1.0 \
    -nets {VDD_SW VSS}
add_pdn_stripe -grid engines -layer M8 -width $m8_width -spacing $m8_spacing -pitch $engine_m8_pitch -offset 2.0 \
    -nets {VDD_SW VSS}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engines -layers {M7 M8}
add_pdn_connect -grid engines -layers {M8 M9} -cut_pitch 0.114
