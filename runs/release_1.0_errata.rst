Release 1.0 errata
==================

Top mutants, repeated on the release commit
-------------------------------------------

A clean-checkout ``make signoff`` of the release commit 89eea65 on another machine of the project's kind
(reported with Release 1.0's errata) gave the top 24 of 30 caught in A0 and in B0, where run
``a0_b0_final`` had 25. Its survivors were mutants 6, 8, 12, 15 and 29, as in ``signoff/pending``, and
mutant 20 as well::

   rtl/top/cfg_decoder.sv:190: u_cfg_decoder.commit_wait stuck at 1 in '~commit_wait', in the logic of
   u_cfg_decoder.cfg_discard

We ran the top's mutants check alone twice on 89eea65 from a clean clone, each with an output folder of its
own, side by side with 6 cores each: ``signoff run signoff/bfw_top.toml --only mutants -j 6 --out
build/signoff/mutants_N`` (runs ``top_mutants_r1``, 705 s, and ``top_mutants_r2``, 679 s), and read the
verdicts, the proof logs and the runs of both, and the ``mutants/mutants.csv`` of ``a0_b0_final``, whose
build is still on this machine.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``a0_b0_final``
     - ``top_mutants_r1``
     - ``top_mutants_r2``
     - release check
   * - Caught, all mutants
     - 25 of 30
     - 25 of 30
     - 25 of 30
     - 24 of 30
   * - Survivors
     - 6, 8, 12, 15, 29
     - 6, 8, 12, 15, 29
     - 6, 8, 12, 15, 29
     - 6, 8, 12, 15, 20, 29
   * - Mutant 20
     - set aside
     - set aside
     - set aside
     - survived
   * - CPU time of mutant 20's set-aside proof
     - 48.9 s
     - 18.7 s
     - 20.9 s
     - not available here
   * - Control mutants
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 17 of 20

No run caught mutant 20 in any of them: its verdict is "set aside", which sign-off gives only to a survivor
of all twelve runs. The bench is therefore deterministic for this mutant, and the difference lies in
sign-off's analysis of survivors. For each survivor sign-off runs a property proof on the mutated design
(``mutants/proofs/spread20.log``, with ``spread20.log.cmd`` starting ``prlimit --cpu=67``), and sets the
mutant aside and draws another (mutant 30) when that proof closes in time. It closed in 48.9 s of CPU
in ``a0_b0_final``, which ran beside other builds, and in 18.7 and 20.9 s here. The proof has a fixed CPU
limit, and the time that it needs varies by more than a factor of two with the machine's load, so on a
slower or busier machine it runs out and mutant 20 stays a survivor, which gives 24 of 30. That is a
property of sign-off's check, not of the design or the bench, and it is now part of the ``tool:`` rows of
``signoff/pending``.

By reading, mutant 20 changes no output: ``packet_done`` clears ``packet_open`` and sets ``commit_wait``
in the same cycle, and no header is taken while ``commit_wait`` is set, so ``packet_open`` is 0 whenever
``commit_wait`` is 1 and the term's ``~commit_wait`` never decides ``cfg_discard``. Our own proof now stands in
for it as for 6 and 12: ``tests/mutants/20_cfg_decoder_discard_while_committing.patch`` is listed in
``tests/mutants/proofs.txt``, and ``make mutant-proofs`` proved it at the scope of ``cfg_decoder`` from a
zero start in 0.8 s (run ``mutant_proofs_errata``, recorded in ``runs/mutant_proofs.rst``).

Other observations from the two runs:

- The other proofs behave as before: each ``proofN.log.cmd`` still starts ``prlimit --cpu=20`` and each
  ``proofN.log`` is empty, so sign-off's equivalence proofs still decide none of the top's survivors.
  Run ``top_mutants_p30`` tried the ``tool:`` row again on sign-off 1.6d with ``patience = 30`` in a copy of
  the top's configuration outside the tree (683 s): 25 of 30 with the same survivors, mutant 20 set aside
  after 18.0 s, and still ``prlimit --cpu=20`` on every proof and ``--cpu=67`` on every set-aside proof.
  Sign-off's note names the rule: "set aside by rule, without proof, and redrawn: 20".
- The two runs drew one different control mutant as a replacement (``qr_sequencer.sv:1052`` in
  ``top_mutants_r1`` where ``top_mutants_r2`` and ``a0_b0_final`` have ``normalizer.sv:293``), and the
  control mutant proved equivalent took number 104 in one run and 103 in the other. Both runs caught 17 of
  20 control mutants.
- A caught mutant's run column names the first run that failed, which can differ between runs of the
  check (``norm_round.sv:20`` was caught first by ``reset_core`` in one run and by ``random`` in the other).

The top's score over the clean runs at the release commit is therefore 24 to 25 of 30 (80.0% to 83.3%,
at least 85%) in both revisions, and the top stays not signed off.

Exit status of make signoff
---------------------------

``make signoff`` ends with exit status 2, as GNU make gives for any failed recipe. The recipe itself exits 1
(``make: *** [signoff.mk:173: signoff] Error 1`` at 89eea65) because the summary's closing step fails every
revision in which a level is not SIGNOFF PASS, and OPEN is not PASS. ``runs/a0_b0_final.rst`` said exit 1
and now says this.

Bench time
----------

Sign-off's bench check prints the runs' total only when it is over 40 s, and gives it in ``report.json``
(``rtl_simulation_s``) every time. Run ``bench_times_r1`` ran the bench check alone on each of the six A0 and
B0 configurations of 89eea65, one after another, with other work on the machine (load average 2 to 7 of 15
cores): ``signoff run signoff/LEVEL.toml --only bench --out build/signoff/bench_LEVEL``.

============================= ========== ==========
Configuration                 A0         B0
============================= ========== ==========
qr_slice                      43.4 s     41.9 s
vector_partition              42.3 s     37.3 s
bfw_top                       40.8 s     43.5 s
============================= ========== ==========

The release check of 89eea65 printed 61, 73 and 60 s in A0 and 65, 65 and 67 s in B0, and run
``a0_b0_final`` gave 34.2 to 43.1 s. On this kind of machine the twelve runs take 32 to 73 s against the 40 s
that sign-off asks for, and ``own:bfw_top:bench_time`` in ``signoff/pending`` states that range.
