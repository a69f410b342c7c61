Release 1.3
===========

Release 1.3 is a new full build of both levels from RTL with spare cells for
metal-only ECOs, the top's scan output clamps built into its scan stitch,
and the engine's timing views mended. The RTL and the constraints by mode
are those of release 1.2. Every run below used eight threads for the layout
and ``-j 4`` (engine) or ``-j 8`` (top) for sign-off, unless it says
otherwise.

Engine timing views
-------------------

``flow/views.tcl`` put the port registers' mean arrival into the engine
views' clock-tree-path tables, and took the falling edge's arrival as it
stands, counted from the rising edge at time 0. The ``cell_fall`` tables
were therefore half a period high. The script now subtracts the port's
arrival of the same edge, as ``scripts/timing_model.tcl`` does for the
cluster. ``handoff.py lib`` fails a clock pin whose fall and rise tables
differ by more than a quarter period, and on release 1.2's three engine
views it fails (run views-fall-1.2)::

    gorai_engine_SS.lib: clock pin core_clk: min_clock_tree_path cell_fall up to +602.650 ps from cell_rise, more than a quarter of the 1176.5 ps clock period
    gorai_engine_SS.lib: clock pin core_clk: max_clock_tree_path cell_fall up to +603.330 ps from cell_rise, more than a quarter of the 1176.5 ps clock period
    TT: min +608.000, max +610.490 ps; FF: min +609.580, max +612.730 ps, each FAIL

The cluster views of release 1.2 pass it, with at most 34 ps between fall
and rise (``ring_clk``). ``tests/cases/handoff_lib_clock_fall_edge.sed``
moves the cluster view's fall tables up by 588 ps, and ``make handoff-bad``
fails on it as its eighth case. Rebuilt from release 1.2's engine database,
each view changed in its two ``cell_fall`` tables alone, by exactly 588 ps.

Scan output clamps in the build
-------------------------------

The scan stitch now puts ``scan_out_clamp_32`` to ``scan_out_clamp_37``
between each top chain's last flop and its port buffer, enabled by the
buffered ``scan_mode``, and keeps them from repair. On the placed top the
four-state reset check, which failed on five scan outputs in release 1.2's
placed netlist, passes (run checks-placed-1)::

    checked 5240 core cycles, 0 with an unknown output
    reset_unknown: PASS

``make check-scan-out-bad`` applies ``tests/cases/scan_out_clamps_bypassed.sed``
to the top's final DEF, which turns the six clamps into buffers without
their enable, and runs sign-off's gatesim with the patched testbench on it
(run scan-out-bad-1, on the release build's layout)::

    check-scan-out-bad: signoff exit 1, synthesized netlist 12 of 12 runs passed, bypassed layout 12 of 12 runs failed on the scan outputs, 0 other failures
    BENCH FAIL scan_out[37:32] = 001100, scan_out[31:0] = 00000000 in core cycle 0 with scan_mode at 0

The ECO stage, its make rules and ``signoff/gorai_fftc_eco.toml`` left
main. Release 1.2 is rebuilt from its own commit.

Spare cells
-----------

The plan gives the groups and how they are spread (``doc/plan.rst``, Spare
cells). The first builds decided the placement step.

================ ===================================================== ================ ================
Run              Change                                                Setup (flow)     Hold (flow)
================ ===================================================== ================ ================
spare-engine-1   spares before legalization, tiles of 20 µm            +24.7 ps         +8.7 ps
spare-engine-2   tiles of 25 µm, placement only                        not routed       not routed
spare-engine-3   spares after legalization, each fixed in a free place +9.6 ps          +9.1 ps
spare-engine-4   free places outside placement blockages too           +22.1 ps         +5.1 ps
spare-engine-5   SRAM clock buffers under a ground strap               +15.9 ps         +9.1 ps
spare-engine-6   a buffer for every far clock sink, trunks included    -59.6 ps         -56.1 ps
spare-engine-7   a buffer for far flops alone, ahead of the repairs    +16.1 ps         +9.5 ps
spare-top-1      spares before legalization, tiles of 60 µm            +72.0 ps         +10.8 ps
spare-top-2      spares after legalization (engine of spare-engine-3)  +70.1 ps         +6.0 ps
spare-top-3      core_rst_n west, clocks at the middle of the south    +98.0 ps         +11.7 ps
spare-top-4      sample reset synchronizer fenced at the west edge     +122.8 ps        +6.6 ps
spare-top-5      engine views of spare-engine-5                        +112.8 ps        +8.9 ps
spare-top-6      ring chains' scan inputs held from the core mean      +108.7 ps        +6.6 ps
spare-top-none   spare-top-6 without spares, for comparison            +133.5 ps        +6.1 ps
spare-top-7      engine views of spare-engine-7                        +111.1 ps        +7.6 ps
================ ===================================================== ================ ================

Created before legalization, a group in a full region came apart: in the
top, spare-top-1's ``spare_g06_xor20`` went 104 µm from its group, and
repair buffered the stretched tie net. Tiles of 25 µm gave the engine 16
groups, which needed 7 more for reach, so the 20 µm grid stayed. Placed in
the free places after legalization, every group stayed within 3.2 µm of
its centre.

In spare-engine-4 the sign-off of the engine (run spare-engine-full-1)
failed on drop: 0.526% on VSS against the 0.5% limit, at the clock buffer
of lane 1's data memory, which sits at the east end of its row next to the
SRAM. That buffer draws 22.7 µW, the same as in release 1.2, where it
gave 0.476%. Its row's rails are fed from the M5 strap 3.4 µm west of it. The
clock tree step now puts each SRAM's clock buffer under the nearest ground
strap outside the SRAM. In spare-engine-5 the drop is 0.405% on VDD and
0.408% on VSS, now at the program SRAM, and the engine's setup and hold are
+20.0 and +8.4 ps (run spare-engine-ir-1), where spare-engine-full-1 had
found +25.6 and +3.2 ps.

The whole sign-off of spare-engine-5 (run spare-engine-full-2, stopped once
it had failed) then found one flop whose clock rose in 60.7 ps at TT against
sign-off's 60 ps::

    fail slew/func/TT: 60.708 ps (at most 60), u_smm.g_lane[1].u_operands.write_pointer[1]$_SDFF_PP0_/CLK; 1 of 5991 pins over

Its leaf buffer, ``clkbuf_leaf_81_core_clk`` at (43.0, 35.4) µm, drives 14
flops of the sequencer and this one at (65.0, 21.6) µm, on the far side of
the bank SRAM. The routed repair stage now gives every group of flops more
than 30 µm from the buffer that clocks them a buffer of its own beside them,
before it repairs setup and hold. Applied to every clock net with the
trunks' buffers counted as sinks, it put 32 buffers into the tree and left
the engine at -59.6 ps (spare-engine-6). Limited to flops on nets that a
buffer drives, it put eight buffers in front of 14 flops, and the timing
moved from +15.9 and +9.1 to +16.1 and +9.5 ps (spare-engine-7).

The first sign-off of spare-engine-7 (run spare-engine-full-3) failed LVS at
once on 4,714 wires missing from the GDS: the stage had been rerun with
``make -o`` on the earlier stages and on ``6_final.odb``, which also kept
make from remaking the GDS and the timing views. Both were made again, the
views differed from spare-engine-5's in their tables (the abstract did
not), and the top was rebuilt on them (spare-top-7).

