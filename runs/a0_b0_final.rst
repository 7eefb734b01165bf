Final sign-off of A0 and B0 from one clean build
==================================================

Run ``a0_b0_final``: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit ba82e3f at eight
threads, started 20:40 UTC and ended 23:06 UTC (146 minutes). It is the first whole clean run with the clock
balance fix of commit c1820c3. It built every level to GDS in A0, ran the whole sign-off and our own checks on
A0, applied the B0 ECO to each level (partitions first, the top on their B0 views), wrote B0's GDS and views,
and ran the whole sign-off and our own checks on B0. The release bars of the four partition configurations
ran beside it at three cores each (run ``release_bars``), so the machine was loaded for most of the run.

Verdicts
--------

Each revision's verdict per level, as ``make signoff`` prints it at the end (``build/checks/revisions.txt``)::

   a0 SIGNOFF PASS qr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (qr_slice)
   a0 SIGNOFF PASS vector_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (vector_partition)
   a0 SIGNOFF OPEN bfw_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record (bfw_top)
   a0 own checks: 27 passed, 0 failed
   b0 SIGNOFF PASS qr_slice.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.b0)
   b0 SIGNOFF PASS vector_partition.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.b0)
   b0 SIGNOFF OPEN bfw_top.b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.b0)
   b0 own checks: 30 passed, 0 failed

The own-check counts above leave out the supply-points check, whose verdict line ends in a colon; it passed
in both revisions, so the counts are 28 and 31 (the counter was fixed after run ``c0_signoff``). The slice and the vector partition pass in both revisions. The top fails only its mutant score in both (25 of
30 caught against 26, listed in ``signoff/pending``), so it is SIGNOFF OPEN and not signed off. Every own
check passes in both revisions; B0's count includes the ECO counts, which appear twice in its summary (once
from the build, once from the own checks). ``make signoff`` ends with exit status 2, as GNU make gives for
any failed recipe: the recipe itself exits 1 (``make: *** [signoff.mk:173: signoff] Error 1``) because the
summary's closing step fails every revision in which a level is not SIGNOFF PASS, and OPEN is not PASS.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slice / vector / top)
     - A0
     - B0
   * - Setup at SS (ps)
     - +62.6 / +48.9 / +105.2
     - +62.6 / +48.9 / +105.2
   * - Hold, worst corner (ps)
     - +3.7 / +2.9 / +4.2
     - +1.2 / +2.1 / +2.3
   * - Static drop, VDD (top at the bump pads; VSS 2.39%)
     - 0.33 / 0.28 / 2.46%
     - 0.33 / 0.28 / 2.46%
   * - Routed cells
     - 51,449 / 46,390 / 15,270
     - 52,164 / 47,840 / 15,584
   * - Cells added / resized / moved by the ECO
     -
     - 715 / 5 / 0, 1,450 / 59 / 3, 314 / 5 / 0
   * - Cells added by the ECO, share of A0 cells
     -
     - 1.39 / 3.13 / 2.06%
   * - Hold-buffer share of cell area
     - 0.96 / 4.08 / 5.59%
     - 1.47 / 5.15 / 6.31%
   * - SLVT share of cells
     - 1.8 / 6.9 / 0.5%
     - 1.8 / 6.8 / 0.5%
   * - Utilization, own check (slice / vector)
     - 54.7 / 53.3%
     - 54.9 / 53.9%
   * - Die area (um2)
     - 16,369 / 31,216 / 129,684
     - same
   * - Flat timing, setup / hold worst over SS and FF, both modes
     - +40.4 / +5.0 ps
     - +40.3 / +2.8 ps
   * - Clock balance between levels, SS / FF
     - 16.0 / 19.9 ps
     - 15.9 / 19.9 ps
   * - Worst clock slew at SS, own check
     - 62.2 / 68.1 / 69.0 ps
     - 62.2 / 68.1 / 69.0 ps
   * - Worst data slew of the top's nets at SS, own check
     - 94.0 ps
     - 94.0 ps
   * - Top power on the workload
     - 216.7 mW
     - 216.8 mW
   * - Bench time in sign-off's bench check (slice / vector / top)
     - 43.1 / 40.7 / 38.2 s
     - 39.1 / 36.9 / 34.2 s
   * - Mutants caught
     - 90 / 86.7 / 83.3%
     - 90 / 86.7 / 83.3%
   * - Sign-off DRC windows run
     - 36 of 168 / 65 of 324 / 266 of 1,326
     - same windows

Against run ``a0_b0_signoff`` (commit 3a3d35e), the partitions' A0 layouts are bit-identical (``final.def``
compared byte for byte), and so are their B0 figures. The top differs only where commit c1820c3 acts: the
clock balance step keeps the vector partition's leaf buffer at BUFx4, so the top's worst clock slew is 69.0
ps at that leaf's input (85.5 ps before) and the vector partition's pin arrives 5 ps earlier at SS (415.0
against 420.0 ps in ``build/bfw_top/final.arrivals``). The balance spread at FF rose from 15.7 to 19.9 ps
against 50 ps, and the top's setup margin fell from +109.0 to +105.2 ps. The top's own register arrivals
are unchanged, so the insertion delays in the integration notes hold.

The bench took more than 40 s in the A0 slice and vector partition sign-offs (43.1 and 40.7 s) with the
release runs sharing the machine; ``own:bfw_top:bench_time`` stays open.

After the run, ``make handoff`` in the same checkout and build wrote the nine views of every level in both
revisions (54 files, 1.1 GB) without rebuilding any stage, and ``make LEVEL=bfw_top build/bfw_top/final.png``
drew the top's picture in ``runs/bfw_top_routed.png``.

Not checked
-----------

Sign-off's DRC ran on a sample of each die's windows only.
