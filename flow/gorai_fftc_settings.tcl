# Cluster top layout settings

# Floorplan: the die frozen at RTL freeze, two rows of four engines around
# the spine
set die_width 441.558
set die_height 272.700
set site asap7sc7p5t
set engine_rows {{0 1 2 3} {4 5 6 7}}
set channel 8.64
set spine_height 60.48
set edge_margin 4.32
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M7}
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 1.08
set fence_depth 10.8
set sample_reset_width 10.8
set pin_sides {s_in_* left r_out_* right scan_* top * bottom}
set reset_pin_span 40
set clock_pin_span 20
set macro_orientations {gorai_engine {R0 MX}}
set supply_layer M9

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
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set engine_m7_pitch 5.4
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 12.5
set engine_m8_pitch 6.0
set m9_width 3.0
set m9_spacing 1.0
set m9_pitch 12.5
set bump_pitch 50

# Placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R

# Spare cells: identical groups in tiles of the core, each tile that holds
# logic gets one next to the logic cell nearest its centre, and more follow
# wherever a logic cell is still out of reach
set spare_group {
    inv INVx2_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    and2 AND2x2_ASAP7_75t_R 2
    or2 OR2x2_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    dff SDFHx1_ASAP7_75t_R 2
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tile 60
set spare_reach 40

# Scan: six chains balanced over both clocks, numbered as the scan ports and
# grouped by the clock that their ports are timed on. The ring clock has too
# few flops for its two chains, so each takes a band of core flops in its
# middle and still starts and ends on ring flops.
set scan_chains {core_clk {32 33 34 35} ring_clk {36 37}}
set sync_first_stage {*.stage1$*}

# The top's own chains may end on flops that reset leaves unknown, so their
# scan outputs are clamped low while scan_mode is low
set scan_out_clamps {32 33 34 35 36 37}

# Clock tree: the engines' own latency is balanced by the tree builder from
# their timing views
set memory_masters {}
set memory_clock_pins {}
set clock_wire_layer M5
set strap_layer M5
set cts_cluster_size 20
set cts_max_skew 30
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# In shift one clock drives both trees, so the ring tree is delayed at its
# root to the core tree's mean arrival
set shift_balance {ring_clk core_clk}
set shift_balance_buffer BUFx4f_ASAP7_75t_L

# Estimate wires from the extraction rules from the clock tree on. At global
# route the platform's layer values put the top's registers' clock 53 ps
# later at FF than extraction does, and repair padded hold for it; the rules
# come within 1 ps.
set estimate_rules 1

# Repair: setup margin for the routed wires, hold margin for the engines'
# paths that their views leave out
set setup_margin 20
set hold_margin 6

# The sample input's ports are padded for hold on the routed wires alone
# (flow/port_hold.tcl)
set routed_hold_ports {s_in_data* s_in_valid}

# On the routed wires, aim the hold of every end but the sample input's 2 ps
# past the margin (flow/eco.tcl): sign-off's shift mode times the paths from
# the station cores into the ring stations up to 1.2 ps worse than the
# flow's own mode does. Sign-off times the sample input's ends 1.6 ps better
# than the flow, and they keep the margin.
set eco_hold_margin 8

# Routing: a quarter of each layer stays for the detailed router. On the
# routed wires, setup repair aims at the top's target of at least +128.4 ps
# with some margin, so that the paths that the earlier repairs left between
# +90 and +135 ps, in the crossbar and at the sample input's ready output,
# are mended on every build; sign-off times these paths some 15 ps better
# than the flow's own extraction.
set layer_adjustment 0.25
set route_setup_margin 10
set eco_setup_margin 135

# Fill: decaps first, in both flavours of the rows
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
