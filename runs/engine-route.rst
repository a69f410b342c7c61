Engine from placement to GDS
============================

Runs ``engine-route-1`` to ``engine-route-8`` took the engine of commit
ce4d0f2 (every output register reset) from its placement through the clock
tree, global route, detailed route, a repair on the extracted routed design,
fill and the GDS merge. Timing below is the flow's own, on its extraction of
the routed design, setup at SS (0.63 V, 100 C) and hold at FF, in the flow's
mode. Every figure that crosses an SRAM rests on its typical-only view with
10% derates and is an estimate.

The misses were all on one kind of path: the bank port's inputs
(``smb_req_*``), which go from the port straight to the bank SRAM's pins. The
top keeps 70% of the cycle, so the engine has 353 ps for the port buffer, the
wire to the SRAM's west edge, 50 ps of SRAM setup and the hold buffers that
the SRAM's 50 ps of hold needs at FF, whose delay doubles at SS. The port
delays count from a register near the mean clock arrival, so the 5% derates
act on the whole tree latency of both ends with no reconvergence credit::

    Startpoint: smb_req_wdata[18] (input port clocked by core_clk)    engine-route-1
                        265.65  265.65   clock network delay (propagated)
                        823.20 1088.85 v input external delay
     ... five hold buffers, the port buffer and one more buffer ...
                               1337.18   data arrival time
                        226.80 1402.80   clock network delay (propagated)
                        -50.00 1317.80   library setup time
                                -19.39   slack (VIOLATED)

In the first run the SRAMs' clock pins hung on the nearest leaf net of the
register tree. Their long leaf wires made the bank SRAM 10 ps late at FF and
14 ps early at SS against the reference register, the worst direction at both
corners. Each SRAM now gets a clock buffer of its own beside its clock pins,
a copy of a leaf buffer and fed from that buffer's input. Of the eight leaf
buffers nearest the pins, the one whose registers lie nearest the mean
latency at both corners is copied (run 5; run 3 took the nearest one). The
tree was then built of LVT buffers (run 6), which cut its latency from 276 to
292 ps down to 201 to 221 ps, and with it the derates on every port path.
Run 4 gave every port a BUFx4 for the long wire to the bank, which stays.

Two tries at more hold margin for sign-off were taken back: a hold margin of
10 ps everywhere (run 7) and 3 ps of extra hold uncertainty at the SRAM clock
pins in the flow's mode (run 8). Both left the bank's input paths missing
setup or hold, since they have no window to spare. The final database is run
6, rebuilt from the same scripts.

=================== ========= ======== ========= =============================================
Run                 WNS (ps)  TNS (ps) Hold (ps) Change
=================== ========= ======== ========= =============================================
engine-route-1      -19.39    -231.44  +1.97     SRAMs on the nearest leaf net, hold margin 12
engine-route-2      -12.54    -164.66  +5.48     hold margin 6, repair on the extracted design
engine-route-3      -2.56     -5.88    +1.82     SRAM clock buffer of its own, nearest leaf
engine-route-4      -8.39     -112.51  -5.28     BUFx4 port buffers
engine-route-5      -0.21     -0.21    -7.24     leaf chosen by latency
engine-route-6      +2.10     0        +6.32     LVT clock tree
engine-route-7      -6.31     -104.24  +5.97     hold margin 10 (taken back)
engine-route-8      +0.61     0        -8.56     3 ps more hold at the SRAMs (taken back)
=================== ========= ======== ========= =============================================

Global routing of run 6 left 133 gcell edges over the adjusted capacity by
145 tracks in all, every one with free tracks, and no overflow. Detailed
routing ended with 0 violations, and the repair's incremental route with 0.
The die is 101.74 x 101.79 um, the core 58% full with 4,230 um2 of cells
after fill is left out.

Sign-off of run 6 (``engine-full-2``) read the bank port's paths about 10 ps
faster than the flow at both corners: setup +14.0 ps, hold -0.5 ps at FF on
four bank SRAM inputs (``smb_req_addr[0]`` to ``addr_in[0]`` the worst, 1.1
ps in all), in func and shift alike. The miss stands in ``signoff/pending``.
The window on these paths is set by the 70% port budget and the SRAM's own
50 ps of setup and hold. A register on the bank port inside the engine, or a
port budget that leaves the engine more than 30%, would open it; both are
changes to the plan, not to the layout.

Not checked here: flat timing of the engine inside the top, and the power
and drop of the engine, which need the bench's workload on the final netlist.
