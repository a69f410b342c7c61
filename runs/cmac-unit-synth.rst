Multiply-add alone at the slow corner
=====================================

Run ``cmac-unit-synth`` synthesized the lane's multiply-add unit
(``gorai_cmac``) by itself, before the engine was complete, to judge whether
its three stages fit 1,176 ps at SS (0.63 V, 100 C) with the LVT and RVT
cells. The unit was the version with full 16-bit products in stage M1. Inputs
arrived 60 ps after the clock and outputs were due 100 ps before it, with the
5% derate and 35 ps of setup uncertainty of the engine's constraints. The SRAM
views play no part here.

Synthesis met the clock with 2 ps to spare by its layout estimate, building
for area (3,169 cells, 339 flops). It reported that a build for speed would
leave about 338 ps. The latest path ran from the A operand through the -j
negation and select into the 16 x 16 product and the M1 register. The
forwarding loop (result register, select, 36-bit add, halving, result
register) closed with 6 ps to spare in the same area-first build.

========================== =============== ==========
Path                       Logic depth     Slack (ps)
========================== =============== ==========
A operand to M1 product    30 cells        +2
M1 products to M2 merge    27 cells        +3
M2 to result (loop)        28 cells        +6
========================== =============== ==========

The unit has since moved to byte-half products in M1. In the placed engine of
run ``engine-place-c172638`` the worst path is still inside the multiply-add,
from a lane operand register to an M1 partial-product register, with 58 ps to
spare. Nothing failed, and no layout was made of the unit alone.
