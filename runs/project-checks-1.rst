Project checks on the first routed engine and the placed top
==============================================================

Run ``project-checks-1`` ran the project's own checks (``mk/checks.mk``) on the
layouts that existed while both levels were still being taken to GDS. The
engine was the netlist that sign-off run ``engine-full-1`` exported from the
routed engine (``layout/final.v``, with its extraction ``parasitics/SS.spef``
and ``FF.spef``), and for the area check the flow's ``6_final.def`` and
``3_place.def``. The top was the placement written at 18:02 (``3_place.v`` and
``3_place.def``) and its database of 18:16, which the flat timing turned into a
netlist and placement parasitics of its own. The copies are in
``build/checks/inputs``. No top has been routed, so the flat timing ran with
ideal clocks, and the SRAM views are typical only, so every timing figure that
crosses an SRAM is an estimate.

Results
-------

============================ ================================================ ========= ==========================================
Check                        What it read                                     Result    Figure
============================ ================================================ ========= ==========================================
scan shift (``check-scan``)  engine final, top placed                         pass      4 + 38 chains, 1,497 to 2,232 flops, 0 bits wrong
R7 in test mode              same run                                         pass      pwr_req high and 1,983 of 1,983 clamps open
outputs after reset          top RTL of the working tree                      pass      5,240 core cycles, 0 unknown
power cycle                  engine final, top placed, ``power_cycle`` run    pass      0 unknown clamp or top output, transform 2 exact
flat timing                  engine extraction, top placement parasitics      pass      setup +32.7 ps (func, SS), hold +6.2 ps (FF)
SLVT share                   ``3_place.def`` of both levels                   pass      0% at both levels
channels                     top ``3_place.def``                              pass      8.57 to 8.71 um
engine utilization           engine ``3_place.def`` / ``6_final.def``         fail      54.1% / 56.7% against 52%
read latency                 crossbar unit test                               pass      7 cycles on 65 uncontended reads
IR budget                    sign-off runs engine-full-2 and top-slack-1      fail      no drop measured at either level
============================ ================================================ ========= ==========================================

The engine's chains are 1,497 and 1,498 flops long with 0 to 4 repair
inverters each, so chains 0 of every engine comes out inverted at the top and
the rest true; the top's core chains have 2,232 flops and its ring chains 391
and 392. The scan run loaded the isolation flop with 1 and the rail request,
its synchronizer and the edge flop with 0::

    scan: loaded isolation 1 and rail request 0, pwr_req 1, 1983 of 1983 clamps open
    scan: with scan_mode 0, pwr_req 0, 0 of 1983 clamps open
    scan: 0 edges with pwr_req low, 0 with a clamp closed, 0 probe faults

In the power cycle every engine came up with all 251 output flop bits
unknown, the engines were held in reset for 16 cycles, and the reloaded
cluster delivered the third transform bit for bit::

    36648000: gorai_fftc_tb.dut.g_engine[0].u_engine comes up with 0 of 251 output flop bits known
    67136.1 ns: transform 2 delivered, first beat at cycle 56028
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output

Changes during the run
----------------------

The first form of the power cycle made each engine flop unknown by forcing
its cell's internal nets through hierarchical references. The simulator then
ran the netlist over 400 times slower, so the engines now sit behind a
wrapper that drives their outputs unknown while the rail is down and shifts
unknowns through every scan chain for longer than the longest chain; only the
32 memories are forced. The scan check first named clamps by instance, and
the top of 18:02 showed why that fails: its repair had renamed 35 clamps,
swapped the inputs of 5 and built the pass enable in three cloned gates.
Clamps are now found by structure.

================================================ =========================== ===========================
Figure                                           Before                      After
================================================ =========================== ===========================
power cycle, simulated time after 10 minutes     2.7 us of 70.6 us           whole run in 37 s
clamps found on the top of 18:02                 1,952 (by name)             1,983 (by structure)
scan check on the top of 18:02                   fail (chain 2 lost)         pass
================================================ =========================== ===========================

What failed or went unchecked
-----------------------------

- The engine's utilization misses 52%: 54.1% after placement and 56.7% in the
  routed layout (cells and taps without fill and decaps, with the macros, over
  the 99.58 x 99.63 um core).
- On the top of 18:02, 27 engine output bits reach a gate that repair made
  from a clamp and the logic behind it (``remap*``), and 21 engine output bits
  are read by nothing. The power cycle judged them only at the top's
  outputs. The func_off constraints close the clamps by the name
  ``*u_clamp.u_and`` and pin B, which misses the renamed and swapped ones.
- The top's own chain outputs (``scan_out[37:32]``) are unknown in functional
  operation, because their last flops have no reset. No clamp is involved and
  the check does not judge them.
- The IR budget check could not run on real data. In the engine's sign-off
  run ``engine-full-2`` the power and ir checks stopped with "the workload
  test=workload fails on the final netlist: it is not in the bench", and the
  top's run ``top-slack-1`` left ir out, so the check failed with::

      ir_budget: missed build/signoff/engine-full-2/report.json: the ir check has no drop per net (error)
      ir_budget: missed build/signoff/top-slack-1/report.json has no ir check (not run: True)

  It has been seen to work only on the hand-made runs in
  ``tests/cases/ir_budget_over``. The engine's report does carry the bench's
  full-issue window (38,718.1 to 39,178.1 ns), which the check holds the
  power window to. Flat timing has not seen a routed top, propagated clocks
  or the top's extraction.

Each check failed once on its bad input in ``tests/cases``: the scan check on
``scan_shift_stuck_enable.sed`` (engine chain 1 and every top chain through
it wrong) and ``scan_shift_no_test_mode.sed`` (pwr_req low on 2,580 edges),
the power cycle on ``power_x_open_clamp.sed`` (``scan_out[0]`` unknown on
3,623 cycles), the reset check on ``reset_unknown_unreset_valid.sed``
(``r_out_valid`` unknown), flat timing on ``flat_timing_tight.sdc`` (setup
-512 ps), the area check on ``check_area_bad_top.sed`` (SLVT 96%, a 13.03 um
channel), the latency check on ``read_latency_eight_cycles.vcd`` (8 cycles)
and the IR check on ``ir_budget_over`` (VDD_SW at 2.57%, power over the whole
run).
