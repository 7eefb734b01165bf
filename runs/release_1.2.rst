Release 1.2
===========

Release 1.2 adds revisions D0 and D1 to release 1.1. D0 puts groups of spare cells into the free sites of
every level's routed C0 layout, so that a fix found once the base masks exist costs metal masks only
(``runs/d0_spares.rst``). D1 is the first such fix: the top's decoder takes a group word of type 4'hF as an
idle word (*Interface specification*, sections Group and configuration words and Configuration packets),
built from nine spare cells on M1 to M4 and V1 to V3 alone (``runs/d1_idle_word.rst``). No port, latency or
rate changes. The partitions' D1 files are their D0 files.

The release run
---------------

Run ``signoff_full_1.2`` is ``make signoff SIGNOFF_FLAGS=--record`` with the default ``SIGNOFF_REVISIONS = a0
b0 c0 d0 d1``, started at 18:45 UTC from a clean clone of commit 6b820cb with an empty build folder on 15
cores. At 19:14, while A0's vector partition was being signed off, the clone was fast-forwarded to af7de29,
which changes only the D1 ECO script (``flow/d1/idle_word.tcl``, first read at D1's ECO stage); no file read
before then differs between the two commits, and every stage is redone on a change of its inputs' content.
It built every revision to GDS, signed off every level after each revision's build and ran our own checks,
A0 to D1 in 205 minutes (to 22:10). Nothing else ran on the machine but a partial sign-off of the D1 top
during A0 (run ``d1_branch_checks``).

``make`` printed, from ``build/checks/revisions.txt`` (times are wall time and the summed memory of the run's
processes at their peak)::

   a0 SIGNOFF PASS qr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (qr_slice)
   a0 SIGNOFF PASS vector_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (vector_partition)
   a0 SIGNOFF OPEN bfw_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record (bfw_top)
   a0 own checks: 28 passed, 0 failed
   a0 time build 460 s, peak 1.4 GB
   a0 time qr_slice 533 s, peak 20.6 GB
   a0 time vector_partition 559 s, peak 20.1 GB
   a0 time bfw_top 1184 s, peak 17.5 GB
   b0 SIGNOFF PASS qr_slice.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.b0)
   b0 SIGNOFF PASS vector_partition.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.b0)
   b0 SIGNOFF OPEN bfw_top.b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.b0)
   b0 own checks: 31 passed, 0 failed
   b0 time build 321 s, peak 1.5 GB
   b0 time qr_slice.b0 690 s, peak 22.6 GB
   b0 time vector_partition.b0 583 s, peak 18.0 GB
   b0 time bfw_top.b0 1023 s, peak 17.3 GB
   c0 SIGNOFF PASS qr_slice.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.c0)
   c0 SIGNOFF PASS vector_partition.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.c0)
   c0 SIGNOFF OPEN bfw_top.c0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.c0)
   c0 own checks: 31 passed, 0 failed
   c0 time build 303 s, peak 1.4 GB
   c0 time qr_slice.c0 565 s, peak 22.7 GB
   c0 time vector_partition.c0 668 s, peak 19.4 GB
   c0 time bfw_top.c0 973 s, peak 17.6 GB
   d0 SIGNOFF PASS qr_slice.d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.d0)
   d0 SIGNOFF PASS vector_partition.d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.d0)
   d0 SIGNOFF OPEN bfw_top.d0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.d0)
   d0 own checks: 37 passed, 0 failed
   d0 time build 327 s, peak 1.3 GB
   d0 time qr_slice.d0 591 s, peak 23.8 GB
   d0 time vector_partition.d0 595 s, peak 22.2 GB
   d0 time bfw_top.d0 943 s, peak 18.3 GB
   d1 SIGNOFF FAIL bfw_top.d1 (not signed off): 26 passed; failed: gatesim, size, equiv; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.d1)
   d1 own checks: 33 passed, 0 failed
   d1 time build 265 s, peak 0.9 GB
   d1 time bfw_top.d1 979 s, peak 17.6 GB
   wall time 205 min

