Gorai-FFTC integration
======================

The cluster ``gorai_fftc`` is one hard block of 441.558 × 272.700 µm. It
contains eight engines (``gorai_engine``, 101.736 × 101.790 µm each) on the
switched rail VDD_SW, in two rows of four around a spine of always-on logic
on VDD. The SoC carries eight such clusters. This guide gives what you need
to place one on the SoC and to connect its clocks, resets, supplies and
regulator. The ports and registers are specified in Gorai-FFTC interfaces,
and the design in Gorai-FFTC plan.

Figures name the run that made them (``runs/README.rst``). The SRAMs have only
typical, abstract views, so every figure that rests on them is marked as an
estimate (see `Estimates`_).

Hand-off views
--------------

``make handoff`` collects the views of the signed-off layouts of both levels
in ``build/handoff/``. ``MANIFEST.txt`` lists every file with its size, its
SHA-256 and the sign-off run folder it came from, so you can check a copy
against it.

=============== ============================================= ==========================
Folder          Contents                                      Run
=============== ============================================= ==========================
``gds``         the cluster with the eight engines' layouts   top-full-13, engine-full-17
                merged in, and the engine alone. The 32 SRAMs
                are empty cells.
``lef``         abstracts of the cluster (outline, signal     top-full-13, engine-full-17
                pins, the M9 supply pins, obstructions) and
                of the engine
``lib``         timing models of the cluster and of the       top-full-13, engine-full-17
                engine at SS, TT and FF
``netlist``     routed netlists of both levels, with and      top-full-13, engine-full-17
                without the physical-only cells (taps, fill
                and decaps)
``spef``        parasitics of both levels at SS, TT and FF,   top-full-13, engine-full-17
                the ones timing was signed off with
``sdc``         one standalone file per level, mode and       top-full-13, engine-full-17
                corner (``func``, ``func_off`` and ``shift``
                for the cluster, ``func`` and ``shift`` for
                the engine), since the port budgets count
                from a register that differs by corner
``upf``         the power intent, ``flow/gorai_fftc.upf``     source
``ir``          static drop maps per rail of both levels,     top-full-13, engine-full-17
                with the drop figures
``power_cycle`` log and verdict of the four-state power-cycle checks-final-11
                simulation on the hand-off netlists
=============== ============================================= ==========================

No tool in this flow reads the UPF, so check it in your own power-intent
flow before you rely on it.

Outline and pins
----------------

The cluster is placed as a whole. Inside it the engines are fixed at these
places, measured from the cluster's lower left corner (µm):

========================= ============================================ ===========
Item                      Place                                        Orientation
========================= ============================================ ===========
engines 0 to 3, north row x = 4.320, 114.768, 225.072, 335.520,        R0
                          y = 166.590
engines 4 to 7, south row the same x, y = 4.320                        MX
spine                     y = 106.110 to 166.590 (60.48 high)
core                      4.32 from every die edge (432.918 × 264.060)
========================= ============================================ ===========

The south row is mirrored so that every engine's pin edge faces the spine.
Each engine has its 520 signal pins on that edge (M3 and M5) and its supply
pins on M6. The channels between engines are 8.57 to 8.71 µm (run
checks-final-11), against the 12 µm of the specification, section Power domains
and floorplan. The plan gives 8.64 µm, and the engines move a little from it
so that their pins lie on the top's tracks.

The cluster keeps these areas free:

- a 1.08 µm halo around every engine, with no rows and no cells
- a strip 10.8 µm deep in front of each engine's pin edge, half a channel
  wider on each side, for that engine's clamps alone
- the 4.32 µm margin inside the die edge, which holds no cells

The engines use M1 to M6. The top routes signals on M2 to M7 and may cross
the engines on M7 only, though its router kept every net in the spine and the
channels. M8 and M9 carry the supplies over the whole die, so
every layer from M1 to M9 is used and you cannot route over the cluster.

