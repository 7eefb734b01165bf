Release 1.1
===========

Release 1.1 adds revision C0 to release 1.0. In C0 a port whose PA limit is 0 is muted: the stacker feeds the
slices zero for that port's element of every vector, the QR solves over the live ports, and the weights are
the zero-forcing solution over them, scaled as in B0 (*Interface specification*, section Muted ports). No
port, latency or rate changes. C0 is a functional ECO on each level's routed B0 layout: the slices keep B0's
layouts, the vector partition takes 318 patch cells and 61 repair cells (run ``c0_eco``), and the top keeps
B0's layout with the vector partition's C0 views and GDS.

Sign-off
--------

Run ``c0_signoff`` (``runs/c0_signoff.rst``): ``make signoff SIGNOFF_REVISIONS=c0 SIGNOFF_FLAGS=--record`` from a
clean checkout of e5474f2, 73 minutes. Its A0 and B0 layouts are bit for bit those of release 1.0 (run
``a0_b0_final``), whose A0 and B0 verdicts stand::

   c0 SIGNOFF PASS qr_slice.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.c0)
   c0 SIGNOFF PASS vector_partition.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.c0)
   c0 SIGNOFF OPEN bfw_top.c0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.c0)
   c0 own checks: 34 passed, 0 failed

The own-check count of that line missed two verdicts that end in a colon; counted again, C0 has 36 own
checks passed and one failed, our equivalence proof of the vector partition against the patched RTL
(``runs/c0_signoff.rst``).

The release bars (``signoff run signoff/LEVEL.c0.toml --release``, run ``release_bars_c0``, in the same
checkout and build)::

   SIGNOFF PASS qr_slice.c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vector_partition.c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top passes every sign-off check in C0 but its mutant score (25 of 30 caught against 26), as in A0 and B0,
and is released as not signed off. The release bars were not run on it.

Delivered
---------

- Revision C0 of every level: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and the SDC of the
  functional and shift modes. ``make handoff`` wrote the 27 C0 views beside the 54 of A0 and B0 in the
  ``c0_signoff`` checkout and build (``build/handoff/c0/LEVEL``). The slices' views are B0's.
- The vector partition's C0 layout picture, ``runs/vector_partition_c0_routed.png``.
- The C0 patches to RTL, model, bench and cases (``eco/c0/``), which ``make c0-source`` applies to a copy,
  the unit testbenches of the two changed units, and the ECO scripts (``flow/c0/``).
- The C0 rule in the interface specification, the arithmetic notes, the design specification (section Late
  change C0), the design review (C1 to C3) and the integration notes.

Figures
-------

================================================ ==================================================
Figure (slice / vector / top)                     C0
================================================ ==================================================
Setup at SS, 5% OCV, 35 ps                        +62.6 / +48.9 / +105.5 ps
Hold, 10 ps uncertainty                           +1.2 / +1.6 / +2.3 ps
Flat timing, setup / hold                         +40.3 / +2.8 ps
Clock balance, SS / FF                            15.8 / 19.7 ps
Clock slew, SS                                    62.2 / 68.4 / 69.0 ps
Worst data slew in sign-off (110 ps)              104.3 / 103.3 ps; top's own nets 94.0 ps
Static IR drop                                    0.33% / 0.28% / 2.46%
Cells added / moved against B0                    0 / 379 / 0 and 0 / 1 / 0
Hold-buffer share / SLVT share                    1.47 / 5.14 / 6.31% and 1.8 / 6.8 / 0.5%
Mutants caught, all modules                       90% / 86.7% / 83.3%
Bench, twelve runs                                33.2 / 29.2 / 26.3 s
Weight error of muted jobs, worst / median        -52.5 / -70.6 dB over the live ports
================================================ ==================================================

Open
----

- Top mutant score 25 of 30 (24 to 25 over the clean runs of release 1.0), the ``tool:`` rows of
  ``signoff/pending``; our own proofs stand in for three survivors.
- The equivalence tool's proof of the vector partition's C0 netlist against the patched RTL ends with no
  answer (``own:vector_partition:c0_equivalence``). Sign-off proves the layout against its reference netlist
  and compares it with the patched RTL.
- A0 and B0 were not signed off again in the C0 run; one clean ``make signoff`` of all three revisions is
  still to be recorded.
- Sign-off's DRC checks a sample of each die's windows.

Closed after the release
------------------------

- Our equivalence proof of the vector partition's C0 netlist against the patched RTL passes since commit
  29ae4da (runs ``c0_equiv_make`` and ``c0_own_final``, ``runs/c0_equivalence.rst``); the delivered
  netlist is unchanged.
- One clean ``make signoff`` of commit 38755fc built and signed off A0, B0 and C0 (run ``signoff_full``,
  ``runs/signoff_full.rst``): both partitions SIGNOFF PASS in every revision, the top OPEN on its mutants
  (25 of 30) in every revision, with the same layouts and figures as the runs above.