The top's first layouts lost setup to the pin placer and the sample reset
synchronizer, as the plan gives (Floorplan). In spare-top-4 sign-off then
found a shift hold miss of 0.8 ps at FF on ``scan_in[37]`` into a ring
station flop (run spare-slack-1, setup +129.9 ps). In shift both ring
chains' inputs are timed from the core tree's mean arrival, where the flow
had timed them from the ring tree's. The flow's own mode now adds that
reference for hold, and spare-slack-2 on spare-top-6 gave hold +8.7 ps and
setup +106.1 ps.

Top setup, hold buffers and cells
---------------------------------

Release 1.2's top had +133.4 ps of setup and +11.0 ps of hold, and release
1.3's targets are no less than +128.4 and +6.0 ps, at most 3,200 hold
buffers, and logic cells besides the spares within 3% of 38,988. The top of
the release build (spare-top-7, on the engine of spare-engine-7) gives
+120.6 ps and +6.5 ps (run spare-top-record-1), 3,324 hold buffers (run
hold-buffers-1.3) and 40,371 logic cells besides the 576 spares (+3.5%, run
area-final-1.3). Setup, the hold buffers and the cells miss their targets.
spare-top-6, whose only difference is the engine views of spare-engine-5,
gave +106.1 ps, 2,726 hold buffers and 39,588 cells (+1.5%).

Four layouts with spares, each with a fix of its own cause, gave sign-off
or flow setup of +72 to +130 ps, and the one that met the target
(spare-slack-1, +129.9 ps) missed hold in shift. In every layout since
spare-top-4 the worst paths are the sample input's, from ``s_in_data`` and
``s_in_valid`` into ``u_sample_input.edge_*``, whose budgets count from the
core tree's mean arrival. Hold repair puts three or four buffers on each of
these inputs, 28 to 44 ps each at SS, and whether it takes three or four,
and BUFx2 or BUFx4, changes with the layout: in spare-top-6
``edge_data[60]`` has four (169 ps of the path) and in spare-top-none three
(123 ps). The spares take no part in these paths. The hold buffers move by
about 600 between spare-top-6 and spare-top-7, most on the paths from the
ring stations to the station cores (798), which shift times across the two
trees. No attempt aimed at the hold count or the cell count alone, so these
stay open with setup, listed in the README with their best figures.

Records
-------

``runs/signoff.csv`` was renewed from spare-engine-full-4 (the engine's
whole sign-off, SIGNOFF PASS) and spare-top-record-1 (the top's bench, size,
placement, routing, slack, power, constraints, exceptions, gate simulation,
clocks, electrical and goals), both on the release build. The top's power in
spare-top-record-1, 14.5 mW, left the engines out, because the engine's run
folder was being written again at the time. spare-top-power-1 renewed it
with the engines. The rows of ``gorai_fftc_eco`` are gone with its
configuration.

