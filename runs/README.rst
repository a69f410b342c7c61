Runs
====

Each row is one run of the flow; the record beside it gives the paths and
what the run decided. Timing is at SS (0.63 V, 100 C) with 5% derates and
35 ps of setup uncertainty. Placement rows use placement parasitics with ideal
clocks, so hold is shown before repair. Rows that reach GDS give the flow's
own extraction of the routed design after fill, with hold at FF, in the
flow's mode. Sign-off rows give the sign-off command's worst figures over
every mode and corner. Overflow counts tracks over the real capacity after
global routing, and the DRC count the router's markers. Figures that cross an
SRAM rest on its typical-only view and are estimates.

==================== =============== ======== ======== ========= ========= ========= ======================
Run                  Stage reached   WNS (ns) TNS (ns) Hold (ns) Overflow  DRC count Area
==================== =============== ======== ======== ========= ========= ========= ======================
cmac-unit-synth      synthesis       +0.002   0        not run   not run   not run   446.6 um2 of cells
top-place-1          placement       -0.112   -0.152   +0.022    not run   not run   die 435.89 x 270.00 um
engine-place-c172638 placement       +0.058   0        -0.009    not run   not run   die 100.22 x 100.44 um
top-place-c172638    placement       +0.088   0        +0.022    not run   not run   die 435.51 x 270.00 um
engine-route-1       GDS             -0.019   -0.231   +0.002    0         0         die 101.74 x 101.79 um
engine-route-2       GDS             -0.013   -0.165   +0.005    0         0         die 101.74 x 101.79 um
engine-route-3       GDS             -0.003   -0.006   +0.002    0         0         die 101.74 x 101.79 um
engine-route-4       GDS             -0.008   -0.113   -0.005    0         0         die 101.74 x 101.79 um
engine-route-5       GDS             -0.000   -0.000   -0.007    0         0         die 101.74 x 101.79 um
engine-route-6       GDS             +0.002   0        +0.006    0         0         die 101.74 x 101.79 um
engine-route-7       GDS             -0.006   -0.104   +0.006    0         0         die 101.74 x 101.79 um
engine-route-8       GDS             +0.001   0        -0.009    0         0         die 101.74 x 101.79 um
engine-full-2        sign-off        +0.014   0        -0.0005   0         0         die 101.74 x 101.79 um
top-route-1          global route    -0.225   -143.50  +0.008    0         not run   die 441.56 x 272.70 um
top-route-2          GDS             +0.052   0        +0.010    0         0         die 441.56 x 272.70 um
top-route-3          GDS             +0.033   0        +0.011    0         0         die 441.56 x 272.70 um
top-route-4          GDS             +0.066   0        +0.012    0         0         die 441.56 x 272.70 um
top-slack-2          sign-off timing +0.100   0        -0.151    0         0         die 441.56 x 272.70 um
top-route-5          global route    +0.006   0        -61.488   100 edges not run   die 441.56 x 272.70 um
top-route-6          GDS             +0.085   0        +0.011    0         0         die 441.56 x 272.70 um
engine-full-3        sign-off        +0.014   0        -0.0005   0         0         die 101.74 x 101.79 um
top-full-2           sign-off        +0.097   0        +0.000    0         not run   die 441.56 x 272.70 um
ci-fresh-clone       landing checks  not run  not run  not run   not run   not run   engine placed, 52.4%
flat-final-1         flat timing     +0.036   0        -0.018    not run   not run   8 engines and the top
engine-full-4        sign-off        +0.014   0        -0.0005   0         0         die 101.74 x 101.79 um
flat-final-2         flat timing     +0.036   0        -0.029    not run   not run   8 engines and the top
engine-route-9       GDS             +0.019   0        +0.010    0         0         die 101.74 x 101.79 um
engine-full-5        sign-off        +0.016   0        +0.009    0         0         die 101.74 x 101.79 um
top-route-7          GDS             +0.023   0        +0.008    0         0         die 441.56 x 272.70 um
top-slack-3          sign-off timing +0.037   0        +0.006    0         0         die 441.56 x 272.70 um
top-ir-1             sign-off drop   not run  not run  not run   not run   not run   engines given no power
top-ir-2             sign-off drop   not run  not run  not run   not run   not run   VDD_SW 0.87%
top-gatesim-1        netlist runs    not run  not run  not run   not run   not run   24 of 24 items
flat-final-3         flat timing     +0.037   0        +0.008    not run   not run   8 engines and the top
flat-bad-input       flat timing     -0.039   -1.460   +0.008    not run   not run   core_clk at 1.100 ns
ci-clone-2           landing checks  not run  not run  not run   not run   not run   ci: PASS in 9 min 50 s
engine-full-6        sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS
top-full-3           sign-off        +0.037   0        +0.006    0         0         FAIL on record only
checks-final-1       project checks  +0.037   0        +0.008    not run   not run   power cycle failed
top-record-1         sign-off record +0.037   0        +0.006    0         not run   top's figures recorded
engine-record-1      sign-off record +0.016   0        +0.009    0         not run   engine's figures renewed
top-full-4           sign-off        +0.037   0        +0.006    0         0         SIGNOFF PASS
top-route-8          GDS             +0.075   0        +0.010    0         0         15,993 slew buffers
top-slack-4          sign-off timing +0.080   0        -0.010    0         0         shift output hold
top-route-9          GDS             +0.064   0        +0.010    0         0         crosstalk cures off
top-slack-5          sign-off timing +0.063   0        -0.014    0         0         shift output hold
top-route-10         GDS             not read not read not read  0         0         14,816 hold buffers
top-route-11         GDS             +0.096   0        +0.009    0         0         ring tree delayed
top-slack-7          sign-off timing +0.093   0        +0.010    0         0         slack and electrical
top-full-5           sign-off        +0.093   0        +0.010    0         0         FAIL on port_buffers
top-route-12         GDS             +0.088   0        +0.012    0         0         outputs kept to clamps
top-route-13         GDS             +0.084   0        +0.010    0         0         scan outputs buffered
top-route-14         GDS             +0.062   0        +0.008    0         0         both-corner ring delay
top-record-3         sign-off record +0.083   0        +0.010    0         not run   engine power left out
top-record-5         sign-off record +0.083   0        +0.010    0         not run   top-route-13 recorded
top-record-6         sign-off record not run  not run  not run   not run   not run   175.1 mW with engines
ci-clone-3           landing checks  not run  not run  not run   not run   not run   ci: PASS in 9 min 39 s
engine-full-7        sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS, release
top-full-6           sign-off        +0.083   0        +0.010    0         0         SIGNOFF PASS, release
checks-final-2       project checks  +0.046   0        -0.010    not run   not run   flat hold failed
handoff-1            hand-off views  not run  not run  not run   not run   not run   45 files, 624 MB
top-route-15         GDS             +0.076   0        +0.012    0         0         engine outputs derated
top-slack-9          sign-off timing +0.099   0        +0.012    0         0         slack and electrical
flat-route-15        flat timing     +0.046   0        +0.003    not run   not run   8 engines and the top
engine-full-8        sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS, release
top-full-7           sign-off        +0.099   0        +0.012    0         0         SIGNOFF PASS, release
checks-final-3       project checks  +0.046   0        +0.003    not run   not run   every check passed
handoff-2            hand-off views  not run  not run  not run   not run   not run   45 files, 624 MB
ci-clone-4           landing checks  not run  not run  not run   not run   not run   ci: PASS in 10 min 24 s
engine-base          sign-off timing +0.016   0        +0.009    0         0         1.0 rebuilt, 3191419
top-base             sign-off timing +0.099   0        +0.012    0         0         1.0 rebuilt, 3191419
balance-base         clock arrival   not run  not run  +0.047    not run   not run   engine outputs at FF
top-base-power       sign-off power  not run  not run  not run   not run   not run   leakage 13.41 uW
top-cts-16           global route    +0.023   0        +0.008    not read  not run   0.85 derate dropped
top-route-16         GDS             +0.092   0        +0.012    0         0         2,353 hold buffers
top-slack-10         sign-off timing +0.120   0        +0.012    0         0         slack and electrical
top-cts-17           clock tree      not run  not run  not run   not run   not run   script fault
top-route-17         GDS             not read not read not read  0         0         2,523 hold buffers
top-route-18         GDS             not read not read not read  0         0         3,540 hold buffers
top-route-19         GDS             not read not read not read  0         0         equals top-route-17
top-slack-11         sign-off timing +0.103   0        +0.011    0         0         slack and electrical
top-power-11         sign-off power  not run  not run  not run   not run   not run   leakage 11.12 uW
flat-route-19        flat timing     +0.046   0        +0.009    not run   not run   stitched, every mode
balance-route-19     clock arrival   not run  not run  +0.024    not run   not run   views 8.8 to 10.7 ps high
top-route-20         GDS             +0.131   0        +0.011    0         0         2,152 hold buffers
top-slack-12         sign-off timing +0.133   0        +0.011    0         0         slack and electrical
flat-route-20        flat timing     +0.255   0        +0.009    not run   not run   func at FF only
deps-clone-1         packages        not run  not run  not run   not run   not run   make deps in 23 s
ci-clone-5           landing checks  not run  not run  not run   not run   not run   ci: PASS in 11 min 45 s
top-record-7         sign-off record +0.133   0        +0.011    0         not run   top-route-20 recorded
top-record-8         sign-off record not run  not run  not run   not run   not run   power without engines
top-record-9         sign-off record not run  not run  not run   not run   not run   173.6 mW with engines
engine-full-9        sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS, release
top-full-8           sign-off        +0.133   0        +0.011    0         not run   stopped in DRC
top-full-9           sign-off        +0.133   0        +0.011    0         0         SIGNOFF PASS, release
checks-final-4       project checks  +0.046   0        +0.009    not run   not run   every check passed
handoff-3            hand-off views  not run  not run  not run   not run   not run   45 files, 616 MB
balance-full-9       clock arrival   not run  not run  +0.036    not run   not run   views 1.5 to 2.7 ps high
rebuild-1.1          GDS             +0.131   0        +0.011    0         0         DEFs equal release 1.1
pipefail-probe       make probe      not run  not run  not run   not run   not run   make stops, status 2
eco-1                ECO             +0.131   0        +0.011    not run   0         6 clamps, 13 nets
eco-frozen-1         sign-off part   +0.133   0        +0.011    not run   not run   except matched nothing
eco-tb-1.1           gatesim         not run  not run  not run   not run   not run   fails on 1.1, cycle 0
unknown-1.1          project checks  not run  not run  not run   not run   not run   5 outputs unknown
unknown-eco-1        project checks  not run  not run  not run   not run   not run   no output unknown
engine-full-10       sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS
eco-record-1         sign-off record +0.133   0        +0.011    0         not run   eco-1 recorded
eco-record-2         sign-off record not run  not run  not run   not run   not run   173.6 mW with engines
eco-record-3         sign-off record not run  not run  not run   not run   not run   66,695 timed endpoints
flat-eco-1           flat timing     +0.046   0        +0.009    not run   not run   equal to release 1.1
top-rebuild-t        GDS             +0.131   0        +0.011    0         0         415 s from synthesis
handoff-h1           hand-off views  not run  not run  not run   not run   not run   early arcs on 1.1
handoff-h2           hand-off views  not run  not run  not run   not run   not run   readback 0.000 ps, eco-1
engine-full-11       sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS, release
eco-full-1           sign-off        +0.133   0        +0.011    0         not run   port_buffers failed
eco-3                ECO             +0.131   0        +0.011    not run   0         new fill unpowered
eco-4                ECO             +0.131   0        +0.011    not run   0         12 cells, 19 nets
eco-frozen-2         sign-off part   +0.133   0        +0.011    not run   not run   port buffers pass
eco-check-2          sign-off part   not run  not run  not run   0         not run   38,988 cells, 173.6 mW
engine-full-12       sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS, release
eco-full-2           sign-off        +0.133   0        +0.011    0         0         SIGNOFF PASS, release
checks-final-5       project checks  +0.046   0        +0.009    not run   not run   check-scan failed
checks-final-6       project checks  +0.046   0        +0.009    not run   not run   every check passed
handoff-4            hand-off views  not run  not run  not run   not run   not run   46 files, 589 MB
ci-clone-6           landing checks  not run  not run  not run   not run   not run   ci: PASS in 15 min 27 s
ci-clone-7           landing checks  not run  not run  not run   not run   not run   ci: PASS in 10 min 57 s
scan-bad-eco         project checks  not run  not run  not run   not run   not run   3 bad inputs failed
handoff-h3           hand-off views  not run  not run  not run   not run   not run   clock pins mended
release-stop-1       sign-off        not run  not run  not run   not run   not run   stopped by hand
engine-full-13       sign-off        +0.016   0        +0.009    0         0         SIGNOFF PASS, release
eco-full-3           sign-off        +0.133   0        +0.011    0         0         SIGNOFF PASS, release
checks-final-7       project checks  +0.046   0        +0.009    not run   not run   every check passed
handoff-5            hand-off views  not run  not run  not run   not run   not run   46 files, 589 MB
handoff-bad-5        hand-off views  not run  not run  not run   not run   not run   7 bad inputs failed
ci-clone-8           landing checks  not run  not run  not run   not run   not run   ci: PASS in 11 min 24 s
views-fall-1.2       view check      not run  not run  not run   not run   not run   FAIL, 3 engine views
spare-engine-1       GDS             +0.025   0        +0.009    0         0         450 spares, 25 groups
spare-engine-2       placement       not run  not run  not run   not run   not run   23 groups, tiles 25 um
spare-engine-3       GDS             +0.010   0        +0.009    0         0         spares fixed in place
spare-engine-4       GDS             +0.022   0        +0.005    0         0         blockages kept free
spare-engine-full-1  sign-off        +0.026   0        +0.003    0         0         FAIL ir, VSS 0.526%
spare-engine-5       GDS             +0.016   0        +0.009    0         0         clock buffers on straps
spare-engine-ir-1    sign-off        +0.020   0        +0.008    not run   not run   slack, ir: PASS
spare-engine-full-2  sign-off        +0.020   0        +0.008    0         0         FAIL clocks, 60.7 ps slew
spare-engine-6       GDS             -0.060   not run  -0.056    0         0         32 far-sink buffers
spare-engine-7       GDS             +0.016   0        +0.009    0         0         8 far-sink buffers
spare-top-1          GDS             +0.072   0        +0.011    0         0         41 groups, tiles 60 um
spare-top-2          GDS             +0.070   0        +0.006    0         0         34 groups, fixed
spare-top-3          GDS             +0.098   0        +0.012    0         0         reset and clock pins
spare-top-4          GDS             +0.123   0        +0.007    0         0         sample reset fenced
spare-slack-1        sign-off        +0.130   0        -0.001    not run   not run   FAIL hold in shift
spare-top-5          GDS             +0.113   0        +0.009    0         0         engine spare-engine-5
spare-top-6          GDS             +0.109   0        +0.007    0         0         ring scan input hold
spare-top-none       GDS             +0.133   0        +0.006    0         0         spare-top-6, no spares
spare-top-7          GDS             +0.111   0        +0.008    0         0         engine spare-engine-7
spare-engine-full-3  sign-off        not run  not run  not run   0         not run   FAIL lvs, stale GDS
spare-engine-full-4  sign-off        +0.022   0        +0.009    0         0         SIGNOFF PASS, recorded
spare-top-record-1   sign-off record +0.121   0        +0.007    0         not run   13 checks PASS
spare-top-power-1    sign-off record not run  not run  not run   not run   not run   173.99 mW with engines
flat-final-1.3       flat timing     +0.046   0        +0.009    not run   not run   flat_timing: PASS
ci-clone-9           landing checks  not run  not run  not run   not run   not run   ci: PASS in 12 min 6 s
spare-slack-2        sign-off        +0.106   0        +0.009    not run   not run   slack: PASS
spare-top-check-1    sign-off        not run  not run  not run   0         not run   11 checks PASS, stopped
scan-out-bad-1       gate simulation not run  not run  not run   not run   not run   12 of 12 runs fail
checks-placed-1      project checks  not run  not run  not run   not run   not run   make checks: PASS
ci-layout-1          landing checks  not run  not run  not run   not run   not run   ci-flow, equiv: PASS
floorplan-check-1    project checks  not run  not run  not run   not run   not run   both levels PASS
spares-1.3           project checks  not run  not run  not run   not run   not run   check-spares: PASS
spares-bad-1         project checks  not run  not run  not run   not run   not run   fails, 34.3 um
area-final-1.3       project checks  not run  not run  not run   not run   not run   check-area: PASS
hold-buffers-1.3     report          not run  not run  not run   not run   not run   3,324 hold buffers
engine-full-14       sign-off        +0.022   0        +0.009    0         0         SIGNOFF PASS, 1.3
top-full-10          sign-off        +0.121   0        +0.007    0         0         SIGNOFF PASS, 1.3
checks-final-8       project checks  +0.046   0        +0.009    not run   not run   every check passed
handoff-6            hand-off views  not run  not run  not run   not run   not run   45 files, 611 MB
handoff-bad-6        hand-off views  not run  not run  not run   not run   not run   8 bad inputs failed
outline-base         placement       +0.058   0        -0.009    not run   not run   engine; top +0.073 ns
outline-frozen-1     placement       +0.058   0        -0.009    not run   not run   DEFs equal outline-base
floorplan-check-2    project checks  not run  not run  not run   not run   not run   both levels PASS
floorplan-bad-1      project checks  not run  not run  not run   not run   not run   3 bad inputs failed
outline-early-1      early checks    not run  not run  not run   not run   not run   5 groups PASS each
scan-base-1          GDS             +0.111   0        +0.008    not read  0         top chains 2,232 long
scan-place-1         GDS             +0.125   0        +0.007    not read  0         top chains 1,619 long
scan-bad-1           project checks  not run  not run  not run   not run   not run   7 bad inputs failed
stop-orig-1          unit test       not run  not run  not run   not run   not run   stop run fails on 1.3 RTL
stop-joint-1         testbench       not run  not run  not run   not run   not run   contention fails, rejected
stop-join-1          testbench       not run  not run  not run   not run   not run   every bench passes
drain-cut-orig-1     unit test       not run  not run  not run   not run   not run   7 of 7 set BANK_RESPONSE
drain-cut-1          unit test       not run  not run  not run   not run   not run   26 of 26 unit runs pass
merge-1              sign-off part   +0.102   0        +0.009    0         not run   7 checks pass
engine-record-1.4    sign-off record +0.025   0        +0.005    0         0         SIGNOFF PASS, recorded
top-slack-1.4        sign-off part   not read not read -0.008    0         not run   shift hold fails at FF
top-record-1.4       sign-off record +0.100   0        +0.010    0         not run   14 checks PASS
flat-1.4             project checks  +0.048   0        +0.009    not run   not run   flat timing PASS
ci-clone-10          CI              not run  not run  not run   not run   not run   PASS in 8 min 32 s
engine-full-15       sign-off        +0.025   0        +0.005    0         0         SIGNOFF PASS, 182e6b9
top-full-11          sign-off        +0.100   0        +0.010    0         0         SIGNOFF PASS, 182e6b9
checks-final-9       project checks  +0.048   0        +0.009    not run   not run   FAIL: check-spares
spares-1.4           project checks  not run  not run  not run   not run   not run   top worst 39.3 um, PASS
hold-buffers-1.4     report          not run  not run  not run   not run   not run   2,179 hold buffers
engine-full-16       sign-off        +0.025   0        +0.005    0         0         SIGNOFF PASS, 1.4
top-full-12          sign-off        +0.095   0        +0.010    0         0         SIGNOFF PASS, 1.4
checks-final-10      project checks  +0.048   0        +0.009    not run   not run   every check passed
handoff-7            hand-off views  not run  not run  not run   not run   not run   45 files, 605 MB
handoff-bad-7        hand-off views  not run  not run  not run   not run   not run   every bad input failed
ci-clone-11          CI              not run  not run  not run   not run   not run   PASS in 8 min 12 s
sample-paths-1.4     report          +0.095   0        +0.010    not run   not run   1.4's top timed again
hold-pad-1           routed repair   not run  not run  not run   not run   not run   stopped: cone limit
hold-pad-2           GDS             +0.092   0        +0.006    0         0         ready output +91.9 ps
hold-pad-3           sign-off part   +0.158   0        +0.007    0         0         4,540 cells resized
hold-pad-4           sign-off part   +0.131   0        +0.005    0         0         shift hold +4.8 ps
hold-pad-5           sign-off part   +0.149   0        +0.005    0         0         ports' hold deferred
hold-pad-6           sign-off part   +0.149   0        +0.005    0         0         second pass dropped
hold-pad-7           sign-off part   +0.149   0        +0.009    0         0         release 1.5's layout
hold-pad-8           GDS             +0.136   0        +0.008    0         0         231 port hold buffers
hold-pad-9           GDS             +0.136   0        +0.008    0         0         DEF equals hold-pad-7
engine-record-1.5    sign-off record +0.025   0        +0.005    0         0         SIGNOFF PASS, recorded
top-record-1.5       sign-off record +0.149   0        +0.009    0         not run   12 checks PASS, 2 runs
balance-1.5          clock arrival   not run  not run  +0.035    not run   not run   spare flops left out
engine-full-17       sign-off        +0.025   0        +0.005    0         0         SIGNOFF PASS, 1.5
top-full-13          sign-off        +0.149   0        +0.009    0         0         SIGNOFF PASS, 1.5
checks-final-11      project checks  +0.048   0        +0.009    not run   not run   every check passed
hold-buffers-1.5     report          not run  not run  not run   not run   not run   2,686 hold buffers
handoff-8            hand-off views  not run  not run  not run   not run   not run   45 files, 598 MB
handoff-bad-8        hand-off views  not run  not run  not run   not run   not run   every bad input failed
ci-clone-12          CI              not run  not run  not run   not run   not run   PASS in 8 min 6 s
==================== =============== ======== ======== ========= ========= ========= ======================

