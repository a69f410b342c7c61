Release 1.5
===========

Release 1.5 is a new layout of the top at 850 MHz, built to win back the
top's setup. Release 1.3 gave the top +120.6 ps (run top-full-10) and
release 1.4 +95.4 ps (run top-full-12), against release 1.3's target of at
least +128.4 ps. The RTL, the constraints, the port budgets and the engine
are those of release 1.4: the engine's routed DEF and its three timing views
are byte-identical to release 1.4's. Every layout run below used eight
threads, and every sign-off run ``-j 8`` (top) or ``-j 4`` (engine).

What set the sample input's paths
---------------------------------

Run sample-paths-1.4 timed release 1.4's signed-off top (the database and
extraction of top-full-12) at SS and FF in ``func``, with the committed
constraints, and read the clock tree's and the routed repair's logs of the
same build. Its figures equal sign-off's to 0.01 ps.

- The 64 data inputs and ``s_in_valid`` end at +95.4 to +97.3 ps, and
  ``s_in_ready`` at +114.4 ps. The crossbar's paths from
  ``u_crossbar.g_master[4].u_queue.u_queue.count`` into the bank ports come
  next, from +119.4 ps.
- Each data input passes five hold buffers between its pin and its port
  buffer: 155.8 ps at SS and 62.4 ps at FF on ``s_in_data[20]``. Its hold at
  FF is +38.0 ps with them, so it needs some 30 ps of the 62 ps.
- The clock tree's repair saw ``s_in_data[20]`` at -28.3 ps and padded four
  buffers of 11.4 ps at FF each, because three gave 34.2 ps where the 6 ps
  margin asked 34.3. The routed repair then found no end that missed hold,
  padded 361 ends that met it narrowly, and gave this input its fifth
  buffer, at +26 ps.
- The edge registers stand 15 to 25 µm from their pins, and their clock
  arrives at the mean: 344.8 ps at SS against a mean of 348.7 ps, 215.4 ps at
  FF against 217.4 ps (midway between early and late). Neither the west
  pins' span nor the tree sets these paths. Hold binds because the budget
  counts from the mean with the 5% derates on both clock paths and no
  common path: the reference's early and the register's late latency lie
  33 ps apart at FF, and 57 ps at SS for setup.
- ``u_sample_input.ready``, which drives ``s_in_ready`` through one gate,
  stood at x = 322.4 µm, drawn east by the beat counter and the control
  inputs that it reads. Its path to the pin took 195 ps through six
  inverters, where the port budget leaves 376 ps.

Each hold buffer costs the port 28 ps at SS, so the figure moves by that
much with each buffer that chance adds or leaves out.

Layouts tried
-------------

Each run below is a build of the top from its synthesized netlist, on the
engine's release 1.4 views, with the sign-off command's ``slack`` and
``power`` checks (hold-pad-3 also ``clocks`` and ``electrical``, which
passed), except hold-pad-1 and hold-pad-2, which were not signed off.

================ ============================================ ================ ===============
Run              Change                                       Setup, sign-off  Hold, sign-off
================ ============================================ ================ ===============
hold-pad-1       ports' nets kept from repair until the       stopped          stopped
                 routed repair; ready register fenced
hold-pad-2       the same, with the cone limit mended         +91.9 (flow)     +6.4 (flow)
hold-pad-3       setup repair aimed at +150, +140 and +135    +157.7           +7.4
                 at the tree, the global routes and the
                 routed wires
hold-pad-4       setup aimed at +135 on the routed wires      +131.4           +4.8
                 alone
hold-pad-5       ports' hold left unchecked in the earlier    +148.8           +4.8
                 repairs' sessions instead of nets kept
hold-pad-6       a second routed hold pass after a pass       +148.6           +4.8
                 that mended misses
hold-pad-7       routed hold of every other end aimed at      +148.8           +8.6
                 8 ps
================ ============================================ ================ ===============

- hold-pad-1 stopped at the routed repair: the check that a port's cone
  stays its own allowed four nets a port, and the padded chains held 320
  nets for 65 ports.
- hold-pad-2 routed, with the flow's own extraction at +91.9 ps on
  ``s_in_ready``: the fenced ready register drove its east loads itself,
  13.1 fF and 158 ps, and the crossbar's paths fell to +93.7 ps. The global
  route's hold repair spent its passes on ends that, kept from repair, it
  could not mend.
