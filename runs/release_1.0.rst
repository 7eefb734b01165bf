Release 1.0
===========

Release 1.0 delivers Ricaurte-BFW in two revisions, A0 on the base targets and B0 after the hold and
transition ECO, for each of its three levels. Every figure here comes from run ``a0_b0_final``
(``runs/a0_b0_final.rst``): one ``make signoff`` from a clean checkout of commit ba82e3f, which built A0,
applied B0 and signed off both. The views come from ``make handoff`` on that build.

An earlier candidate, run ``a0_b0_signoff`` (commit 3a3d35e, ``runs/a0_b0_signoff.rst``), carried one top
clock pin at 85.5 ps against 80 ps; its views are replaced by those of ``a0_b0_final``, which differ from it
only in the top's clock balance step (commit c1820c3).

Sign-off status
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Level
     - A0
     - B0
     - Released as
   * - ``qr_slice``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signed off; release bars pass on A0 (29 passed) and B0 (30 passed)
   * - ``vector_partition``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signed off; release bars pass on A0 (29 passed) and B0 (30 passed)
   * - ``bfw_top``
     - SIGNOFF OPEN
     - SIGNOFF OPEN
     - not signed off (mutant score); views delivered

``signoff run --release`` ran on all four partition configurations (``qr_slice``, ``vector_partition`` and
their ``.b0`` files) in the checkout and build of run ``a0_b0_final``, at three cores each beside it (run
``release_bars``), and each gave SIGNOFF PASS::

   SIGNOFF PASS qr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vector_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qr_slice.b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vector_partition.b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top passes 28 of its sign-off checks in A0 and 29 in B0, and fails only the mutant score of its
testbench (25 of 30 caught against 26 in this run, 24 to 25 over the clean runs at the release commit).
The top is therefore not signed off, and the release bars were not run on it. Every own check passes on
both revisions of every level (28 in A0, 31 in B0, counted again in ``runs/c0_signoff.rst``).

Delivered
---------

- RTL frozen at commit 24b44bb, its testbench with twelve runs, and the reference model.
- For A0 and B0 of each level: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and the SDC of the
  functional and shift modes (README, section Hand-off views).
- Constraints, flow and ECO scripts that rebuild all of it from a clean checkout with ``make signoff``.
- The specification, interface, arithmetic notes, design review and integration notes in ``doc/``.

Closed in this release
----------------------

- Setup at 850 MHz at SS with 5% OCV on every level in both revisions (+62.6, +48.9 and +105.2 ps).
- Hold with 10 ps of uncertainty in B0 (+1.2, +2.1 and +2.3 ps), data slew held to 110 ps.
- B0 ECO within its caps: 1.39%, 3.13% and 2.06% of cells added, at most 0.01% moved, hold buffers 1.47%,
  5.15% and 6.31% of cell area, SLVT 1.8%, 6.8% and 0.5%.
- Clock slew at every tree pin within 80 ps at every corner (worst 62.2, 68.1 and 69.0 ps at SS).
- Clock balance between levels 16.0 ps at SS and 19.9 ps at FF, and flat timing across the hierarchy
  passing at SS and FF in both modes and both revisions (setup +40.3 ps, hold +2.8 ps in B0).
- The top's drop at the stated bump pads, 2.46% on VDD and 2.39% on VSS against 2.5%.
- Outlines within the die-area goals, utilization 54.7% and 53.3% against 54% and 52%.
- Scan shift through all 44 chains and the reset from X in both revisions.

Open
----

- Top mutant score 24 to 25 of 30 (80.0% to 83.3%, at least 85%) over the clean runs at the release
  commit: 25 in this run and in ``top_mutants_r1`` and ``top_mutants_r2``, 24 in the release check of 89eea65,
  where sign-off's set-aside proof of mutant 20 did not close within its fixed 67 s of CPU
  (``runs/release_1.0_errata.rst``). Three survivors (6, 12 and 20) are proved by our own proofs to change no
  output, three are undecided, and sign-off's own proofs run under a CPU limit that its patience setting does
  not raise, although its manual says it does; the rows are marked ``tool:`` with our own proofs standing in
  (``signoff/pending``, runs ``mutant_proofs_final`` and ``mutant_proofs_errata``). The top stays not signed
  off.
- Bench time: 34 to 43 s in this run's sign-off checks, 37 to 44 s in run ``bench_times_r1``, 60 to 73 s in
  the release check of 89eea65 and 70 s under full load in one CI run, against 40 s.
- Sign-off's DRC checks a sample of each die's windows (266 of 1,326 on the top).
- The top's drop leaves 0.04% of its VDD share in hand.
