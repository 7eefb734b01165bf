E0 repairs, laid out anew
=========================

E0 mends three faults of D1 that tests at the top's ports show (*Design specification*, section Revision E0).
A decision that waits for a job id across a fronthaul reset was stacked from a vector sent after the reset.
The slice's weight product rounded a negative term shifted by more than 43 bits to -1. The slice's coefficient
rounding wrapped to the wrong sign for a product within 2^32 of 2^47; this third fault turned up while every
round-half-up step of the slice and the normalizer was checked for the second one. Every level is laid out
anew, with A0's ports.

The repairs
-----------

``eco/e0/rtl.patch`` applies to D1's copy (``make e0-source`` writes ``build/e0/src``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Fault it mends
   * - ``cfg_decoder``: register ``csi_hold``, set when the clear finds a decision waiting for a job id and
       cleared when the decoder hands that word on; ``bfw_top`` gates ``csi_pop`` with it
     - The fronthaul clear zeroes the group count that orders CSI behind a decision, and the job table holds
       later vectors back only for jobs already in it. The CSI sent after the reset now waits in the CSI FIFO
       until the held decision is dispatched, and the job table's hold takes over 4 cycles later, about 8
       before the earliest write.
   * - ``qr_weight_scale``: ``round_zero`` also set for a shift above 43
     - A shift above 43 saturates at 44 with a half of 0, so a negative ``G_kl`` gave -1.
   * - ``qr_coefficient``: the rounding half is added in 49 bits
     - A positive ``R * C_k`` from 2^47 - 2^32 on wrapped when the half of a 33-bit shift was added in 48
       bits, so ``t`` took the wrong sign.

The other round-half-up steps were read for a clamped shift or a short sum: the slice's output rounding (shift
6 to 41 in a 58-bit aligner), the pivot weight (33-bit sum, shift at most 18), the lane update (fixed shift of
4), the normalizer's weight roundings (clamped to 63, but the floor-then-halve form gives 0 from a shift of 42
on, and legal shifts run 9 to 47) and ``norm_round`` (unsigned, shift at most 24). None can give a wrong value.

The third fault needs ``R`` within about 2^-16 of full scale, which takes two combine parts at the same scale
each near 2^22, and a norm mantissa just above 2^22 at the same step. Over 2,000 random jobs the largest
product reached about 80% of the threshold. A search on the model found a three-layer job of legal vectors at
lambda 1.0 and 2.94 (lambda entries 4096 and 12043) where step 1 gives ``R_I = 2^23 - 71`` and ``C_1 =
2^24 - 50``; the model gives ``t = (16384, 5575)`` and D1 ``(-16384, 5575)``.

Tests
-----

Each test is in the top bench or its cases, as patches on D1's copy (``eco/e0/tb.patch``, ``model.patch``,
``cases.patch``), within the bench's twelve runs. ``make ci-e0`` runs each on the D1 RTL, where it must fail
with its finding, and the whole E0 bench on the E0 copy, where it passes.

==================== =========================================== ===============================================
Test                 Where                                       Finding on the D1 RTL
==================== =========================================== ===============================================
Held decision        end of ``reset_fh``: 18 decisions fill the  ``weights of subband 0 match no expected job``
                     job table with the output held, a 19th for  (the job equals model job 62 of ``mid_vector``,
                     subband 0 waits, a fronthaul reset, new     built from the vectors sent after the reset)
                     vectors for its UE-layers
``large_shift``      model case, last in ``numerics``            ``layer 2 (-1437,591) against (-1436,591)``
``coefficient_wrap`` model case, after ``large_shift``           ``layer 0 (1169,100) against (860,113)``
==================== =========================================== ===============================================

The held-decision test counts the jobs that the bench checks exactly and fails unless all 19 are, so the
reset's windows of possibly lost words cannot waive it. ``coefficient_wrap`` also fails on the E0 RTL with
D1's ``qr_coefficient.sv``. The E0 bench passed in sign-off's bench check: 16 of 16, burst 11,855 cycles and
2,211 cycles a subband per slice as in D1. ``reset_fh`` now simulates 36 us and ``numerics`` 47 us.

Layout
------

``make e0-all`` runs every stage in a work tree of its own (``build/e0/tree``): the routed flow on the E0 RTL,
B0's hold and transition ECO with B0's caps, D0's spare groups with D0's caps, and a last hold stage. Three
flow faults showed on the way, each mended in the flow; A0 builds as before.

- The pin placer placed the ports afresh on the changed netlists: 279 of the slice's 283 pins and 354 of the
  top's 446 moved in the first E0 layout. Every port of every level, scan ports included, is now placed
  exactly where A0's routed DEF places it (``KEPT_PINS_ROOT``, ``flow/pins_kept.tcl``), so E0 has A0's pins
  at the chip. The own check ``pins-kept`` compares the two DEFs.
- The top's branch balance stopped on a partition leaf that the tree builder had made SLVT (no master
  ``BUFx12f_ASAP7_75t_SL_ASAP7_75t_L``). It now sizes a leaf within its own flavour.
- The balance then swapped the vector partition's branch of five pads for a three-pad one that it predicted
  42 ps off, because its candidates stop at three pads, and the levels spread from 19.4 to 45.6 ps at SS. From
  E0 on (``LAYOUT_REVISION``) the present chain is a candidate too; the spread stays at 18.8 / 14.3 ps at SS /
  FF. A0 keeps its choices, so its layout does not change.

