Sign-off of A0 and B0 from one clean build
============================================

Run ``a0_b0_signoff``: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3a3d35e at
eight threads, started 17:00 UTC and ended 19:14 UTC (134 minutes). It built every level to GDS in A0,
ran the whole sign-off and our own checks on A0, then applied the B0 ECO to each level (partitions first,
the top on their B0 views), wrote B0's GDS and views, and ran the whole sign-off and our own checks on B0.
Other work shared the machine for most of the run, so its times are longer than the build needs alone.

Verdicts
--------

Each revision's verdict per level, as ``make signoff`` prints it at the end (``build/checks/revisions.txt``)::

   a0 SIGNOFF PASS qr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (qr_slice)
   a0 SIGNOFF PASS vector_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (vector_partition)
   a0 SIGNOFF OPEN bfw_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record (bfw_top)
   a0 own checks: 26 passed, 1 failed
   b0 SIGNOFF PASS qr_slice.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (qr_slice.b0)
   b0 SIGNOFF PASS vector_partition.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (vector_partition.b0)
   b0 SIGNOFF OPEN bfw_top.b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record (bfw_top.b0)
   b0 own checks: 29 passed, 1 failed

The slice and the vector partition pass in both revisions. The top fails only its mutant score in both, which
is listed in ``signoff/pending``, so it is SIGNOFF OPEN and not signed off. The die-area goals of the locked
limits pass on every level (16,369, 31,216 and 129,684 um2 against 16,500, 31,300 and 130,300), and the B0
configurations' goals on the ECO's added and moved cells pass.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slice / vector / top)
     - A0
     - B0
   * - Setup at SS (ps)
     - +62.6 / +48.9 / +109.0
     - +62.6 / +48.9 / +109.1
   * - Hold, worst corner (ps)
     - +3.7 / +2.9 / +4.2
     - +1.2 / +2.1 / +2.3
   * - Static drop (top at the bump pads)
     - 0.33 / 0.28 / 2.46%
     - 0.33 / 0.28 / 2.46%
   * - Routed cells
     - 51,449 / 46,390 / 15,260
     - 52,164 / 47,840 / 15,578
   * - Cells added / resized / moved by the ECO
     - 
     - 715 / 5 / 0, 1,450 / 59 / 3, 318 / 5 / 0
   * - Hold-buffer share of cell area
     - 0.96 / 4.08 / 5.56%
     - 1.47 / 5.15 / 6.29%
   * - SLVT share of cells
     - 1.8 / 6.9 / 0.5%
     - 1.8 / 6.8 / 0.5%
   * - Flat timing, setup / hold worst over SS and FF, both modes
     - +40.4 / +5.0 ps
     - +40.3 / +2.8 ps
   * - Clock balance between levels, SS / FF
     - 15.8 / 15.7 ps
     - 15.8 / 15.7 ps
   * - Worst clock slew at SS, own check
     - 62.2 / 68.1 / 85.5 ps (fail)
     - 62.2 / 68.1 / 85.5 ps (fail)
   * - Worst data slew of the top's nets at SS, own check
     - 94.0 ps
     - 94.0 ps
   * - Top power on the workload
     - 216.8 mW
     - 216.8 mW
   * - Top bench time in sign-off
     - 32.4 s
     - 35.5 s
   * - Sign-off DRC windows run
     - 36 of 168 / 65 of 324 / 266 of 1,326
     - same windows

Own checks: A0 26 passed and 1 failed, B0 29 passed and 1 failed (B0 adds the ECO counts). Every own check passed in both revisions but the clock slew of the top, which B0 inherits from A0's tree.

The top's clock slew
--------------------

The clock balance step (``flow/clock_balance.tcl``) set the vector partition's leaf buffer from BUFx4 to
BUFx24 to bring that level nearer the top's registers. The larger input loaded the leaf's driver, and our
clock slew check read the leaf's input at 85.5 ps at SS against 80 ps::

   CLOCK SLEW FAIL bfw_top: 2 pins over 80 ps in func at slow, worst 85.5 ps at clkbuf_leaf_0_core_clk/A

The step had judged a candidate's slew only at the pads and the partition's pin, on placement estimates. It
now also judges the pins of the leaf's input net, each corrected by what extraction read there on the present
branch (commit c1820c3). We rebuilt the top from the global route stage of this run with that change (run
``top_clock_slew_fix``): the leaf stays BUFx4, the worst clock slew at SS is 69.0 ps, and the levels lie within
15.2 and 16.0 ps at SS and FF. Our clock slew, flat timing, clock balance and top slew checks pass on it, and
a whole sign-off of that top passed every check it reached (timing, electrical, clocks, routing, LVS, ir,
power, equivalence, gatesim and the rest) before we stopped it ahead of DRC and mutants to free the machine.
B0 of this run is built on the A0 top with the 85.5 ps pin, as the ECO keeps the clock tree.

The partitions' A0 layouts were bit-identical to those of run ``routed_clock_balance``. The top's balance
step ran two rounds (spread 18.6 / 9.3 ps before it, 15.2 / 11.7 ps after, by its own extracted reading).

Not checked
-----------

Sign-off's DRC ran on a sample of each die's windows only. The whole clean run with commit c1820c3 is
run ``a0_b0_final`` (``runs/a0_b0_final.rst``), which replaces this one as the release build. ``make handoff`` was run after this run in the same checkout and build, and wrote the nine views of every
level in both revisions (54 files, 1.1 GB) without rebuilding any stage.
