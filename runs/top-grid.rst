Top: drop on the three rails
============================

In ``top-full-2`` the top dropped 2.26% on VDD, 6.12% on VDD_SW and 4.93% on
VSS against its 1.9% share. The worst VDD_SW point lay in engine 3 and the
average drop over the engines was 36 mV, so the loss was common to the whole
path from bump to engine, not local to a hot spot.

Cause
-----

Each bump fed its rail at one point of one M9 strap, a 1.6 µm square, and each
engine draws its 26 mA from the two bumps of its rail above it. Nearly all of
that current crowded through the first micrometres of a 1.6 µm M9 strap
(0.25 Ω/µm) before it spread into M8. A bump's pad is 16 µm, and it lands on
every M9 strap beneath it along its whole height.

Grid variants were compared on the grid stage's database alone, with
OpenROAD's static analysis of VDD_SW fed at the bump points and the engines at
their own run's power. On the old grid, one feed point a bump read 6.12%, as
sign-off did, and feed points along the pads read 1.82%. Wider M9 (3.0 µm)
and M8 (2.0 µm, its widest) read 1.06%, and M7 and M8 twice as dense over the
engines 0.88%. Setting any one of M6 to M9 ideal in turn left 0.3% to 0.7%,
so every layer shares the loss and no single one could be widened alone.

Fix
---

``scripts/bumps.tcl`` writes one feed point per strap width along every
strap under each pad (45 points on VDD, 81 on VDD_SW, 252 on VSS). M9 is
3.0 µm and M8 2.0 µm, at 12.5 µm pitch, and over the engines the VDD_SW and
VSS straps of M7 (5.4 µm pitch) and M8 (6.0 µm pitch) are twice as dense as
over the spine. M8 and M9 carry no signals; M7 over the engines keeps about
80% of its width for the top's wires.

Run ``top-route-7`` rebuilt the top with this grid and the engine of
``engine-route-9`` (commit 7453cca). Global routing after repair ended with no
edge over its real capacity, and detailed routing with 0 violations. The
flow's own timing after fill read +23.5 ps setup at SS and +8.5 ps hold at
FF. Global routing's repair added 13,674 buffers for slew into and over the
engines, and hold repair 5,644 buffers. This record first put the slew
buffers down to the engines' new views and the grid, against about 7,500 in
``top-route-6``, but those 7,500 were its hold buffers, and ``top-route-6``
already held 16,353 slew buffers. The router's crosstalk cures added them
(``top-buffers.rst``).

================ ============ ============ ============ ====================
Run              VDD          VDD_SW       VSS          Engine power
================ ============ ============ ============ ====================
top-full-2       2.26%        6.12%        4.93%        18.6 mW each
top-ir-1         0.67%        0 (no power) 0.75%        not found
top-ir-2         0.67%        0.87%        0.88%        19.9 mW each
================ ============ ============ ============ ====================

``top-ir-1`` ran before ``engine-full-5`` had written its report, found no
run of the engine on the same GDS, and gave the engines no power; its VSS
figure lacks their share. ``top-ir-2`` took each engine at 19.9 mW from
``engine-full-5``::

    drop/VDD pass 0.67057 % (at most 1.9), 4.69 mV at clkbuf_leaf_44_core_clk (185.706, 121.23)
    drop/VDD_SW pass 0.867 % (at most 1.9), 6.07 mV at u_engine_3 (386.388, 217.167)
    drop/VSS pass 0.87857 % (at most 1.9), 6.15 mV at clkbuf_0_core_clk (223.398, 54)

With the engine's own 0.42% and 0.48%, the rails drop 0.67% (VDD), 1.29%
(VDD_SW) and 1.35% (VSS) at the peak, 1.61% and 1.69% at 1.25 times the peak
against the specification's 3%. The engines' power rests on the SRAMs'
typical views and is an estimate.

Timing and netlist runs
-----------------------

``top-slack-3`` timed ``top-route-7`` in every mode and corner: setup
+36.9 ps at SS (``u_crossbar.g_master[7]`` read pointer to
``u_crossbar.g_master[6]`` write pointer) and hold +6.0 ps at FF in shift,
electrical 19 of 19. ``top-gatesim-1`` ran the netlist from random starts and
passed 24 of 24 items since the engines' assertions arm after a reset (commit
331f616); only the stale pending row of ``top-full-2`` failed it, and that row
is gone.
