# Engine layout settings

# Floorplan
set utilization 0.52
set core_margin 1.08
set site asap7sc7p5t
set pin_edge bottom
set pin_layers_horizontal M4
set pin_layers_vertical {M3 M5}
set signal_layers M2-M5
set clock_layers M4-M5
set supply_layer M6
set pin_sides {* bottom}
set macro_orientations {fakeram_256x64 R0 fakeregfile_128x64 {R0 MY} fakeram7_64x28 R0}

# Macro keep-outs: rows stay this far from every macro edge, and the pin side
# keeps a strip for the hold buffers at the SRAM inputs
set macro_halo 1.08
set pin_strip 4.32

# Rows between the spine edge and the bank for its port registers
set bank_channel 10.8

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4

# Placement
set place_density 0.62

# Scan: four chains on the core clock, numbered as the scan ports
set scan_chains {core_clk {0 1 2 3}}
set sync_first_stage {*.stage1$*}
