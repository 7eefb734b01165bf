C0 equivalence proof
====================

The vector partition's C0 layout netlist is now proved equal to the patched RTL by the equivalence tool
(``make LEVEL=vector_partition c0-equivalence``), with ``scan_en`` held at 0, as the A0 and B0 netlists are
proved against their RTL. Until commit 29ae4da this proof ended with no answer (``runs/c0_eco.rst``,
section Failures and open points).

Cause and fix
-------------

The C0 layout keeps A0's gates and joins the mute patch to them, but the proof's hints were C0's own flat
synthesis stages, whose last stage builds the normalizer's unchanged multipliers otherwise than A0 did. The
search followed that ladder to its end and then could not relate 49 points of
``u_normalizer.u_wide_multiply.g_split.high_q`` to the layout's A0 gates.

The hints are now A0's synthesis stages, which the layout's standing gates come from, with the C0 change
written into every one of the twenty stages by ``scripts/c0_patch_stages.py``: the three row registers after
``row_q``, the zero detect on each of the 32 active PA limits, and each feed register's data ANDed with the
inverse of its element's mute, as plain bit logic. Later stages have lost the RTL names, so the script takes
each register's hash name from the first stage (``read.v``) and fails unless the feed registers of every
stage cover each of the 128 bits once. The ladder gains rows for the nine row registers that the layout keeps
and the three that it drops (bit 3, unused). Nothing in the hints is believed by the tool; they only guide
its search. Run ``c0_eco`` had tried A0's stages with the patch written into them and left the 128 feed
registers' points undecided; the script of that attempt was not kept, so what differed is not known.

Runs
----

Run ``c0_equiv_trials`` used the build of run ``c0_signoff`` (commit e5474f2) and a scratch folder, four
threads each. Sign-off's reference netlist (``eco_synth.v``) was first refused by the equivalence tool as
declaring the patch's nets twice; its generator now declares them after the port list (commit eba245f).

================================================ ============================= ======================
Proof                                            Hints                         Result
================================================ ============================= ======================
Layout netlist against ``eco_synth.v``           none                          EQUIVALENT, 19 s
``eco_synth.v`` against the patched RTL          the three middle stages of    no answer, 1,077 s,
                                                 A0, patched                   58,680 points open
``eco_synth.v`` against the patched RTL          all twenty stages of A0,      EQUIVALENT, 22 s
                                                 patched
Layout netlist against the patched RTL           all twenty stages of A0,      EQUIVALENT, 20 s
                                                 patched
================================================ ============================= ======================

Run ``c0_equiv_make`` is ``make LEVEL=vector_partition c0-equivalence C0_THREADS=4`` in the same build with
the files of commit 29ae4da. ``C0_THREADS`` enters the C0 stages' input sums, so it synthesized the patch
again and redid the C0 ECO and final stages at four threads, with the same changes (379 cells added, 1
moved, ``hold17625``), before the proof: ``EQUIVALENT (exit 0)``, 2,695 compare points, 9,582 registers in
the RTL's reference and 9,571 in the netlist, in 23 s. The eleven registers of the reference that have no
partner feed no output: the three row registers' bit 3, and bits the A0 synthesis removed as unused.

Bad input (run ``c0_equiv_bad``): the same proof on a copy of that netlist in which the inverter in front of
``u_stacker.row_b_q[0]`` takes ``row_a_q[1]`` instead of ``row_a_q[0]`` ended with no answer (exit 2) after
562 s, so the check fails on it. The tool did not show the difference: its random runs made the paired
registers differ, but none reached a port.

In the whole sign-off of run ``signoff_full`` (commit 38755fc) the proof still had C0's stages as hints and
failed (exit 2); in the same build at commit 29ae4da it passed with the other C0 own checks (run
``c0_own_final``, 2,695 compare points, 12 s), and sign-off's equiv and gatesim passed on the reference
netlist written again (``runs/signoff_full.rst``).