- hold-pad-3 met both targets, but the repairs that aimed past them resized
  4,540 cells at the tree and 4,168 at the global routes, 1,680 and 2,037 of
  them to another threshold voltage. The top's leakage rose to 15.0 µW from
  11.6 µW, and its clock skew to 39 ps from 25 ps. Set aside for a change
  that reaches further than the paths at fault.
- hold-pad-4 changed 30 cells on the routed wires for setup, but padded the
  ports' hold with three BUFx4 each, 122 ps at SS on ``s_in_data[45]``, and
  ends that the routed repair mended at the 6 ps margin came out at +4.8 ps
  in ``shift`` at FF (``g_station[5].u_station.frame[22]``, from its
  station core). In the flow's own mode that end was at +6.0 ps.
- hold-pad-5 leaves the ports' hold unchecked in the earlier repairs'
  sessions (``set_false_path -hold`` in the session, taken back with
  ``unset_path_exceptions`` for the last pass), so no repair spends effort
  on them. Setup +148.8 ps; hold as in hold-pad-4.
- hold-pad-6: the routed repair pads ends that meet hold narrowly only in a
  pass without misses, so a second pass followed one that mended misses.
  Run unconditionally it also added 452 hold buffers to the engine, whose
  layout must stay that of release 1.4, so it was made the top's alone. It
  padded 31 ends, not the shift end, which stayed at +4.8 ps. Dropped.
- hold-pad-7 aims the routed hold of every end but the sample input's at
  8 ps, 2 ps past the margin, for the 1.2 ps by which sign-off's ``shift``
  times the paths from the station cores into the ring stations worse than
  the flow's own mode. Setup +148.8 ps from ``s_in_data[34]``, hold +8.6 ps
  in ``shift`` at FF on ``ring_in_data[26]``, 2,686 hold buffers. This
  layout is release 1.5's.

The last routed pass pads the ports with the router's option that keeps no
slack in hand past the margin, from ``tools/repair_hook.tcl``. Without the
option (run hold-pad-8) the ports took
231 hold buffers against 191, and their setup came out at +138.1 ps against
+156.0 ps in the flow's own extraction. With the option in the hook, the
routed DEF equals hold-pad-7's byte for byte (run hold-pad-9).

In hold-pad-7 the ports' hold at FF is +10.9 ps at sign-off (+9.4 ps in the
flow's own extraction) and their setup +148.8 to +170.0 ps. ``s_in_ready``
has +205.9 ps at sign-off. The paths that follow, from the
power sequencer's isolation register through the clamps into
``u_cluster_regs.sticky_errors`` and in the crossbar, start at +152.3 ps at
sign-off.

Records
-------

On the build of hold-pad-7 the engine's whole sign-off passed (SIGNOFF
PASS, 29 checks, record 18 of 18) in 18 min 55 s (run engine-record-1.5),
with setup +24.8 ps and hold +4.5 ps as in release 1.4. The top's bench,
size, placement, routing, power, slack, constraints, exceptions, clocks,
drop and goals passed with ``--record`` (run top-record-1.5). Its levels
check failed in that run, because no run of the engine's own had judged
this build's engine GDS yet, and power then held the top's cells alone
(14.69 mW); power and levels, run again with ``--record`` after
engine-record-1.5, gave 173.25 mW with the engines. ``runs/signoff.csv``
was renewed from these runs, and ``make pictures`` drew the top (commit
72d6688).

Release run
-----------

In a clean clone of commit 72d6688, ``make signoff SIGNOFF_FLAGS=--release``
ran uninterrupted from 07:27:16 to 08:34:23 (4,027 s), and ``make handoff``
then took 372 s and ``make handoff-bad`` 39 s in the same clone. The
engine's routed DEF equals release 1.4's and the top's equals hold-pad-7's,
byte for byte. These are runs engine-full-17, top-full-13, checks-final-11,
handoff-8 and handoff-bad-8::

    SIGNOFF PASS gorai_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gorai_fftc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    Spare cells of build/gorai_engine/6_final.def: PASS
    Spare cells of build/gorai_fftc/6_final.def: PASS
    checks-final: PASS
    signoff: PASS
    handoff: PASS, build/handoff
    handoff_bad: PASS (every bad input failed)

