Landing checks from a clean checkout
====================================

Run ``ci-fresh-clone`` took a clean clone of commit f39cbd5 with an empty
``build/`` and an empty home, and ran ``.ci/run`` (``make ci``) with four
cores a sign-off run, beside other work on the machine. It took 20 minutes
of wall time, most of it the top's mutant run.

==================================== ======================================
Step                                 Result
==================================== ======================================
top: lock, design, bench             passed (15 of 15 bench items)
top: coverage                        passed (lines and branches over 90%)
top: mutants                         passed, 27 of 30 and 17 of 20 (1,195 s)
engine: lock, design, bench          passed (tested as dut.u_engine_0 to 7)
engine: coverage                     passed
engine: mutants                      failed, 24 of 30 (85% asked) and 16 of 20
engine flow through placement        passed, landing checks in three modes
equivalence, RTL to placed netlist   both proofs passed
early checks, engine (placed DEF)    PARTIAL, lock, placement, sdc,
                                     constrained and exceptions passed
early checks, top (synthesized)      PARTIAL, lock, sdc, constrained and
                                     exceptions passed
floorplan and scan targets           passed (52.4% at the floorplan)
==================================== ======================================

The engine's mutant check ran the workload run alone. Its survivors sat in
the write-back's saturation, the twiddle load's wait, the register port and
the fault logic, which the workload never reaches. The engine's design file
now also runs ``forward_hazard`` and ``program_fault``, and the hazard
program saturates both ways and loads registers behind older writes; the
survivors' record is in ``doc/verification.rst``.

The top's early check reads a netlist synthesized in CI with the engine as a
block of RTL ports, so paths into and out of the engines were not judged
there. Both early checks are judged in full by the whole runs.