``make`` ended with exit status 2: the top is OPEN in every revision, and its D1 sign-off failed. That
failure was ours: ``make d1-all`` did not build the synthesis of the patched top, which the D1 sign-off reads
as its synthesized netlist, and which until then only the own checks built (after the sign-off), so size,
equiv and gatesim found no file. Commit 9dd17f0 adds it to ``d1-all``. In the same checkout, fast-forwarded to
9dd17f0, with that synthesis deleted, ``make signoff SIGNOFF_REVISIONS=d1 SIGNOFF_FLAGS=--record`` rebuilt it
in its build step and signed off D1 again (run ``signoff_d1_1.2``)::

   d1 SIGNOFF OPEN bfw_top.d1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.d1)
   d1 own checks: 33 passed, 0 failed
   d1 time build 20 s, peak 0.2 GB
   d1 time bfw_top.d1 945 s, peak 17.6 GB
   wall time 19 min

Every layout is bit for bit that of the earlier runs: the A0, B0 and C0 DEFs of every level equal those of
run ``signoff_full`` (and so of releases 1.0 and 1.1), the D0 DEFs those of run ``d0_eco`` and the D1 DEF that
of run ``d1_eco_branch``. ``--record`` left ``runs/signoff.csv`` as it was for A0 to D0.

Release bars
------------

Run ``release_bars_1.2`` is ``signoff run signoff/CONFIG.toml --release --out build/signoff_release_1.2/CONFIG``
on the partitions' configurations of every revision, one after another in the release run's checkout (at
9dd17f0) and build, from 22:35 to 23:59 UTC, with CI and ``make handoff`` beside the first ones. Each passed the
release bars:

=========================== ==================================================== =========== ===========
Configuration               Verdict                                              Wall time   Largest
=========================== ==================================================== =========== ===========
``qr_slice.d0``             SIGNOFF PASS qr_slice.d0: 30 passed                  10 min 53   8.7 GB
``vector_partition.d0``     SIGNOFF PASS vector_partition.d0: 30 passed          10 min 34   9.2 GB
``qr_slice.c0``             SIGNOFF PASS qr_slice.c0: 30 passed                  9 min 23    7.6 GB
``vector_partition.c0``     SIGNOFF PASS vector_partition.c0: 30 passed          11 min 7    8.9 GB
``qr_slice.b0``             SIGNOFF PASS qr_slice.b0: 30 passed                  11 min 4    9.0 GB
``vector_partition.b0``     SIGNOFF PASS vector_partition.b0: 30 passed          11 min 10   9.4 GB
``qr_slice``                SIGNOFF PASS qr_slice: 29 passed                     9 min 7     7.2 GB
``vector_partition``        SIGNOFF PASS vector_partition: 29 passed             10 min 13   7.9 GB
=========================== ==================================================== =========== ===========

Largest is the largest single process (``/usr/bin/time -v``). A0 has no frozen table, hence 29 checks.

The top is OPEN on its mutant score in every revision and was not put to the release bars.

Spare cells
-----------

