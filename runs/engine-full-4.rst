Engine sign-off with the sharper bench
======================================

Run ``engine-full-4`` repeated the engine's whole sign-off on the layout of
``engine-route-6`` after three changes: the engine's design file runs
``forward_hazard`` and ``program_fault`` beside the workload, the hazard
program saturates both ways and loads registers behind older writes, and
power is taken over the workload's full-issue window (38,718 to 39,178 ns).

=================== ============= =============
Figure              engine-full-3 engine-full-4
=================== ============= =============
setup slack (ns)    +0.014        +0.014
hold slack (ns)     -0.0005       -0.0005
IR drop, VDD (%)    1.02          1.03
power (mW)          18.58         19.97
mutants, all        24 of 30      28 of 30
mutants, control    16 of 20      17 of 20
lines, branches (%) 94.9, 94.3    99.5, 99.3
verdict             FAIL          FAIL
=================== ============= =============

The verdict failed only because the pending row for the mutant bar no longer
covered a failure (``nothing fails under the pending row
gorai_engine:mutants:all: remove the row``). The row is removed, so the same
layout now stands open on the drop and the bank port's hold, which
``signoff/pending`` lists. The window's power is 7% above the whole run's,
as finding R10 expects. The run was not repeated after the row was removed.
