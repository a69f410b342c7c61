Top from placement to GDS
=========================

Runs ``top-route-1`` to ``top-route-6`` took the cluster top from its
placement to GDS with the engines as hard blocks, timed by the routed
engine's own views (``engine-route-6``, one corner a session, written without
a port driver). The first three took the RTL of commit b28db43, in which the
engines were still ``g_engine[e].u_engine``; the others took commit dd0bddb,
with the instances ``u_engine_0`` to ``u_engine_7`` and a reset copy for
``s_in_ready``. Timing is the flow's own, on its extraction after fill, setup
at SS and hold at FF in the flow's mode.

The first run missed setup by 223 ps after the clock tree, with 143 ns of
TNS, on paths that exist in the flow's mode alone::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: clockgate$_783 (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: path delay
                        588.00 1059.76 ^ input external delay
                               1309.05   data arrival time
                       1176.00 1176.00   max_delay
                               -222.92   slack (VIOLATED)

With scan_en free, the crossing bound of one core period from core_clk to
ring_clk took it for a core signal into every ring clock gate and flop. The
flow's mode now gives scan_en eight core cycles into the ring clock too, as it
already had into the core clock; the sign-off modes hold scan_en by case
analysis and never see either exception. The same run then stopped in
detailed routing: 876 engine pins had no access point, because the engines
had been placed exactly where the outline put them, off the top's tracks.
place_macro now moves each onto the tracks (``top-route-2``).

In ``top-route-2`` the placer had drawn the crossbar's bank and master
registers of all eight positions into the middle of the spine, up to 130 um
from the engine whose ports they serve (bank 0 at x = 184 um, engine 0 at x =
4 to 106 um). Runs 3 and 4 fenced each engine's clamps and the crossbar
registers of its chain position, read off the ties on its ``ctl_position``
pins, into a 10.8 um strip of the spine in front of it. The scan swap rebuilds
every flop and dropped it from its fence, so only the clamps and the
crossbar's gates kept theirs there. With the swap mended (``top-route-5``) the
crossbar's flops went to their engines too, and global routing stopped on
congestion (GRT-0116, up to 141% near x = 221 um at the north row's edge):
each bank then drew the 64-bit buses of all eight masters along the spine.
The fences now hold the clamps alone, and the crossbar stays one block in the
middle of the spine, where its buses are short. The stage FIFOs lie along the
chain from west to east by themselves and are left to the placer.

Sign-off's timing of ``top-route-4`` (``top-slack-2``) met func and func_off
at every corner, and missed hold in shift on 394 paths from the ring
stations' flops to their core sides, by up to 151 ps at SS::

    fail hold/shift/SS: -0.15082 ns (at least 0), g_station[2].u_station.frame[11]$_DFFE_PP_/QN
         to g_station_core[2].u_station_core.access_wdata[11]$_DFFE_PP_/D; 394 of 22317 endpoints miss

In shift one clock drives both trees, and the ring clock's tree (about 230
ps) is 200 ps ahead of the core clock's registers, which wait for the
engines. The flow had dropped hold between the two clocks, as func does.
Timing hold between core_clk and ring_clk in the flow's mode (run 5) set a
hold requirement of 61 ns, since the two periods have no common edge but 0.
The flow's mode now puts a second clock on the ring clock port, at the core
period, for hold alone (``top-route-6``). The tree builder did not delay the
ring tree for it, and hold repair added about 7,500 buffers on those paths.

=================== ========= ========== ========= =========================================
Run                 WNS (ps)  TNS (ps)   Hold (ps) Change
=================== ========= ========== ========= =========================================
top-route-1         -224.51   -143,500   +7.54     at global route; detailed route stopped
top-route-2         +52.37    0          +10.33    engines on tracks, scan_en into ring_clk
top-route-3         +33.42    0          +11.00    clamps and crossbar gates fenced
top-route-4         +65.76    0          +11.84    RTL of dd0bddb
top-route-5         +6.05     0          -61,488   crossbar flops fenced, hold between clocks
top-route-6         +85.00    0          +11.31    clamps alone fenced, ring_shift for hold
=================== ========= ========== ========= =========================================

Run 5 stopped in global routing; its figures are from the clock tree stage.

The core clock's tree reaches the engines' clock pins about 230 ps before the
top's own flops (latency 182 to 430 ps), so that the engines' registers, 231
ps behind their pin by their SS view, line up with the top's. Detailed
routing ended with 0 violations in every run that reached it, and global
routing with no overflow. The die is 441.56 x 272.70 um.

Not checked here: flat timing of the engines' paths across the hierarchy,
and whether the tree's balance holds against the engines' fast view at FF.