The cluster has 348 signal pins, on every side (µm from the lower left
corner):

====== ==================================================== ====== ==================
Side   Ports                                                Layers Span
====== ==================================================== ====== ==================
west   ``s_in_data``, ``s_in_valid``, ``s_in_ready`` (66)   M4, M6 y = 117.0 to 146.2
east   ``r_out_data``, ``r_out_valid``, ``r_out_ready``     M4, M6 y = 118.4 to 137.3
       (66)
south  ``core_clk``, ``ring_clk``, both resets,             M7     x = 14.0 to 335.5
       ``ring_in_*``, ``ring_out_*``, ``pwr_req``,
       ``pwr_ack`` (138)
north  ``scan_mode``, ``scan_en``, ``scan_in``,             M7     x = 22.5 to 405.8
       ``scan_out`` (78)
====== ==================================================== ====== ==================

The west and east pins lie within the spine's height. On the south edge
``core_rst_n`` lies at x = 14.0, next to the sample input, and both clocks
near the middle. These places are from the release 1.5 layout, and the pin
placer can move them within their sides in a later layout. The exact shapes are in
the cluster's abstract in ``lef``. Leave a routing channel along every side
whose pins you connect.

Supplies and bumps
------------------

Three nets enter on M9: VDD (always on), VDD_SW (switched by the board
regulator) and VSS (common). Each has a 3.0 µm M9 strap every 12.5 µm across
the full height of the die.

======= ========================================================= ===========================
Rail    Feeds                                                     Power at the peak
======= ========================================================= ===========================
VDD     the spine: crossbar, stage FIFOs, sample input, result    14.7 mW (top-full-13)
        output, register ring, power sequencer and handshake,
        clock tree, reset synchronizers and every clamp
VDD_SW  the eight engines with their SRAMs, through M7 and M8     19.8 mW an engine
        straps over each engine down to its M6 pins               (engine-full-17), 158.6 mW
                                                                  in all
VSS     both
======= ========================================================= ===========================

The power figures are at TT over the full-issue window of the testbench's
workload run (460 ns), the peak that the specification names. The engines'
figure includes their SRAMs and is an estimate.

The drop analysis feeds each rail at bumps on a 50 µm grid whose first bump
lies at (20.779, 11.350) µm, 9 columns by 6 rows, each pad 16 µm wide. Bumps
alternate between the rail and VSS along each row and each column:

================= ============= ============ =========
Rows (y, µm)      Over          Rail bumps   VSS bumps
================= ============= ============ =========
11.35 and 61.35   south engines 9 on VDD_SW  9
111.35 and 161.35 spine         9 on VDD     9
211.35 and 261.35 north engines 9 on VDD_SW  9
================= ============= ============ =========

``signoff/gorai_fftc_bumps.toml`` lists the feed points, one per strap width
along every strap under each pad. A pad this wide covers a strap of every
net wherever it lands, but the drop figures below hold only for this map. If
your bump grid falls elsewhere on the cluster, run the drop analysis again
with your points.

======= ======================= ================== =============== =================
Rail    Engine (engine-full-17) Top (top-full-13)  Sum at the peak Sum at 1.25 times
======= ======================= ================== =============== =================
VDD                             0.67%              0.67%           0.84%
VDD_SW  0.41%                   0.86%              1.27%           1.59%
VSS     0.41%                   0.66%              1.06%           1.33%
======= ======================= ================== =============== =================

These are release 1.5's figures (``check-ir`` in checks-final-11).

The limit is 3% at 1.25 times the peak, shared as 0.5% for the engine and
1.9% for the top (Gorai-FFTC plan, Power). It ends at the bumps, so the
package and your own grid come on top of it. These figures rest on the
SRAMs' power and are estimates.

Regulator handshake
-------------------