Records: ``cmac-unit-synth.rst``, ``top-place-scan-ports.rst`` (run
``top-place-1``), ``place-c172638.rst``, ``landing-checks-bad-input.rst``,
``engine-route.rst`` (runs ``engine-route-1`` to ``engine-route-8`` and
``engine-full-2``), ``top-route.rst`` (runs ``top-route-1`` to
``top-route-6`` and ``top-slack-2``) and ``signoff-first.rst`` (runs
``engine-full-3``, ``top-full-2`` and ``top-crossings-1``), ``ci-fresh-clone.rst``, ``flat-final-1.rst``,
``engine-full-4.rst``, ``rtl-freeze.rst``, ``engine-full-5.rst`` (runs
``engine-route-9`` and ``engine-full-5``), ``top-grid.rst`` (runs
``top-route-7``, ``top-slack-3``, ``top-ir-1``, ``top-ir-2`` and
``top-gatesim-1``), ``flat-final-2.rst`` (runs ``flat-final-2``,
``flat-final-3`` and ``flat-bad-input``) and ``signoff-clean.rst`` (runs
``engine-full-6``, ``top-full-3``, ``checks-final-1``, ``top-record-1`` and
``top-full-4``, all from ``make signoff`` in a clean checkout, with
``engine-record-1`` on the same layout in the working tree, and
``ci-clone-2``, ``.ci/run`` in a clean clone of 5ae82bb with an empty home),
``top-buffers.rst`` (runs ``top-route-8`` to ``top-route-15``,
``top-slack-4`` to ``top-slack-9``, ``top-full-5`` and the records
``top-record-3`` to ``top-record-6``), ``power-cycle.rst`` (the power cycle of
``checks-final-1`` to ``checks-final-3``) and ``release-1.0.rst`` (runs
``engine-full-7``, ``top-full-6``, ``checks-final-2``, ``handoff-1``,
``flat-route-15``, ``engine-full-8``, ``top-full-7``, ``checks-final-3`` and
``handoff-2``, with ``ci-clone-3`` and ``ci-clone-4``) and
``clock-balance-1.0.rst`` (runs ``engine-base``, ``top-base`` and
``balance-base``, the released layouts rebuilt before release 1.1, and
``top-base-power``) and ``top-hold-recovery.rst`` (runs ``top-cts-16`` to
``flat-route-20`` and ``top-power-11``) and ``release-1.1.rst`` (runs
``top-record-7`` to ``top-record-9``, ``engine-full-9``, ``top-full-8``,
``top-full-9``, ``checks-final-4``, ``handoff-3`` and ``balance-full-9``,
with ``ci-clone-5`` and ``deps-clone-1``). ``eco-scan-clamp.rst`` (runs ``eco-1`` to
``eco-4``, ``eco-frozen-1``, ``eco-frozen-2``, ``eco-tb-1.1``,
``eco-record-1`` to ``eco-record-3``, ``eco-check-2``, ``flat-eco-1``,
``top-rebuild-t`` and ``eco-full-1``) and ``release-1.2.rst`` (runs
``rebuild-1.1``, ``pipefail-probe``, ``unknown-1.1``, ``unknown-eco-1``,
``handoff-h1``, ``handoff-h2``, ``engine-full-10`` to ``engine-full-12``,
``eco-full-2``, ``checks-final-5``, ``checks-final-6``, ``handoff-4``,
``handoff-h3``, ``scan-bad-eco``, ``release-stop-1``, ``engine-full-13``,
``eco-full-3``, ``checks-final-7``, ``handoff-5`` and ``handoff-bad-5``,
with ``ci-clone-6`` to ``ci-clone-8``) and ``release-1.3.rst`` (runs
``views-fall-1.2``, ``spare-engine-1`` to ``spare-engine-7``,
``spare-engine-full-1`` to ``spare-engine-full-4``, ``spare-engine-ir-1``,
``spare-top-1`` to ``spare-top-7``, ``spare-top-none``, ``spare-slack-1``,
``spare-slack-2``, ``spare-top-check-1``, ``spare-top-record-1``,
``spare-top-power-1``, ``flat-final-1.3``, ``ci-clone-9``,
``scan-out-bad-1``, ``checks-placed-1``, ``ci-layout-1``,
``floorplan-check-1``, ``spares-1.3``, ``spares-bad-1``, ``area-final-1.3``,
``hold-buffers-1.3``, and the release run's ``engine-full-14``,
``top-full-10``, ``checks-final-8``, ``handoff-6`` and ``handoff-bad-6``),
``frozen-outline.rst`` (runs ``outline-base``, ``outline-frozen-1``,
``floorplan-check-2``, ``floorplan-bad-1`` and ``outline-early-1``),
``scan-balance.rst`` (runs ``scan-base-1``, ``scan-place-1`` and
``scan-bad-1``), and ``release-1.4.rst`` (runs ``stop-orig-1``,
``stop-joint-1``, ``stop-join-1``, ``drain-cut-orig-1``, ``drain-cut-1``,
``merge-1``, ``engine-record-1.4``, ``top-slack-1.4``, ``top-record-1.4``,
``flat-1.4``, ``ci-clone-10``, the first release run's ``engine-full-15``,
``top-full-11`` and ``checks-final-9``, ``spares-1.4``, ``hold-buffers-1.4``
and the release run's ``engine-full-16``, ``top-full-12``,
``checks-final-10``, ``handoff-7`` and ``handoff-bad-7``, and ``ci-clone-11``), and ``release-1.5.rst`` (runs
``sample-paths-1.4``, ``hold-pad-1`` to ``hold-pad-9``,
``engine-record-1.5``, ``top-record-1.5``, ``balance-1.5``, the release
run's ``engine-full-17``, ``top-full-13``, ``checks-final-11``,
``hold-buffers-1.5``, ``handoff-8`` and ``handoff-bad-8``, and
``ci-clone-12``). ``gorai_engine_spares.png`` and
``gorai_fftc_spares.png`` show the spare groups of the release 1.3 build
(``make spare-pictures``). The IR maps
``ir_gorai_*.png`` come from ``engine-full-17`` and ``top-full-13``
(``check-ir`` in ``checks-final-11``); the engine's and the top's VDD_SW
maps equal release 1.4's byte for byte. The
pictures ``gorai_engine_place.png`` and ``gorai_engine_final.png`` show the
placed and routed engine of releases 1.4 and 1.5 (``make pictures`` on a
build of commit 173ee36 whose DEFs equal both release runs'), and
``gorai_fftc_place.png`` and ``gorai_fftc_final.png`` the top of release 1.5
(``make pictures`` on the build of hold-pad-7, whose DEFs equal the release
run's), and ``top_buffers_route7.png`` and
``top_buffers_route13.png`` the top's slew buffers before and after the
crosstalk cures were turned off.
