C0 sign-off
===========

Run ``c0_signoff`` is ``make signoff SIGNOFF_REVISIONS=c0 SIGNOFF_FLAGS=--record`` from a clean clone of
commit e5474f2, with an empty build folder, on 15 cores. It built A0 of every level to GDS, the B0 ECO and the
C0 ECO (the slices copied, the vector partition patched, the top on the partitions' C0 views), then ran the
whole sign-off of each level's C0 configuration and our own checks on C0. It started at 07:16 UTC and ended
at 08:29 UTC (73 minutes), with the release runs of the two partitions beside its last hour.

The A0 and B0 layouts that it built are bit for bit those of run ``a0_b0_final`` (the DEFs of all six compare
equal), so their verdicts stand from that run and were not signed off again here. The vector partition's C0
layout is the one that run ``c0_eco`` recorded. Verdicts, from ``build/checks/revisions.txt``::

   c0 SIGNOFF PASS qr_slice.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.c0)
   c0 SIGNOFF PASS vector_partition.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.c0)
   c0 SIGNOFF OPEN bfw_top.c0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.c0)
   c0 own checks: 34 passed, 0 failed

The last line was wrong. Its counter took only verdict lines with a space after PASS or FAIL, and two own
checks end theirs in a colon: ``C0 KEPT PASS: 5 C0 files equal to B0's`` and ``C0_EQUIVALENCE FAIL: exit 2``
(our proof of the vector partition against the patched RTL, which ended with no answer, as in run
``c0_eco``). Counted again from the summary, C0 has 36 own checks passed and 1 failed. The counter now takes
both forms. ``make`` ended with exit status 2 (``signoff.mk:187: signoff] Error 1``), because the top is OPEN
and one own check failed.

The top is OPEN on its mutants only: 25 of 30 caught, against 26, with survivors ``qr_rsqrt.sv:228``,
``qr_weight_scale.sv:252``, ``stacker.sv:286`` (B0's line 280), ``qr_pivot_weight.sv:59`` and
``cfg_decoder.sv:190``, all survivors of A0 and B0 (``signoff/pending``, ``bfw_top.c0:mutants``). The control
draw caught 17 of 20.

Figures
-------

================================================ ==============================================
Figure (slice / vector / top)                     C0
================================================ ==============================================
Setup slack at SS                                 +62.6 / +48.9 / +105.5 ps
Hold slack, worst corner (10 ps uncertainty)      +1.2 / +1.6 / +2.3 ps (all at FF)
Worst data slew, sign-off (110 ps)                104.3 / 103.3 ps
Static IR drop                                    0.33% / 0.28% / 2.46% (VDD at the bump pads)
Power on the workload                             36.6 / 68.1 / 216.8 mW
Lines / branches covered                          98.1 / 99.5 / 98.8% and 96.6 / 98.6 / 97.6%
Mutants, all / control                            90 / 86.7 / 83.3% and 95 / 90 / 85%
Bench, twelve runs                                33.2 / 29.2 / 26.3 s
Cells added / moved against B0                    0 / 379 / 0 and 0 / 1 / 0
Flat timing, setup / hold (SS and FF, two modes)  +40.3 / +2.8 ps
Clock balance, SS / FF                            15.8 / 19.7 ps
Clock slew, SS (own check)                        62.2 / 68.4 / 69.0 ps
Top's own nets, data slew at SS                   94.0 ps
Utilization (own check)                           54.9% / 54.2%
Hold-buffer share / SLVT share                    1.47 / 5.14 / 6.31% and 1.8 / 6.8 / 0.5%
Scan shift                                        44 chains, 52,860 flops
DRC windows checked                               36 of 168 / 65 of 324 / 266 of 1,326
================================================ ==============================================

Earlier C0 runs
---------------

The first sign-off of each C0 configuration (run ``c0_first_signoff``) ran in a working build that held the
released layouts, on commits de7d497 (slice), 9ac6313 (vector partition) and 00726ff (top), before the fixes
below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Configuration
     - Result
     - Cause
     - Fix
   * - ``qr_slice.c0``
     - 27 passed; frozen, goals and record failed
     - ``error run: frozen.start is the final layout itself``: the slice's C0 DEF is B0's file, and
       sign-off refuses a start equal to the final layout. With no comparison the goals on moved cells had
       no figure.
     - The slices' and the top's [frozen] tables start from B0's routed netlist, which passes frozen with no
       cell added; our own ``c0-kept`` and ECO counts hold the DEF, netlist and GDS equal to B0's.
   * - ``vector_partition.c0``
     - 27 passed; equiv, frozen and record failed
     - ``72 of 9362 registers' next states are undecided: u_normalizer.u_core.u_multiply.g_split.high_q[12]``
       and more, against the flat resynthesis of the patched RTL; and ``frozen.except names that match no
       change: u_stacker.row_?_q*``.
     - The reference netlist is A0's synthesis with the patch joined (``runs/c0_eco.rst``), which passes
       equiv in 38 s; patience 4 (72 undecided) and a synthesis with A0's operator choices (59) did not. The
       exception names the three row registers with ``*`` only.
   * - ``bfw_top.c0``
     - 28 passed; mutants, levels and record failed
     - 24 of 30 caught. A new survivor, ``feed_mute.sv:20: u_vector.u_stacker.u_feed_mute.mute[19] stuck at
       0``: no case muted port 19 beside live ports. ``levels`` failed as the vector partition's own run had.
     - Case ``mute_most`` mutes the 24 ports that ``mute_several`` leaves live, so the bench fails with any
       one mute bit ignored; the top's mutants check then caught 25 of 30 (the survivors of A0 and B0).

Own checks on C0 in that build (``make signoff-own REV=c0``, 2 min) all passed: flat timing +40.3 ps setup and
+2.8 ps hold, clock balance 15.8 and 19.7 ps, scan shift through all 44 chains with 52,860 flops (chain 2 of
the vector partition at 1,178), and the reset from X on the patched RTL and the C0 netlists.

What was not run
----------------

A0 and B0 were not signed off again in this run. The equivalence tool's proof of the C0 netlist against the
patched RTL ends with no answer (``signoff/pending``, ``own:vector_partition:c0_equivalence``; it passes since
commit 29ae4da, ``runs/c0_equivalence.rst``). DRC ran on
sign-off's sample of windows only.