The first whole sign-off of the vector partition (commit 9af22d3) missed hold by 0.5 ps at FF on input
``job_stamp[10]`` into ``u_jobs.in_fields_q[51]``, where the flow read +4.0 ps. The last stage
(``flow/e0/hold.tcl``) times a partition's inputs 5 ps ahead of the mean clock arrival and repairs the ends
under B0's 3 ps margin, standing cells locked:

==================== ============== =============== ==================== =============== ====================
Level                Hold ECO cells Spare groups    Last stage           Worst hold,     Branch spread at the
                     (B0's caps)    (cells)                              flow, with lead top, SS / FF
==================== ============== =============== ==================== =============== ====================
``qr_slice``         616 (1.19%)    68 (884)        9 buffers, 1 sized   +3.0 ps
``vector_partition`` 1,595 (3.41%)  65 (845)        4 buffers, 20 sized  +2.7 ps
``bfw_top``          538 (3.48%)    82 (1,066)      6 buffers            +3.1 ps         18.8 / 14.3 ps
==================== ============== =============== ==================== =============== ====================

Hold ECO cells count against the routed layout (51,756, 46,706 and 15,448 cells; caps 4, 4 and 10% added and
3% moved; 0, 0 and 3 cells moved). Spares and the last stage count against the layout after the hold ECO
(caps 2, 2 and 8% for spares, 0.2% for repairs, none moved).

Sign-off
--------

Run ``signoff_e0`` is ``make signoff SIGNOFF_REVISIONS=e0 SIGNOFF_FLAGS=--record`` at commit f9e24ae, on the
E0 layouts that ``make e0-all`` had just built, 49 minutes in all. Run ``signoff_e0_first`` was the same at
9af22d3, before the last hold stage: the slice passed, the vector partition failed on the hold miss above,
and the top passed every check it reached (all but DRC, the run being stopped there) but mutants.

::

   e0 SIGNOFF PASS qr_slice.e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   e0 SIGNOFF PASS vector_partition.e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   e0 SIGNOFF OPEN bfw_top.e0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt,
      faults, record
   e0 own checks: 40 passed, 0 failed
   e0 time qr_slice.e0 768 s, peak 23.8 GB
   e0 time vector_partition.e0 722 s, peak 20.2 GB
   e0 time bfw_top.e0 1256 s, peak 17.2 GB

======================================== =============================== ===============================
Figure                                   D1 (slice / vector / top)       E0
======================================== =============================== ===============================
Setup at SS                              +62.6 / +48.9 / +105.4 ps       +61.1 / +56.7 / +110.6 ps
Hold, worst corner                       +1.2 / +1.6 / +2.2 ps           +1.2 / +1.4 / +1.2 ps
Flat timing, setup / hold                +40.3 / +2.8 ps                 +45.7 / +3.1 ps
Clock balance, SS / FF                   15.7 / 19.7 ps                  19.0 / 15.3 ps
Clock slew at SS                         62.2 / 68.4 / 69.0 ps           62.3 / 73.4 / 59.4 ps
Top data slew                            94.0 ps                         96.8 ps
IR drop                                  0.33 / 0.28 / 2.46%             0.32 / 0.22 / 2.45%
Utilization without spares               54.9 / 54.2%                    55.2 / 54.1%
SLVT share                               1.8 / 6.8 / 0.5%                1.0 / 3.4 / 0.3%
Hold-buffer share                        1.47 / 5.14 / 6.30%             1.85 / 4.96 / 7.08%
Spare reach                              19.1 / 18.6 / 19.2 um           18.8 / 19.4 / 19.4 um
Top power on the workload                216.8 mW                        217.1 mW
Mutants caught                           90 / 86.7 / 83.3%               90 / 86.7 / 83.3%
======================================== =============================== ===============================

The own checks that are new in E0 pass: every signal port of every level where A0's DEF places it (281, 687
and 444 ports), and each level's final netlist proved equal to its netlist after the hold ECO, only the spare
flops unpaired (``make e0-equivalence``). Scan shift passes through all 44 chains (52,861 flops), and the
reset from X passes on the E0 RTL and netlists.

The top's 25 of 30 has the same survivors as D1, in E0's line numbers: ``qr_rsqrt.sv:228``,
``qr_weight_scale.sv:255``, ``stacker.sv:286``, ``qr_pivot_weight.sv:59`` and ``cfg_decoder.sv:216``. Our
proof of the last on the E0 copy is ``make e0-mutant-proofs`` (PROVED, 1.2 s). The sign-off row
``bfw_top.e0:mutants`` stays open with the tool: rows of the other revisions.

CI
--

Run ``ci_e0`` is ``.ci/run`` from a clean clone of 4f14e42 with an empty HOME, beside run
``signoff_e0_first``: it passed in 26 min 30, the new ``ci-e0`` target included (each test failing on the D1
RTL with its finding, the kept-pin check refusing a moved port, the cases patch check and its stale copy, and
sign-off's bench on the E0 copy).

Not done
--------

- Run ``release_bars_e0`` is ``signoff run signoff/LEVEL.e0.toml --release`` on both partitions in the build
  of run ``signoff_e0``, one after the other: SIGNOFF PASS with 30 checks passed on each (12 and 16 minutes).
  The top is OPEN on mutants and was not put to the bars. E0 has not been released. Its hand-off views were written from the build of run
  ``signoff_e0`` by ``make handoff-views REV=e0 LEVEL=...`` for each level, nine files a level; the whole
  ``make handoff``, which builds them with the other revisions', was not run.
- A0 to D1 were not signed off again this time. Their flows are unchanged but for the kept-pin and balance
  switches, which are off for them; the A0 stages that these touch were rebuilt and came out byte for byte as
  before.
