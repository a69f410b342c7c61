Both levels placed from the RTL of commit c172638
=================================================

Runs ``engine-place-c172638`` and ``top-place-c172638`` took the RTL of
commit c172638 (``make RTL_DIR=...`` on an export of that commit) through
synthesis, floorplan, grid, scan insertion and placement, and timed the
placed designs at SS (0.63 V, 100 C) with ideal clocks, placement parasitics,
5% derates, 10% on the SRAMs and 35 ps of setup uncertainty. The SRAM views
are typical only, so every figure that crosses an SRAM is an estimate. No
clock tree, routing or extraction was run: hold is shown before repair, and
there is no overflow or DRC count yet.

Engine
------

Synthesis gave 19,025 cells with 5,690 flops and 151 clock gates (147
inferred). The outline comes from 3,646.5 um2 of cells, flops at their scan
twins' size, and 1,351.8 um2 of SRAMs at 52%: a core of 98.06 x 98.28 um and a
die of 100.22 x 100.44 um. The floorplan holds 52.3% with the taps, and
placement ends at 54% after port buffers and repair. All 5,690 flops are scan
flops in four chains of 1,422 to 1,423. Cells are 17% LVT and 83% RVT; no SLVT
is used.

The worst path in func runs 25 cells deep from the drainer's beat count to
the input mover's issue count::

    Startpoint: u_drainer.u_beats.count[2]$_SDFF_PP0_
    Endpoint: u_mover.issued[6]$_SDFF_PP0_
       131.38  131.38 ^ u_drainer.u_beats.count[2]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
        ... 23 cells: carry chain, OR4, OA331, NAND/NOR ladder ...
        30.23 1041.30 ^ _31850_/Y (AND3x1_ASAP7_75t_L)
               1099.52   data required time
                 58.16   slack (MET)

The next ends are the multiply-add's M1 partial products and M2 merge
(``g_lane[*].u_lane.u_cmac.m1_*``, ``m2_product_*``), 59 to 66 ps from the
clock.

Top
---

Synthesis gave 33,230 cells of its own (9,717 flops), with the engines as
black boxes timed by the placed engine's SS view. The die follows from the
engine outline: four engines and three 8.64 um channels across, two engines
and a 60.48 um spine high, 435.51 x 270.00 um. 9,711 flops are scan flops in
four core chains of 2,232 and two ring chains of 391 and 392; the six reset
synchronizer flops keep their asynchronous clear and are not scanned. Cells are
5% LVT and 95% RVT; no SLVT is used.

The worst path in func is the sample input, from ``s_in_valid`` through the
port buffer and two slew buffers to the edge register::

    Startpoint: s_in_valid (input port clocked by core_clk)
    Endpoint: u_sample_input.edge_valid$_SDFF_PP0_
       765.00  765.00 ^ input external delay
        22.60  787.60 ^ s_in_valid (in)
        67.84  855.44 ^ load_slew430/Y (BUFx3_ASAP7_75t_L)
        65.31  920.74 ^ load_slew431/Y (BUFx3_ASAP7_75t_L)
        55.07  975.82 ^ input135/Y (BUFx2_ASAP7_75t_L)
        35.10 1010.92 ^ _53861_/Y (AND4x1_ASAP7_75t_L)
               1099.19   data required time
                 88.24   slack (MET)

``s_in_ready`` follows with 94 ps, and the scan outputs with 120 ps against
their budget of half the core period in func.

Results
-------

====================== ======== ======== ======== ======== =========
Level and mode (SS)    WNS (ps) TNS (ps) Hold     Ends     Target
====================== ======== ======== ======== ======== =========
engine func            +58.16   0        -9.26    all met  >= -59
engine shift           +4723    0        -9.26    all met  >= -59
top func               +88.24   0        +22.01   all met  >= -59
top func_off           +88.24   0        +22.01   all met  >= -59
top shift              +859     0        +22.01   all met  >= -59
====================== ======== ======== ======== ======== =========

The landing checks passed in the flow, func and shift modes of the engine,
the floorplan and scan check passed at both levels, and the early sign-off
run passed lock, placement (taps), exceptions, constrained and sdc at both
levels. The equivalence check proved the engine's ``synth.v`` against the RTL
and the placed netlist against ``synth.v``.

Not run: clock tree, hold repair, routing, extraction, the fast corner, IR
drop, DRC and LVS. The crossing entries of the top's configuration are not
yet held against a final netlist.