``pwr_req`` asks the regulator for VDD_SW and ``pwr_ack`` tells the cluster
that the rail is up. ``pwr_req`` comes from a ``ring_clk`` flop at the south
edge, and ``pwr_ack`` enters through two flops on ``ring_clk`` and two on
``core_clk``. Raise ``pwr_ack`` only once VDD_SW is within its range, because
the engines' reset count starts when the cluster sees it. Lower it once the
rail is off. ``pwr_ack`` is asynchronous, but it must be free of glitches.
The sequencer has no timeout and waits for the regulator as long as it takes.
CTRL, STATUS and the power states are described in Gorai-FFTC interfaces
(Power control).

Power-off runs these steps after software writes CTRL.POWER_OFF. The cycles
are ``core_clk`` cycles, counted from ``rtl/top/gorai_power_sequencer.sv``.
The last column gives what each step took in the top unit test
(``tests/unit_top/run.sh verilator cluster``, ``+test=power``), whose
regulator answers after 200 ns.

============ ======================================================= ============== =========
State        What happens                                            Cycles         Unit test
============ ======================================================= ============== =========
ON           the request is seen                                     1
DRAIN        the input takes the rest of the current transform,      rest of the    1,067
             then ``s_in_ready`` stays 0. The state ends when its    transform
             results have left the east port, and RUN is cleared.
BLOCK        the stations' block flags rise through two ``ring_clk`` about 3        20
             flops, each station finishes an access in progress and  ``ring_clk``
             acknowledges, and the acknowledges return through two   cycles
             ``core_clk`` flops
ISOLATE      isolation is asserted and the clamps close at entry.    2              2
             Engine reset follows one cycle later and reaches the
             engines one cycle after that, when the rail request
             drops.
RAIL_DOWN    ``pwr_req`` falls at the third ``ring_clk`` edge. The   regulator      202
             state waits for the regulator to lower ``pwr_ack``,
             which the sequencer sees two ``ring_clk`` and two
             ``core_clk`` edges later.
OFF          engines isolated and in reset, stations blocked,
             ``pwr_req`` low
============ ======================================================= ============== =========

Power-on runs after software writes CTRL.POWER_ON, and also after every core
reset (see `Resets`_).

============ ======================================================= ============== =========
State        What happens                                            Cycles         Unit test
============ ======================================================= ============== =========
OFF          the request is seen and the rail request rises          1
RAIL_UP      ``pwr_req`` rises at the third ``ring_clk`` edge. The   regulator      202
             state waits for the regulator to raise ``pwr_ack``,
             which the sequencer sees two ``ring_clk`` and two
             ``core_clk`` edges later.
ENGINE_RESET the engines stay in reset with the clock running        16             16
RELEASE      engine reset is released at entry and reaches the       2              2
             engines one cycle later. Isolation is released and the
             clamps open at the second edge.
UNBLOCK      the block flags are cleared, and the state waits until  about 3        25
             every station has dropped its acknowledge               ``ring_clk``
                                                                     cycles
ON           RUN is 0
============ ======================================================= ============== =========

The engines' program memory, twiddles and data are lost while the rail is
off, so you must reload them over the ring before you set RUN.

Isolation and clamps
--------------------

Every engine output is clamped low in the top by an AND gate
(``AND2x2_ASAP7_75t_R``) on VDD, placed in the engine's clamp strip. There are
252 a engine, in two groups:

========== ==== ===================================== ============================
Group      Bits Pass while                            Instances
========== ==== ===================================== ============================
functional 248  ``pass = !isolation || scan_mode``    ``g_clamp[e].u_clamps``
scan       4    ``scan_mode``                         ``g_clamp[e].u_scan_clamps``
========== ==== ===================================== ============================

