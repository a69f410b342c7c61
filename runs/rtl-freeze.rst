RTL freeze
==========

The RTL is frozen at commit dd0bddb ("Give s_in_ready and the ring input a
reset synchronizer of their own"). From here on, a change under ``rtl/`` needs
a reason from a report, a review or a failing test, and its commit names that
reason.

One change came after the freeze. Commit 331f616 arms the engine's two
assertions only after a reset has been seen, because the gate-level runs of
``top-full-2`` failed from random starts on the power-up state. The
assertions are not synthesized, so the netlists and layouts stay valid.

The outlines below follow from the frozen RTL. The engine's outline is sized
from the area of its scan netlist at 52% utilization (the floorplan reads
52.4%), and the top's die from two rows of four engines around the spine.

============================== ====================== ===========================
Figure                         Value                  Run
============================== ====================== ===========================
engine cells, synthesized      19,730                 engine-full-3
engine registers               5,991                  engine-full-3
engine die                     101.736 x 101.790 um   engine-full-3
engine die area                10,355.7 um2           engine-full-3
engine core                    99.576 x 99.630 um     engine-full-3
engine utilization, floorplan  52.4%                  project check ``check-area``
engine utilization, routed     56.7%                  engine-full-3
top cells of its own           33,230                 top-place-c172638
top die                        441.558 x 272.700 um   top-route-6
channels between engines       8.57 to 8.71 um        project-checks-1
============================== ====================== ===========================

The engine's count is below the plan's estimate of 27,000 and the top's
above its 17,000; the plan gives the reasons. Both stay under the ceilings of
the limits (54,000 and 34,000). The SRAMs have typical-only abstract views,
so every figure of a path through them is an estimate.
