Clock arrival between the levels, release 1.0
=============================================

This record measures the released layouts before any change of release 1.1.
Both levels were rebuilt by ``make route-top`` from commit 3191419 on a new
machine. The rebuilt top holds 12,409 hold buffers by
``scripts/cell_kinds.tcl``, as ``top-route-15`` did, and sign-off of the
rebuilt layouts with ``--only slack,electrical`` gave the released figures:
engine setup +15.5 ps and hold +8.8 ps (run engine-base), top setup +99.0 ps
and hold +12.0 ps (run top-base). ``make report-balance``
(``scripts/clock_balance.sh``) then read these two runs in ``func`` at SS and
FF (run balance-base), and ``make report-hold-buffers`` the top's layout.
Flat figures come from the stitched SPEF of both levels.

The engine alone
----------------

Clock arrival in the engine's own sign-off timing, from its ``core_clk``
port with the engine's driving cell (BUFx4), early, in ps:

=============================== ====================== ======================
Sinks                           SS min / mean / max    FF min / mean / max
=============================== ====================== ======================
all 5,991 flops                 170.4 / 182.9 / 197.5  95.5 / 106.4 / 119.6
4 SRAM clock pins               202.9 / 219.0 / 237.8  113.9 / 125.1 / 138.9
registers of ``smm_req``,       176.5 / 185.2 / 188.2  101.2 / 104.2 / 105.4
``smb_req`` outputs (78)
registers of ``smm_rsp``,       184.6 / 188.5 / 191.8  107.1 / 109.0 / 111.6
``smb_rsp`` outputs (65)
registers of ``fifo_out``       175.8 / 179.0 / 187.9  101.5 / 102.7 / 110.1
outputs (68)
registers of ``cfg_rsp``,       176.5 / 183.9 / 187.2  101.9 / 112.6 / 116.0
``ctl`` outputs (36)
registers of the data inputs    176.5 / 184.6 / 190.6  101.9 / 106.9 / 112.2
(188)
=============================== ====================== ======================

The released views' clock-tree-path tables gave 156.2 to 238.0 ps at SS and
92.3 to 144.2 ps at FF at zero transition: the earliest flop to the latest
SRAM clock pin. The port registers' mean, measured as the views are written,
is 162.5 to 197.4 ps (early to late) at SS and 98.6 to 117.4 ps at FF.

The engines at the top
----------------------

Early arrival at each engine's ``core_clk`` pin (the top with the views),
mean arrival at the engine's flops (flat), the mean of the top's registers
that capture engine outputs, and the worst hold slack of the paths through
each engine's outputs, in ps:

======== ============ ============ ============ ============ =========== ===========
Engine   Pin, SS      Pin, FF      Flops, SS    Flops, FF    Hold, FF    Hold, FF
                                   (flat)       (flat)       views       flat
======== ============ ============ ============ ============ =========== ===========
0        172.6        112.6        336.8        211.5        51.1        49.4
1        173.2        113.4        337.4        212.4        49.2        47.2
2        162.9        102.7        327.6        201.9        50.4        48.4
3        167.6        109.7        331.7        208.6        62.4        60.5
4        172.7        112.8        336.9        211.8        54.9        52.5
5        174.6        114.8        338.9        213.8        60.1        57.9
6        162.6        102.2        327.6        201.3        52.3        49.5
7        171.7        111.2        336.7        210.2        73.6        70.0
======== ============ ============ ============ ============ =========== ===========

The top's registers after engine outputs have their mean at 369.4 to
373.1 ps at SS and 232.7 to 238.2 ps at FF, in every interface group. They
are clocked 31 to 46 ps after the engines' flops at SS and 19 to 37 ps after
them at FF. Every path out of an engine had at least 47 ps of hold slack at
FF: the repair had padded them for a gap larger than the one that remains.
The views read hold 1.7 to 3.6 ps above flat timing on the same paths.

Hold buffers by the register they end at
----------------------------------------

``make report-hold-buffers`` on the rebuilt layout:

================================== ========= ===================================
Path ends at                       Buffers   Largest share by start
================================== ========= ===================================
stage FIFOs                        3,517     engine ``fifo_out_data``, 3,084
station cores                      3,215     ring stations, 1,997
crossbar master queues             2,567     engine ``smm_req_*``, 2,170
result output FIFO                 922       engine ``fifo_out_data``, 737
crossbar bank ports                905       engine ``smb_rsp_rdata``, 803
engine inputs                      395       stage FIFOs, 395
sample input                       384       input ports, 307
cluster core                       213       ring stations, 207
others                             291
================================== ========= ===================================

8,151 of them start at engine outputs. The ring stations' 2,000 or so
feed the station cores on paths that the one shift clock times across the
ring and core trees.

Where the buffers came from
---------------------------

The top's flow inserted 2,626 hold buffers after the clock tree and 9,256 at
global route, where hold read -51.8 ps before repair, against +6.2 ps after
the tree's own repair. A timing session on the global-route database of the
rebuilt top, outside the flow, read the top's registers at a mean of
301.7 ps at FF with the platform's layer values, 249.5 ps with estimates from
the extraction rules, and 248.7 ps on the extracted routed design; the
engines' pins read 120.6 to 139.5, 98.3 to 110.1 and 97.0 to 109.6 ps. The
repair at global route had therefore padded the paths out of the engines
for a capture clock that came about 25 ps too late against their launch.
On top of that, the flow's own mode took the engines' early arcs 15% sooner,
so about 25 ps more at FF on a 160 ps arc.
