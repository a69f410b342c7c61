First sign-off of both levels
=============================

The sign-off command ran in full on the routed engine of ``engine-route-6``
(runs ``engine-full-2`` and ``engine-full-3``, the second with ``--record``)
and on the routed top of ``top-route-6`` with that engine as a hardened block
(``top-full-2``). Neither level is signed off. What failed stands in
``signoff/pending`` with its figure.

Engine
------

``engine-full-3`` ended ``SIGNOFF FAIL``: 24 checks passed, and slack, ir
and mutants failed. The pending rows were written while the run went on, and
the command reads them only when it starts, so the same misses would give
``SIGNOFF OPEN`` on the next run. ``engine-full-2`` had failed the bench too,
because the bench was then already built around ``u_engine_0`` and the
design file still named ``g_engine[0].u_engine``; its netlist checks had run
into a clock buffer named like its own net, which the clock tree stage has
since mended (``engine-full-1``, stopped)::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000496 ns (at least 0), smb_req_addr[0] to u_bank.u_bank_ram.u_ram/addr_in[0]; 4 of 12607 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0221 % (at most 0.5), 7.15 mV at u_program.u_ram (58.183, 97.632)
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    PASS  drc, lvs, routing, grid, placement, macros, equiv, rtl, gatesim, crossings,
          power, clocks, electrical, sdc, constrained, exceptions, coverage, bench
    figures: setup_slack_ns=0.014021 hold_slack_ns=-0.000496 power_mw=18.584 cell_area_um2=4230.3

The hold miss is the bank port's window, which ``engine-route.rst`` takes
apart. The drop is highest at the program SRAM by the top edge, 1.02% on
each rail against the engine's share of 0.5%. The engine is fed over its M6
pins alone at sign-off, and the SRAMs draw through their M4 bars from the
M5 straps of 0.12 um at 5.4 um that cross them; denser or wider M5 over the
SRAMs is the next change to the grid, and was not tried. The mutant survivors
lie in the RTL's register port, address generator, write-back and sequencer,
and call for sharper bench runs, not for layout.

=============================== ============ ============
Figure (engine)                 engine-full-2 engine-full-3
=============================== ============ ============
setup slack (ns)                +0.014       +0.014
hold slack (ns)                 -0.0005      -0.0005
IR drop, VDD and VSS (%)        not run      1.02
power (mW)                      not run      18.58
mutants caught                  24 of 30     24 of 30
verdict                         FAIL         FAIL
=============================== ============ ============

Top
---

``top-full-2`` ran on the RTL of commit dd0bddb, with the engines named
``u_engine_0`` to ``u_engine_7``. Setup and hold now pass in func, func_off
and shift at every corner (63 of 63 items), after the shift mode's 394 hold
misses between the ring and core trees of ``top-slack-2`` were padded in the
flow. The grid, routing, placement, LVS, equivalence, RTL match, clocks, sdc,
constrained, exceptions, electrical, bench and power checks passed::

    PASS  slack        63 of 63 items passed
    PASS  power        4 of 4 items passed
            note: each gorai_engine counts with the 18.58 mW of its own run
    FAIL  ir           0 of 3 items passed
            fail drop/VDD: 2.2623 % (at most 1.9), 15.8 mV at clkbuf_leaf_67_core_clk (221.778, 166.59)
            fail drop/VDD_SW: 6.1226 % (at most 1.9), 42.9 mV at u_engine_3 (386.388, 217.167)
            fail drop/VSS: 4.9347 % (at most 1.9), 34.5 mV at u_engine_4 (55.188, 55.917)
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed1, seed3: %Error: gorai_engine.sv:480: Assertion failed
    FAIL  crossings    8 of 11 items passed
            fail unlisted/func: 393 crossings with no [[crossing]] entry: g_station[8].u_station.frame[63] (ring_clk)

The crossings failed because the configuration named the ring stations'
``access_write``, ``access_addr`` and ``access_wdata``, which the RTL takes
straight from the held ``frame`` register. The qualified entry now names
``frame``, and a run of that check alone on the same netlist passed all 11
items (``top-crossings-1``). The drop was measured with one feed point for
each bump, on the one M9 strap of its net under the pad. The engines' rail
drops most, 6.1% against the top's 1.9%. More feed points along each strap
under its pad, and more M7 straps joining the engines' M6 pins, are the next
changes to try. The gate-level runs fail in the engine's RTL, which this level
simulates: an assertion that is not held off by the reset fires from a random
start before reset has acted.

The top's levels check reads the engine's own run, which failed. The drc
and mutants checks of ``top-full-2`` were still running when this record was
written, so the run's verdict and its DRC count are not given here.
