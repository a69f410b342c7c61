# Engine layout settings

# Floorplan: the outline frozen at RTL freeze, which the netlist must fit at
# no more than the utilization target plus its tolerance
set die_width 101.736
set die_height 101.790
set core_margin 1.08
set utilization 0.52
set utilization_tolerance 0.01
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
set program_m5_pitch 1.08

# Placement
set place_density 0.62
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
set spare_tile 20
set spare_reach 24

# Scan: four chains on the core clock, numbered as the scan ports
set scan_chains {core_clk {0 1 2 3}}
set sync_first_stage {*.stage1$*}

# Clock tree: the SRAMs hang on the register tree, and wires are estimated
# on the layer that carries the tree
set memory_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x28}
set memory_clock_pins {clk wclk rclk}
set clock_wire_layer M5
set strap_layer M5
set cts_cluster_size 20
set cts_max_skew 30

# Build the tree of LVT buffers: every picosecond of latency costs 10% of
# itself in derates on the port paths, which the SRAM inputs cannot spare
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair: setup margin for the routed wires, hold margin for flat timing
set setup_margin 20
set hold_margin 6

# Routing: a quarter of each layer stays for the detailed router
set layer_adjustment 0.25
set route_setup_margin 10
set eco_setup_margin 5
set clock_sink_reach 30

# Fill: decaps first, in both flavours of the rows
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