Release run
-----------

In a clean clone of commit 3cc5496, ``make signoff SIGNOFF_FLAGS=--release``
ran uninterrupted from 14:12:24 to 16:04:23 (6,719 s), and ``make handoff``
then took 618 s and ``make handoff-bad`` 60 s in the same clone. The
engine's layout took about five minutes, the top's from its synthesized
netlist (14:46:21) to its GDS (14:48:47) 146 s by the files' times, and the
top's DRC 4,101 s of its sign-off::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    Spare cells of build/gorai_engine/6_final.def: PASS
    Spare cells of build/gorai_fftc/6_final.def: PASS
    checks-final: PASS
    signoff: PASS
    handoff: PASS, build/handoff
    handoff_bad: PASS (every bad input failed)

These are runs engine-full-14, top-full-10, checks-final-8, handoff-6 and
handoff-bad-6. Both records passed (18 of 18 and 20 of 20 rows), so the
cell area, wire length and power of both layouts equal those of
spare-engine-full-4 and spare-top-record-1. ``checks-final`` gave::

    checked 5240 core cycles, 0 with an unknown output
    power_x: spares: 576 of 576 top cells on VDD/VSS, 450 of 450 engine cells on the engine's VDD/VSS
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    Flat: func FF, propagated clocks: setup 247.9 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)
    Flat: shift FF, propagated clocks: setup 922.6 ps (TNS 0.0), hold 10.7 ps (TNS 0.0)
    Flat: func SS, propagated clocks: setup 46.3 ps (TNS 0.0), hold 27.2 ps (TNS 0.0)
    Area: core 99.58 x 99.63 um, cells 3847.1 um2, spares 52.5 um2, macros 1351.8 um2, utilization 52.4% without spares, 52.9% with them
    Area: 40947 logic cells, RVT 38706, LVT 2241, SLVT 0 (0.0%, limit 28%)
    ir_budget: VDD          0.000   0.965   0.965    1.206
    ir_budget: VDD_SW       0.405   0.869   1.274    1.593
    ir_budget: VSS          0.408   0.970   1.378    1.723
    upf: PASS

(The ``power_x`` spare line is shortened from the UPF check's.) The top's
40,947 logic cells include its 576 spares and ties. Every standalone SDC
read back within 0.000 ps of sign-off, and the cluster's views give 133
timed outputs an early and a late arc at each corner, the early 18.0 to
310.0 ps ahead at SS. ``make handoff-bad`` failed on all eight bad inputs,
the engine's fall-edge case among them (``+587.344 ps from cell_rise``).

Before and after
----------------

Release 1.2's figures are those of its release run (engine-full-13,
eco-full-3, checks-final-7, handoff-5), release 1.3's those of the runs
above unless the row names another. Power and leakage are at TT over the
full-issue window; the SRAMs' views are typical only, so power and drop are
estimates.

================================== ====================== ======================================
Figure                             Release 1.2            Release 1.3
================================== ====================== ======================================
engine logic cells, floorplan      19,694                 19,694, and 450 spares and ties
engine spares (ties aside)         none                   400: 50 INVx2, 50 BUFx2, 50 each of
                                                          NAND2x1, NOR2x1, AND2x2, 25 each of
                                                          OR2x2, XOR2x1, AOI21x1, OAI21x1,
                                                          50 SDFHx1
top logic cells besides spares     38,988                 40,371 (+3.5%, area-final-1.3)
top spares (ties aside)            none                   512 in 32 groups, the same kinds
farthest cell from a group         no groups              engine 19.7 µm, top 39.0 µm
engine utilization, floorplan      52.4%                  52.9% with spares, 52.4% without
engine setup and hold              +15.5 / +8.8 ps        +22.0 / +8.5 ps
top setup and hold                 +133.4 / +11.0 ps      +120.6 / +6.5 ps
flat setup (SS) and hold (FF)      +45.8 / +8.8 ps        +46.3 / +8.5 ps (shift +10.7)
top hold buffers                   2,152                  3,324 (hold-buffers-1.3)
cluster power, TT                  173.59 mW              173.99 mW (engine 19.94 mW each)
top leakage, TT                    12.0 µW                11.44 µW (spare-top-power-1)
spares' leakage, TT                none                   0.076 µW top, 0.059 µW per engine
drop VDD / VDD_SW / VSS, sum       0.53 / 1.29 / 1.33%    0.97 / 1.27 / 1.38%
release run, signoff               120 min 5 s (with ECO) 111 min 59 s
handoff                            9 min 59 s             10 min 18 s
================================== ====================== ======================================

The
spares account for 0.13 µW of the top's and engines' leakage together
against a change of -0.56 µW at the top, and for no dynamic power, since
no spare toggles; the rest of the change in power (+0.40 mW) comes with the
new layouts, mostly the engines' (+0.05 mW each). The top's drop on VDD and
VSS rose from 0.53 and 0.86% to 0.97%, within its 1.9% budget, and was not
traced to a cause.