Both records passed (18 of 18 and 20 of 20 rows). The top's DRC took
2,375 s on 252 of 1,260 windows and counted 252,694 markers in 16 rules
that the sign-off command does not judge, and none in a judged rule. The
top's worst setup path at SS in ``func`` (``timing/func/SS/setup.rpt``),
abridged::

    Startpoint: s_in_data[34] (input port clocked by core_clk)
    Endpoint: u_sample_input.edge_data[34]$_DFF_P_
                        0.0002    0.3923 ^ g_station_core[5].u_station_core.access_wdata[0]$_DFFE_PP_/CLK
                        0.7650    1.1573 v input external delay
         1    1.7996    0.0040    1.1613 v s_in_data[34] (in)
         1    1.0328    0.0323    1.1936 v input98/Y (BUFx2_ASAP7_75t_R)
         1    0.6331    0.0400    1.2337 v hold6405/Y (BUFx4_ASAP7_75t_R)
         1    0.6295    0.0408    1.2745 v hold6406/Y (BUFx4_ASAP7_75t_R)
         1    0.5596    0.0298    1.3043 v hold6407/Y (BUFx2_ASAP7_75t_R)
                        0.0000    1.3043 v u_sample_input.edge_data[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.0008    1.5076 ^ u_sample_input.edge_data[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       -0.0350    1.4726   clock uncertainty
                       -0.0195    1.4531   library setup time
                                  0.1488   slack (MET)

``checks-final`` gave::

    scan: chain 32, 1622 flops, output true: 1924 bits compared, 0 wrong
    scan: chain 37, 1623 flops, output inverted: 1923 bits compared, 0 wrong
    checked 5240 core cycles, 0 with an unknown output
    power_x: 59999 cycles checked, 0 with an unknown clamp output, 0 with an unknown top output
    Flat: func SS, propagated clocks: setup 47.6 ps (TNS 0.0), hold 19.9 ps (TNS 0.0)
    Flat: func FF, propagated clocks: setup 261.3 ps (TNS 0.0), hold 9.1 ps (TNS 0.0)
    Flat: shift FF, propagated clocks: setup 979.4 ps (TNS 0.0), hold 10.6 ps (TNS 0.0)
    ir_budget: VDD          0.000   0.674   0.674    0.842
    ir_budget: VDD_SW       0.405   0.864   1.269    1.586
    ir_budget: VSS          0.408   0.656   1.064    1.331
    read_latency: 7 to 7 cycles from request flop to input flop, limit 7
    Spares: distance 38.19 um at worst, at most 50 um: PASS

The hand-off wrote 45 files of 597.8 MB, and every standalone SDC read back
within 0.000 ps of sign-off (run handoff-8). ``make report-hold-buffers`` on
the release build counted 2,686 hold buffers (run hold-buffers-1.5), and
``make report-balance`` on engine-record-1.5 and top-record-1.5, whose
layouts equal the release run's, gave the clock arrivals of
``doc/integration.rst`` (run balance-1.5).

Before and after
----------------

Release 1.4's figures are those of its release run (engine-full-16,
top-full-12, checks-final-10), release 1.5's those of the runs above.
Power is at TT over the full-issue window. The SRAMs' views are typical
only, so power and drop are estimates.

================================== ====================== ======================================
Figure                             Release 1.4            Release 1.5
================================== ====================== ======================================
engine layout and views            new                    byte-identical to release 1.4's
engine setup and hold              +24.8 / +4.5 ps        +24.8 / +4.5 ps
top setup and hold                 +95.4 / +10.4 ps       +148.8 / +8.6 ps
limiting top paths                 ``s_in_data`` in       ``s_in_data`` in, +148.8 to +170.0 ps
flat setup (SS) and hold (FF)      +47.6 / +9.1 ps        +47.6 / +9.1 ps (shift +10.6)
top hold buffers                   2,179                  2,686 (hold-buffers-1.5)
top logic cells besides spares     39,191                 39,694
top cell area                      6,706 um2 (record)     6,750 um2
top spare groups, worst reach      34, 39.3 um            34, 38.2 um
top scan chains                    1,622 x 3, 1,623 x 3   1,622 x 3, 1,623 x 3
cluster power, TT                  173.12 mW              173.25 mW (engine 19.82 mW each)
top leakage                        11.6 uW                11.2 uW
drop VDD / VDD_SW / VSS, sum       0.68 / 1.27 / 1.17%    0.67 / 1.27 / 1.06%
release run, signoff               65 min 16 s            67 min 7 s
================================== ====================== ======================================

What was not run: the top's unit tests and the engine's development bench
are outside CI and ``make signoff``; the RTL is release 1.4's, on which they
passed (``release-1.4.rst``), and they were not run again.

A clean clone of commit 03ad16c, which adds a report fix, records and
documents to the release commit, passed ``.ci/run`` with an empty home in
8 min 6 s (run ci-clone-12).
