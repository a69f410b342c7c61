The top's scan chains balanced over both clocks
===============================================

The specification asks for balanced chains in each engine and in the top.
The stitch balanced the top's flops clock by clock, among each clock's own
ports, so the top's four ``core_clk`` chains held 2,232 flops and its two
``ring_clk`` chains 391 and 392. Every pattern shifted 2,232 cycles, where
the top's 9,711 scan flops over six chains need 1,619.

Fix
---

The stitch (``flow/scan_stitch.tcl``, commit c99ed0f) now gives each of
the top's six chains 1,618 or 1,619 flops. A chain still starts and ends on
flops of the clock that its ports are timed on, so the constraints stay as
they were. The 783 ``ring_clk`` flops fill about a quarter of chains 36 and
37, and each of them takes a band of 1,227 ``core_clk`` flops, those nearest
in x to the middle of its own ring stripe, between the stripe's second and
third columns::

    Scan: chain 36, ports on ring_clk, takes 1227 flops of core_clk around x 219.7 um
    Scan: chain 37, ports on ring_clk, takes 1227 flops of core_clk around x 320.5 um
    Scan: 4 joins between clocks

The joins are plain, without a lock-up latch, because in shift one clock
drives both trees and the ring tree is delayed at its root to the core
tree's mean. The flow's hold repair saw them through ``ring_shift`` in its
own mode. A stitch of a level with one clock is unchanged, and the engine's
placed and final DEFs equal those of the parent commit a97f022.

The floorplan and scan check (``scripts/check_floorplan.tcl``, commit
19c31bc) now balances the chains over the level, to within 2 flops, and
fails a chain that starts or ends on a flop of another clock than its
ports'.

Runs
----

``scan-base-1`` built the parent commit a97f022 from an empty build folder
(``make place-top``, then ``make build/gorai_fftc/6_final.odb
views-engine``, 4 threads). ``scan-place-1`` did the same with the flow of
c99ed0f, then ran ``make checks``, ``make check-floorplan`` and the scan
shift on the final netlists of both levels (``scripts/scan_shift.sh
build/gorai_engine/6_final.v build/gorai_fftc/6_final.v``). Every check
passed, and the shift gave on both netlists::

    scan: chain 32, 1618 flops, output true: 1920 bits compared, 0 wrong
    scan: chain 33, 1619 flops, output inverted: 1919 bits compared, 0 wrong
    scan: chain 34, 1618 flops, output true: 1920 bits compared, 0 wrong
    scan: chain 35, 1619 flops, output inverted: 1919 bits compared, 0 wrong
    scan: chain 36, 1618 flops, output true: 1920 bits compared, 0 wrong
    scan: chain 37, 1619 flops, output inverted: 1919 bits compared, 0 wrong
    scan_shift: PASS

The joins, timed on the routed top of ``scan-place-1`` in the shift mode
with the flow's own extraction:

================== ================= ========= ========= ==========
Join (chain)       Clock at FF,      Hold FF   Hold SS   Setup SS
                   launch, capture
================== ================= ========= ========= ==========
ring to core (36)  209.5, 239.3 ps   +78.8 ps  +196.5 ps +9,578.9 ps
core to ring (36)  215.0, 238.7 ps   +34.2 ps  +85.9 ps  +9,705.3 ps
ring to core (37)  209.2, 242.8 ps   +53.5 ps  +160.0 ps +9,627.3 ps
core to ring (37)  209.5, 239.0 ps   +44.2 ps  +111.1 ps +9,681.6 ps
================== ================= ========= ========= ==========

Hold repair put 1 to 6 buffers on each join. The worst hold of the shift
mode is +8.1 ps at FF, at ``g_station[2].u_ack_sync.stage1``, not on a join.

``scan-bad-1`` applied the bad inputs. The scan shift failed on each of its
four, on the netlists of ``scan-place-1``: ``scan_shift_stuck_enable.sed``
on the engine (chain 0 with 301 of 301 bits wrong), and on the top
``scan_shift_no_test_mode.sed`` (all six top chains end at their clamps),
``scan_shift_clamp_closed.sed`` (``chain 32 broken after 1618 elements``)
and ``scan_chains_spare_on_chain.sed`` (``spare flops on a chain:
spare_g99_dff0``). The floorplan check failed on the top's layout of
``scan-base-1`` with ``chains are not balanced: 2232 2232 2232 2232 391
392``, on the new ``check_floorplan_scan_clocks_swapped.tcl`` with all six
chains ending on the other clock, and on
``check_floorplan_bad_settings.tcl`` as before.

Figures
-------

The chain wire is the sum of the distances between the centres of
successive flops, in x and y, from the placed layout.

=================================== ====================== ======================
Figure                              ``scan-base-1``        ``scan-place-1``
=================================== ====================== ======================
Top chains (flops)                  2,232 four times, 391, 1,618 and 1,619, three
                                    392                    times each
Shift cycles a pattern              2,232                  1,619
Joins between clocks                0                      4
Chain wire                          72.2 mm                27.4 mm
Placed, flow's mode, setup, hold    +72.9 ps, +27.5 ps     +52.6 ps, +27.6 ps
Routed, flow's mode, setup, hold    +111.1 ps, +7.6 ps     +125.2 ps, +6.6 ps
Hold buffers, routed                3,324                  3,515
=================================== ====================== ======================

The chain wire fell because the narrower stripes of the shorter chains cut
the zigzag in x within each column. The worst placed setup end is an
engine chain's output port in both runs (``scan_out[13]`` before,
``scan_out[12]`` after), which moves with the pin placement. The 191 more
hold buffers lie mostly on functional paths from the engines' outputs into
the crossbar (1,145 against 571), whose placement the new chains moved. The
joins hold 16 of them.

Not checked: sign-off was not run on this layout, so its shift mode, its
structure and crossings checks and the gate-level testbench have not seen
the joins. ``check-scan-out-bad``, ``checks-final`` and ``ci`` were not run.