The functional group holds every output of ``ctl_``, ``cfg_rsp_``,
``smm_req_``, ``smb_rsp_``, ``fifo_in_ready`` and ``fifo_out_``, and the scan
group holds ``scan_out[3:0]``. ``isolation`` is a flop of the power
sequencer. The functional outputs pass whenever the engines are on, and in
test mode. The scan outputs pass in test mode alone, because they carry
nothing in function and a chain may end on a flop that reset does not clear.
On the release 1.5 netlists (run checks-final-11) the four-state power cycle
finds no unknown at any of the 2,016 clamp outputs, and ``power_cycle`` in the
hand-off holds the verdict on the netlists you receive. Every clamp is ``AND2x2_ASAP7_75t_R``, kept from repair,
and nothing but its clamp reads an engine output, so no always-on cell has an
input that floats while the engines are off. Engine inputs have no clamps,
because the top drives them from VDD.

Clocks
------

``core_clk`` (1,176 ps) enters at the south edge at x = 224.7 µm and
``ring_clk`` (10 ns, asynchronous to it) at x = 256.0 µm, both on M7. In
``shift`` you apply ``scan_clk`` (10 ns) to both ports. The top's tree
reaches each engine's ``core_clk`` pin, on M3 at 68.2 µm from the engine's
left edge, and is balanced to the engines' port registers. The engine's
timing model gives as the insertion delay of its clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``) the mean early and
late latency of the flops that launch its outputs and capture its data
inputs, not the span from its earliest flop to its latest SRAM clock pin.

Every port budget below is counted from the clock edge as it arrives at the
cluster's registers, taken at their mean arrival, so you must balance your
tree to deliver the edge that much earlier at the clock ports. The mean
comes from the sign-off report of run top-full-13. The range is the early
arrival at the cluster's own registers in ``func``, with the 5% derates,
from ``make report-balance`` (run balance-1.5). The engines' flops, in
flat timing, lie at 315.2 to 358.1 ps at SS and 194.0 to 226.3 ps at FF.

====== ================ ================ ================ ================ ================
Corner ``core_clk``     ``core_clk``     ``ring_clk``     ``ring_clk``     ``scan_clk``
       mean (ps)        range (ps)       mean (ps)        range (ps)       mean (ps)
====== ================ ================ ================ ================ ================
SS     365.0            323.5 to 348.1   391.7            359.7 to 369.8   367.2
TT     277.6            247.3 to 266.5   296.4            271.9 to 281.3   279.1
FF     228.2            203.4 to 220.9   241.3            221.4 to 230.4   229.3
====== ================ ================ ================ ================ ================

The engines' clock pins see the edge at 175.3 to 177.1 ps at SS, 136.7 to
138.2 ps at TT and 114.9 to 116.5 ps at FF, early (run balance-1.5). The
ring tree is delayed at its root towards the core tree's mean arrival at
FF, because in shift one clock drives both and hold binds at FF. The timing
models in ``lib`` give the insertion delay on their clock pins, as the
engine's model does, so your tool can balance to it. The engine's model is
written without derates, and the cluster times it with its own 5% derates
as any cell.

The cluster's model gives as the insertion delay of each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``) the mean early and late
latency, without derates, of its own port registers: the 66 flops on
``core_clk`` and the 67 on ``ring_clk`` that launch its outputs and capture
its data inputs, leaving out inputs that reach more than eight registers.
The timer writes other values there, which do not describe the port
registers; the last column gives those for ``core_clk``. ``make handoff``
replaces them, and its check of the views fails a clock pin whose early
insertion delay lies above its late one. Rising edge, early and late,
without derates (run handoff-8):

====== ==================== ==================== ==============================
Corner ``core_clk`` (ps)    ``ring_clk`` (ps)    As written by the timer,
                                                 ``core_clk`` (ps)
====== ==================== ==================== ==============================
SS     344.0 and 359.8      367.6 and 381.2      177.1 and 376.4
TT     264.9 and 276.5      280.4 and 290.2      139.2 and 287.7
FF     220.0 and 229.4      229.8 and 237.4      117.6 and 238.5
====== ==================== ==================== ==============================

