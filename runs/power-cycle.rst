Power cycle on the final netlists
=================================

``make check-power-cycle`` (``scripts/power_cycle.sh``) runs the testbench's
``power_cycle`` test in four states on the signed-off netlists of the engine
and the top, with the kit's cell models and the SRAMs' own models. While the
rail is down, a wrapper drives every engine output unknown and shifts
unknowns through every engine scan chain, and the 32 SRAMs are forced
unknown, so each engine comes up with no known state. From eight cycles after
the core reset is released, every cycle checks the output of each of the
2,008 clamps and 37 top outputs (``s_in_ready``, ``r_out_valid``,
``ring_in_ready``, ``ring_out_valid``, ``pwr_req`` and ``scan_out[31:0]``),
and ``r_out_data`` and ``ring_out_data`` while they are valid.

Before and after
----------------

================ ============================ ====================================
Run              Netlists                     Result
================ ============================ ====================================
checks-final-1   engine-full-6, top-full-3    fail: the clamps of six engines
                                              pass an unknown ``scan_out[0]``
                                              from the first checked cycle
                                              (173 ns), 22,451 of 59,999 cycles
checks-final-2   engine-full-7, top-full-6    pass: 59,999 cycles, no unknown at
                                              any clamp or top output
checks-final-3   engine-full-7, top-full-7    pass: 59,999 cycles, no unknown at
                                              any clamp or top output
================ ============================ ====================================

Engine chain 0 ended on ``u_chain.capture_data[45]``, a data flop without
reset, and the clamp in front of it was open in function. The engines' scan
outputs now have clamps of their own that pass only while ``scan_mode`` is 1
(``doc/plan.rst``, Scan), so no chain end reaches the top in function.

Sequence as simulated
---------------------

The core clock runs at 1,176 ps. Cycles count core clock edges from time 0,
and the testbench's own lines give times in ns.

=========================================== =========== =============
Step                                        Time        Core cycle
=========================================== =========== =============
rail request raised after reset             8 ns        7
regulator acknowledges the rail             128 ns      109
engine reset released                       171 ns      145
isolation released                          172 ns      146
programs and twiddles loaded, RUN set       26,528 ns   
power-off requested at input beat 1,351     28,118 ns   
transform 0 delivered                       30,461 ns   
transform 1, in progress at the request,    32,295 ns   
delivered
isolation asserted                          32,321 ns   27,483
engine reset asserted                       32,323 ns   27,485
rail request dropped                        32,348 ns   27,507
rail down: engine outputs and state unknown 32,468 ns   27,609
power-on requested                          36,379 ns   
rail request raised                         36,528 ns   31,061
rail up: engine memories unknown            36,648 ns   31,163
engine reset released                       36,691 ns   31,199
isolation released                          36,692 ns   31,200
programs and twiddles reloaded, RUN set     63,258 ns   
transform 2 delivered, every beat exact     67,136 ns   
=========================================== =========== =============

From the drop of the rail request to the regulator's acknowledge the test's
regulator model takes 102 cycles each way. The engines stay in reset for 36
cycles with the rail up before isolation is released, and each of the eight
comes up with 0 of its 251 output flop bits known.

Verdict lines
-------------

::

    1000: cycle 0: isolation asserted
    8000: cycle 7: rail request raised
    128000: cycle 109: regulator acknowledge 1
    172000: cycle 146: isolation released
    32321000: cycle 27483: isolation asserted
    32323000: cycle 27485: engine reset asserted
    32348000: cycle 27507: rail request dropped
    32468000: cycle 27609: regulator acknowledge 0
    36648000: cycle 31163: regulator acknowledge 1
    36648000: gorai_fftc_tb.dut.u_engine_0 comes up with 0 of 251 output flop bits known
    36692000: cycle 31200: isolation released
    67136.1 ns: transform 2 delivered, first beat at cycle 56028
    BENCH PASS
    power_x: 1 rail drops, 16 engine power-ups, 0 with a short flush
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    power_x: 396 cycles with an unknown end of the top's own chains (scan_out[37:32], not judged)
    power_x: 2008 clamp outputs and 37 top outputs checked in every cycle (r_out_data and ring_out_data while valid)
    POWER_X PASS
    power_cycle: PASS

The top's own six chains end at its scan ports, not at a clamp. Their last
flops stay unknown until the first capture after each reset, which the check
counts without judging (``doc/interface.rst``, Scan and test mode).

Seen to fail
------------

On a copy of the top netlist of top-route-11 in which the first scan clamp of every
engine has its enable tied high (``tests/cases/check_upf_scan_clamp_open.sed``),
the check fails with ``scan_out[0]``, ``[4]`` and so on unknown from 49 ns on::

    power_x: unknown output scan_out[0], first at 49000
    POWER_X FAIL
    power_cycle: FAIL
