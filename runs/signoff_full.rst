Whole sign-off of A0, B0 and C0
===============================

Run ``signoff_full`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 38755fc with an
empty build folder on 15 cores, with the default ``SIGNOFF_REVISIONS = a0 b0 c0``. It built A0 of every level
to GDS, then the B0 ECO and the C0 ECO of each, and ran the whole sign-off of every level and our own checks
after each revision's build: A0 from 09:32 to about 10:40, B0 to about 11:40 and C0 to 12:53 UTC (3 hours 21
minutes). The equivalence trials of ``runs/c0_equivalence.rst`` ran beside its A0 part (four to six threads)
and a CI run beside the end of B0 and the start of C0; nothing else ran.

``make`` printed, from ``build/checks/revisions.txt``::

   a0 SIGNOFF PASS qr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (qr_slice)
   a0 SIGNOFF PASS vector_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (vector_partition)
   a0 SIGNOFF OPEN bfw_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record (bfw_top)
   a0 own checks: 28 passed, 0 failed
   b0 SIGNOFF PASS qr_slice.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.b0)
   b0 SIGNOFF PASS vector_partition.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.b0)
   b0 SIGNOFF OPEN bfw_top.b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.b0)
   b0 own checks: 31 passed, 0 failed
   c0 SIGNOFF PASS qr_slice.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.c0)
   c0 SIGNOFF PASS vector_partition.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.c0)
   c0 SIGNOFF OPEN bfw_top.c0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.c0)
   c0 own checks: 30 passed, 1 failed

``make`` ended with exit status 2, since the top is OPEN in each revision. The C0 failure is our equivalence
proof of the vector partition (``C0_EQUIVALENCE FAIL: exit 2``), with the hints of commit 38755fc. Each
count takes the build's lines of its revision as well: C0's 30 passes are 29 own checks and the C0 ECO's
change count (in run ``c0_signoff``, which built A0 and B0 under C0, the same count was 36).

The layouts are bit for bit those of the earlier runs: all six A0 and B0 DEFs equal those of run
``a0_b0_final`` and all three C0 DEFs those of run ``c0_signoff``. ``--record`` rewrote ``runs/signoff.csv``
with the same 139 figures, so the targets in the README hold for this run as well.

The top's mutants
-----------------

The top is OPEN on its mutants alone in each revision, 25 of 30 caught (83.3%, against 85%), the control
draw 17 of 20:

======== ================================================================================================
Revision Survivors
======== ================================================================================================
A0       ``qr_rsqrt.sv:228``, ``qr_weight_scale.sv:252``, ``stacker.sv:280``, ``qr_pivot_weight.sv:59``,
         ``clock_gate.sv:9``; ``cfg_decoder.sv:190`` set aside
B0       the same as A0
C0       ``qr_rsqrt.sv:228``, ``qr_weight_scale.sv:252``, ``stacker.sv:286``, ``qr_pivot_weight.sv:59``,
         ``cfg_decoder.sv:190`` (survived, not set aside)
======== ================================================================================================

These are the survivors of the earlier runs, and the ``tool:`` rows of ``signoff/pending`` stand, tried
again here on sign-off 1.6d: every proof still runs under ``prlimit --cpu=20`` and the set-aside proof under
``--cpu=67`` (``mutants/proofs/*.log.cmd``).

Bench time
----------

Sign-off's bench check (``rtl_simulation_s`` in each ``report.json``) timed the twelve runs at 37.2 / 45.8 /
36.2 s in A0, 34.3 / 40.0 / 38.2 s in B0 and 48.3 / 43.5 / 47.2 s in C0 (slice / vector / top), against 40
s; the C0 slice's check ran beside the CI run. These are added to ``own:bfw_top:bench_time``.

After the run
-------------

Commits 29ae4da and eba245f changed the C0 equivalence proof's hints and the declaration order of sign-off's
C0 reference netlist (``runs/c0_equivalence.rst``). In the same build, pulled to 29ae4da:

- Run ``c0_own_final``: ``make signoff-own REV=c0`` after ``eco_synth.v`` was written again: all 30 C0 own
  checks pass, the equivalence proof among them (``C0_EQUIVALENCE PASS: exit 0``, 2,695 compare points,
  12 s).
- Run ``vp_c0_equiv_final``: ``signoff run signoff/vector_partition.c0.toml --only equiv,gatesim`` on the new
  reference netlist: equiv passed 6 of 6 items in 32 s, gatesim 24 of 24 in 211 s (SIGNOFF PARTIAL, as
  ``--only`` gives).

Neither change touches a layout, a view or any other input of sign-off.