The engine's model has the same kind of table for each transition on its
clock pin, with the mean early and late latency of its 439 port registers.
Both edges count from the same edge at the engine's clock pin. At the
smallest clock transition, without derates (release 1.5's engine views,
which equal release 1.4's):

====== ======================= =======================
Corner Rising, early and late  Falling, early and late
       (ps)                    (ps)
====== ======================= =======================
SS     145.8 and 179.6         149.2 and 182.2
TT     108.6 and 132.1         110.6 and 134.6
FF     87.6 and 105.6          89.2 and 108.0
====== ======================= =======================

Release 1.2's engine views counted the falling edge from the rising one, half
a period (588 ps) too late, and the views check now fails on them.

Every timed output of both models has two arcs from its clock: the late one,
and an early one in a timing group with ``sdf_cond``. Your timer takes the
early arc for hold and the late one for setup, as it does for two arcs of any
cell. The cluster's arcs are written without derates like the engine's. Its
early table is the late one moved by the output's own spread between its
earliest and latest path at that corner, so both share the dependence on load
and the transitions. The spread is widest where the earliest and latest
paths start at different registers. At SS the early arc lies 103 to 506 ps
ahead on ``r_out_data``, ``r_out_valid`` and ``ring_out_valid``, and 20 to
43 ps ahead on the other outputs (run handoff-8).

Port budgets
------------

Your share of each port path, from your launching edge to the cluster's pin
or from its pin to your capturing edge, is:

====== ================================================== ================ =====================
Edge   Ports                                              Your share       Clock
====== ================================================== ================ =====================
west   ``s_in_data``, ``s_in_valid`` in, ``s_in_ready``   765 ps           ``core_clk``
       out
east   ``r_out_data``, ``r_out_valid`` out,               529.2 ps (45%)   ``core_clk``
       ``r_out_ready`` in
south  ``ring_in_*``, ``ring_out_*``, ``pwr_req`` out,    5,000 ps (50%)   ``ring_clk``
       ``pwr_ack`` in
north  ``scan_in``, ``scan_out``, ``scan_en``             5,000 ps (50%)   ``scan_clk``, ``shift``
                                                                           only
====== ================================================== ================ =====================

The west budget is the specification's (section Clocks, modes, interfaces),
which expects a route without repeater flops from a front end across the
die. It leaves 411 ps inside the cluster. ``pwr_ack`` is asynchronous and is
timed only to bound its wire. The constraints assume a ``BUFx4_ASAP7_75t_R``
driving every input and 5 fF on every output, and a minimum delay of 0 on
both sides. ``core_rst_n`` and ``ring_rst_n`` are asynchronous. Inside the
cluster their paths to the synchronizers are bounded to one ``core_clk``
period, and the synchronized release is timed like any other path.
``scan_mode`` is static. The SDC in ``sdc`` holds these budgets in full.

Resets
------

============== ============================================= =============================================
Reset          Synchronizers                                 Clears
============== ============================================= =============================================
``core_rst_n`` two flops on ``core_clk``, a copy for         the core domain. It requests the rail,
               ``s_in_ready``, and a copy on ``ring_clk``    isolates the engines and holds them in reset,
               for the rail handshake flops                  and starts a power-on at release.
``ring_rst_n`` two flops on ``ring_clk``, and a copy for the the ring stations and every frame in them.
               ring input                                    It never drops the rail.
engine reset   a flop per engine, driven by the power        each engine, synchronously
               sequencer
============== ============================================= =============================================

Both resets assert asynchronously and release at the second edge of their
own clock. Every other flop has a synchronous reset, so keep both clocks
running while a reset is held. The testbench holds both for four ``ring_clk``
cycles. A pulse of at least one cycle of its own clock resets the whole
domain, the core reset's copy on ``ring_clk`` included. ``pwr_req`` is a flop,
and it is 1 from the first ``ring_clk`` edge of a core reset.

At SoC power-up, start both clocks, assert both resets and release them in
either order. On the release of ``core_rst_n`` the sequencer starts in
RAIL_UP with the rail still requested. With ``pwr_ack`` high it sees the
acknowledge about four ``ring_clk`` cycles after the release and reaches ON
about 45 cycles later (94 cycles in all in the unit test
``+test=core_reset``). The top's engine-facing units (stage FIFOs, crossbar,
sample input, result output) are reset with the engines, so both sides start
empty after every power-on. A ring reset alone loses the frames in the ring
and leaves the engines running.