From run ``d0_eco``, which the release run repeats bit for bit (``runs/d0_spares.rst``, pictures
``runs/*_d0_spares.png``):

======================== =========== ================== ========= ========= =========== ===================
Level                    Groups      Spare cells        Share     Reach     Mean reach  Cap
======================== =========== ================== ========= ========= =========== ===================
``qr_slice`` (4 copies)  63 (21 c.)  819                1.57%     19.1 um   9.8 um      2%
``vector_partition``     62 (10 c.)  806                1.67%     18.6 um   10.6 um     2%
``bfw_top``              85 (7 c.)   1,105              7.09%     19.2 um   9.1 um      8%
======================== =========== ================== ========= ========= =========== ===================

Groups marked c. were added over the control logic at 12.5 um; reach is the worst distance from a standing
cell to every cell of its nearest whole group (limit 20 um). A group is one SDFHx1, two NAND2x1, two NOR2x1,
two INVx1, a BUFx2, an AOI22x1, an OAI22x1, an XOR2x1 and an HB1xp67, with its own TIELOx1. Nothing standing
moved, and no repair cell was needed.

The D1 patch
------------

``eco/d1/rtl.patch`` keeps the idle flag in the standing register ``word_decision_ok``, and the held word's
drop term gains "and not idle". ``flow/d1/idle_word.tcl`` builds it from nine spare cells of groups 43 and
51: two NOR2 decode the type, two AOI22 and two inverters give "decision or idle" and "check or idle", and two
NAND2 and an inverter give "neither payload nor idle". Three standing pins change net. 22 nets are rewired on
M1 to M4 and V1 to V3; no cell is added, removed or moved, the fill stays, every layer from V4 up is as D0
drew it, and the seven standing nets that only gain a pin keep all their D0 wiring (``make LEVEL=bfw_top
d1-metal-only``). Two untouched nets were moved in part on M2 to M4 to make way. The worst paths into the three
registers that the change feeds (``make d1-paths``, ps):

=========================== ============= ============= ============= =============
Register (D pin)            Setup SS, D0  Setup SS, D1  Hold FF, D0   Hold FF, D1
=========================== ============= ============= ============= =============
``word_decision_ok``        +580.0        +576.3        +35.2         +39.4
``packet_open``             +578.2        +578.0        +36.3         +36.3
``cfg_discard``             +545.8        +544.8        +31.1         +31.2
=========================== ============= ============= ============= =============

Figures
-------

From the release run (D1 from run ``signoff_d1_1.2``); figures are given for the slice, the vector partition
and the top. D1's partitions are D0's.

================================================ ============================== ==============================
Figure                                           D0                             D1 (top)
================================================ ============================== ==============================
Whole sign-off                                   PASS / PASS / OPEN (mutants)   OPEN (mutants)
Setup at SS, 5% OCV, 35 ps                       +62.6 / +48.9 / +105.4 ps      +105.4 ps
Hold, 10 ps uncertainty                          +1.2 / +1.6 / +2.2 ps          +2.2 ps
Flat timing, setup / hold, SS and FF, both modes +40.3 / +2.8 ps                +40.3 / +2.8 ps
Clock balance between levels, SS / FF            15.7 / 19.7 ps                 15.7 / 19.7 ps
Clock slew at every tree pin, SS (80 ps)         62.2 / 68.4 / 69.0 ps          69.0 ps
Top's own data slew, SS (110 ps)                 94.0 ps                        94.0 ps
Static IR drop (0.5% / 0.5% / 2.5%)              0.33% / 0.28% / 2.46%          2.46%
Utilization without / with unused spares         54.9 / 54.2%; 55.6 / 54.8%     D0's
Cells added against the revision before          819 / 806 / 1,105 spares       0 (9 spares used)
Cells moved, removed or resized                  0                              0
Hold-buffer share of cell area                   1.47 / 5.14 / 6.31%            6.30%
SLVT share of cells                              1.8 / 6.8 / 0.5%               0.5%
Top power on the workload                        216.8 mW                       216.8 mW
Burst of 18 subbands (14,000 cycles)             11,913 cycles                  11,855 with idle words
Mutants caught, all modules (85%)                90% / 86.7% / 83.3%            83.3%
Bench, twelve runs (40 s)                        27.2 / 26.1 / 26.0 s           32.8 s; 28.5 s in the rerun
================================================ ============================== ==============================

Every own check of D0 (37) and D1 (33) passed in the release run, among them the spare reach, the D0
netlists against C0's and the D1 netlist against the patched RTL (EQUIVALENT, the spare flops alone
unpaired), scan shift through all 44 chains of the D0 and D1 netlists with the spare flops outside every chain,
the reset from X, and the metal-only check. Whole sign-off runs took 9 to 20 minutes each, with a summed memory
peak of 17.3 to 23.8 GB.

Delivered
---------

- Revisions D0 of every level and D1 of the top: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF
  and the SDC of the functional and shift modes. ``make handoff`` wrote them in the release run's checkout and
  build (``build/handoff/REV/LEVEL``, 9 files each, 135 in all for A0 to D1 of every level; the partitions' D1
  views are their D0 views).
- The D1 patches to RTL, model, bench and cases and the decoder's unit bench (``eco/d1/``), the D0 and D1 ECO
  scripts (``flow/d0/``, ``flow/d1/``) and the spare site script (``scripts/spare_sites.py``).
- The idle word in the interface specification, the design specification's section Revisions D0 and D1, the
  design review's findings S1 to S5 and the integration notes for D0 and D1.

CI (``.ci/run``) from a clean clone of 9dd17f0 with an empty HOME passed in 18 min 27 (run ``ci_1.2``), beside
the release bars.

Open
----

- The top's mutant score, 25 of 30 (83.3% against 85%) in every revision, the ``tool:`` rows of
  ``signoff/pending``, tried again in this run on sign-off 1.6d: every proof still runs under ``prlimit
  --cpu=20``. The survivors are those of release 1.1; our own proofs stand in for three of them.
- The bench's twelve runs: 25.4 to 34.8 s in this run against 40 s, but up to 73 s in earlier runs on a loaded
  machine (``own:bfw_top:bench_time``).
- Sign-off's DRC checks a sample of each die's windows (36 of 168, 65 of 324 and 266 of 1,326).
- The top's drop at the bump pads, 2.46% against 2.5%.
