Flat timing: the port reference and the timer
=============================================

Run ``flat-final-1`` had missed hold in shift at FF by 17.9 ps, on the top's
ring output ports (``make check-flat-final``). Two things in the script, not
in the design, made that miss.

The port reference
------------------

The top's constraints count every port budget from the register nearest the
mean clock arrival. In the flat netlist the eight engines' 48,000 registers
join the top's, and in shift one clock drives them all, so the reference
moved into an engine (``u_engine_0/g_lane[1].u_lane.u_cmac.m1_c_q[10]``,
234 ps) from the top's own (about 216 ps). The script now reads the
constraints as the top's sign-off run resolved them for each mode and corner
(its ``timing/MODE/CORNER/effective.sdc``), with the same reference register
as the top's run. Run ``flat-final-2`` did so and still missed, by 29.3 ps::

    Flat: shift FF, propagated clocks: setup 979.8 ps (TNS 0.0), hold -29.3 ps (TNS -911.3)
    Startpoint: g_station[8].u_station.frame[19]$_DFFE_PP_
    Endpoint: ring_out_data[19] (output port clocked by scan_clk)
     245.28  245.28   clock network delay (propagated)

The timer
---------

The top alone, read with the same netlist, extraction and resolved
constraints in the router's timer, gave the same 245.3 ps at the reference
register, where the top's sign-off run had 215.9 ps. The router's timer took
the larger of each clock buffer input's two capacitances on the capture side
(28.2 fF against 25.3 fF on ``clknet_7_14__f_core_clk``), and every stage of
the core clock's tree came out 10% to 15% slower. The script now times in
OpenSTA, as sign-off does, six sessions side by side; the router only writes
the placed levels' parasitics for the early check. On ``engine-full-4`` and
``top-full-2`` shift then met at FF with 0.0 ps, as in the top's own run.

Results
-------

Run ``flat-final-3`` linked the netlists of ``engine-full-5`` and
``top-slack-3`` (the layouts that ``make signoff`` rebuilt in
engine-full-6 and top-full-3) and read each engine's extraction at its
instance:

======== ========== ========== ==========
Mode     Corner     Setup (ps) Hold (ps)
======== ========== ========== ==========
func     SS         +36.9      +24.6
func     FF         +211.5     +8.3
func_off SS         +36.9      +24.6
func_off FF         +211.5     +8.3
shift    SS         +967.9     +24.6
shift    FF         +1066.9    +8.6
======== ========== ========== ==========

The flat hold at FF (+8.3 ps) is 2.3 ps above the top's own run (+6.0 ps on
an output port) and 0.5 ps under the engine's own (+8.8 ps). The SRAMs are
derated by 10% here, since their views are typical only.

Run ``flat-bad-input`` gave the script the same netlists with the core clock
of ``func`` at SS shortened to 1.100 ns in a copy of the resolved constraints.
It failed as it should::

    Flat: func SS, propagated clocks: setup -39.1 ps (TNS -1460.0), hold 24.6 ps (TNS 0.0)
    flat_timing: missed func at SS
    flat_timing: FAIL