Scan
----

Each engine has four chains on ``core_clk``. The top has six chains of its
own, balanced over both its clocks. Chains 32 to 35 hold ``core_clk`` flops
alone. Chains 36 and 37 start and end on ``ring_clk`` flops, on which their
ports are timed, and each carries a band of ``core_clk`` flops in its middle,
so the top's chains cross between the clocks at four joins. The joins are
plain shift paths from flop to flop, timed with the one ``scan_clk`` that you
apply to both clock ports in shift (`Clocks`_). The engines' chains go to the
cluster's ports through their clamps, with no top flop added, and each of the
top's chains through an AND gate enabled by ``scan_mode`` next to its port
(``scan_out_clamp_32`` to ``scan_out_clamp_37``, placed by the scan stitch).

The lengths and the inverted outputs below come from the scan check of run
checks-final-11, on the signed-off netlists of both levels. They can change with each
layout, because the chains are stitched by place, but the top's chains stay
within 2 flops of each other. The longest chain of the cluster, 1,623 flops,
sets the number of shift cycles of a pattern.

======================================= ========================= ===================== ===============
Ports                                   Chain                     Flops                 ``scan_out``
======================================= ========================= ===================== ===============
``scan_in[4e+k]``, ``scan_out[4e+k]``   engine *e*, chain *k*     1,498                 true
``scan_in[32]``, ``scan_out[32]``       top, ``core_clk``         1,622                 true
``scan_in[33]``, ``scan_out[33]``       top, ``core_clk``         1,623                 inverted
``scan_in[34]``, ``scan_out[34]``       top, ``core_clk``         1,622                 true
``scan_in[35]``, ``scan_out[35]``       top, ``core_clk``         1,623                 inverted
``scan_in[36]``, ``scan_out[36]``       top, ``ring_clk`` ends,   1,622                 true
                                        1,231 ``core_clk`` flops
``scan_in[37]``, ``scan_out[37]``       top, ``ring_clk`` ends,   1,623                 inverted
                                        1,231 ``core_clk`` flops
======================================= ========================= ===================== ===============

Hold ``scan_mode`` at 1 for a whole test session and at 0 in function.
While it is 1, every clamp passes and ``pwr_req`` is 1, whatever the
sequencer holds. The rail then rises without the sequencer, so wait for
``pwr_ack`` before the first shift. Raise ``scan_en`` to shift and lower it to
capture. It also enables every clock gate, and it must be 0 in function.
After a test session, assert ``core_rst_n`` before functional use, because
shifting leaves every flop, the sequencer's included, at an arbitrary value.
In function every ``scan_out`` bit is 0, from the first cycle of reset on,
in the netlist as in the RTL.

Spare cells
-----------

Both levels hold identical groups of spare cells for a fix in metal and vias
alone. Every spare instance is named ``spare_gNN_KIND``, with ``NN`` the
group and ``KIND`` one of ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``,
``or2``, ``xor2``, ``aoi21``, ``oai21`` and ``dff`` followed by its index,
and each group has its own ``spare_gNN_tiehi`` and ``spare_gNN_tielo``, which
drive the nets ``spare_gNN_high`` and ``spare_gNN_low``.

======================= ======================================== =================
Kind                    Cell (RVT)                               In each group
======================= ======================================== =================
inverter                ``INVx2``                                2
buffer                  ``BUFx2``                                2
NAND, NOR, AND          ``NAND2x1``, ``NOR2x1``, ``AND2x2``      2 each
OR, XOR                 ``OR2x2``, ``XOR2x1``                    1 each
AOI, OAI                ``AOI21x1``, ``OAI21x1``                 1 each
flip-flop               ``SDFHx1``                               2
tie-high, tie-low       ``TIEHIx1``, ``TIELOx1``                 1 each
======================= ======================================== =================

========== ======= ============== ================== ================= ============================
Level      Groups  Spare cells    Share of the       Farthest logic    Rail
                   (ties aside)   logic cells        cell from a group
========== ======= ============== ================== ================= ============================
engine     25      400            1.64%              20.1 µm           the engine's VDD, which is
                                                                       VDD_SW at the cluster
top        34      544            1.37%              38.2 µm           always-on VDD
========== ======= ============== ================== ================= ============================

The cluster holds 3,744 spare cells besides their ties (run checks-final-11).
``runs/gorai_engine_spares.png`` and ``runs/gorai_fftc_spares.png`` show
where the groups lie. In the engine they form a 5 × 5 grid of 20 µm. In the
top they run along the spine and the channels, with some at the die edges
next to the port buffers. Every input of a spare is tied, NAND and AND inputs
to the group's tie-high and the others to its tie-low, so an unused spare
draws leakage alone. The spare flip-flops have clock, data, scan input and
scan enable tied low, so they are on no clock tree and no scan chain. The
spares are placed ``FIXED`` and are not on any path that sign-off times.
Engine spares lose their value while the engines' rail is off, as every
engine cell does.

A metal-only ECO uses a spare as follows:

#. Pick the nearest whole group to the logic that you change
   (``scripts/spare_cells.py`` lists every group's centre).
#. Disconnect the inputs that you need from the tie nets, and connect the
   spare's inputs and output to the nets of the fix. A spare flip-flop's
   ``CLK`` goes to the nearest leaf net of its clock tree, and its ``SE`` and
   ``SI`` stay tied, or join the chain if you restitch it.
#. Route the changed nets incrementally, and leave every instance, fill
   included, where it is.
#. Sign the level off again with a ``[frozen]`` table that keeps the base
   layers, so that sign-off proves the change needs new metal and vias only,
   for example:

   .. code-block:: toml

      [frozen]
      start = "build/gorai_engine/6_final.def"
      keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

#. Check the spares with ``scripts/spare_cells.py --allow-used-groups``, as
   ``make check-spares`` runs it, because a used group is no longer whole.

A fix in the engine changes all eight instances, since they share one
layout.

Ring bypass
-----------

The register ring and its nine stations are in the top on VDD, so the ring
keeps running while the engines are off. A station whose engine is off, or is
being powered off or on, answers each access to it at once with status 1 and
never touches the engine. Every frame that it does not own passes with the
same latency as when the engine is on. Gorai-FFTC interfaces (Blocked
stations) gives the rules.

Estimates
---------

The 32 SRAMs (``fakeram_256x64``, ``fakeregfile_128x64`` and
``fakeram7_64x28``) have abstract views and one typical timing and power
view, and no layout. These results rest on them and are estimates:

- timing into and out of every SRAM at SS and FF, including the engine's
  bank port, whose inputs go straight to the bank SRAM's pins
- the engine outline, sized from the SRAMs' abstract areas
- the one-cycle SRAM access behind the transform period and the 7-cycle
  shared-memory read
- the power, 14.4 mW of each engine's 19.8 mW (engine-full-17), about 2.4 mW
  for the bank and program SRAMs and 4.8 mW for each two-port data memory,
  and with it the drop on VDD_SW and VSS
- the GDS, in which the SRAMs are empty cells that DRC and LVS have not
  seen

When the SRAMs get real views, both levels must be signed off again.
