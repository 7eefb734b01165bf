D1 idle word, a metal-only ECO of the top
=========================================

D1 teaches the top's decoder the idle word (type 4'hF, *Interface specification*, sections Group and
configuration words and Configuration packets) as a change of metal alone on the routed D0 top. The RTL patch
``eco/d1/rtl.patch`` keeps the idle flag in the standing register ``word_decision_ok``: for a decision it holds
the decision check as before, for any other word it holds "type is 4'hF", decoded as the word is loaded. The
held word is then idle when the flag is set and it is not a decision, and the held word's drop term (valid, no
commit pending, not payload), which feeds both ``cfg_discard`` and the clear of ``packet_open``, gains "and
not idle". No register is added, so the clock tree and the scan chains stay as D0 has them.

Run ``d1_eco`` is ``make LEVEL=bfw_top d1-views`` on ``flow/d1/idle_word.tcl`` of commit 238f9e8, in the
build that holds the routed D0 layouts of run ``d0_eco``. The ECO stage took 6 s. Run ``d1_eco_branch``
(commit af7de29) routes the branches as described below; the rest of the change is the same.

The patch in gates
------------------

The script finds the standing gates from the registers and stops unless the D0 netlist is as the patch
expects: ``cfg_discard`` fed by an AO32 whose first input is the drop term, the drop term an AO32 with
``is_payload``'s QN on its A3, ``word_decision_ok`` loaded by an AO32 that takes the check on A2 and A3 and the
held flag (its own QN inverted) on B1, and ``is_decision`` loaded from bit 62 and an AND3 of bits 63, 61 and 60.
The nine spare cells come from the two unused groups nearest those gates, ``spare_g043`` (5.2 um away) and
``spare_g051`` (11.9 um):

============================ ===================================== ======================================
Spare cell                   Inputs                                Output net
============================ ===================================== ======================================
``spare_g043_nor2a``         QN of ``head_data[63]``, ``[62]``     ``d1_type_high``
``spare_g043_nor2b``         QN of ``head_data[61]``, ``[60]``     ``d1_type_low``
``spare_g043_aoi22``         both of those; QN of bit 62, the AND3 ``d1_decision_or_idle_n``
``spare_g043_inva``          ``d1_decision_or_idle_n``             ``d1_decision_or_idle``
``spare_g051_aoi22``         ``d1_type_high``, ``d1_type_low``;    ``d1_check_or_idle_n``
                             the decision check twice
``spare_g051_inva``          ``d1_check_or_idle_n``                ``d1_check_or_idle``
``spare_g043_nand2a``        held flag, ``is_decision`` QN         ``d1_not_idle``
``spare_g043_nand2b``        ``is_payload`` QN, ``d1_not_idle``    ``d1_payload_or_idle``
``spare_g043_invb``          ``d1_payload_or_idle``                ``d1_neither_payload_nor_idle``
============================ ===================================== ======================================

Three standing pins change net: the load gate's A2 and A3 take ``d1_check_or_idle`` and
``d1_decision_or_idle``, whose product is "check or idle" and "decision or idle", that is the new value, and
the drop term's A3 takes ``d1_neither_payload_nor_idle``. So 22 nets change: 9 new ones, 7 standing nets that
only gain a pin (the four type bits, the AND3 output, the held flag and ``is_decision``'s QN), 2 that lose one
(``is_payload``'s QN and the decision check) and the two groups' tie nets. No cell is added, removed or moved,
and the fill stays.

Model, bench and cases
----------------------

The model, the bench and the cases change as patches in ``eco/d1/``, applied after ``eco/c0/`` to the copy
under ``build/d1/src`` (``make d1-source``). The cases were written from the specification, independently of
the RTL patch, and are checked bit for bit against the patched model; ``make d1-cases-check`` fails on a stale
cases patch. The twelve bench runs all pass on the D1 RTL (``make ci-d1``, which also runs the decoder's unit
bench, ``eco/d1/unit``):

.. list-table::
   :header-rows: 1
   :widths: 52 12 8 10 18

   * - Case
     - Bench run
     - Jobs
     - Cycles
     - On the C0 RTL
   * - ``idle_packet``: idle word after the header, between payload words, before the last one, around every one
     - config
     - 5
     - 4,515
     - all 5 jobs differ
   * - ``idle_commit``: idle words while a complete packet waits to commit
     - config
     - 2
     - 2,066
     - job 1 differs
   * - ``idle_types``: 4'hE beside an idle word, and types 0 and 4 to D, each dropping the packet
     - config
     - 2
     - 1,885
     - job 1 differs
   * - ``idle_decisions``: idle words between decisions and outside packets, a failing decision next to an idle word in both orders
     - decisions
     - 9
     - 4,685
     - job 8 differs
   * - ``idle_burst``: two idle words ahead of every group word of the 18-subband burst (``burst_cycles`` 11,855 of 14,000)
     - workload
     - 18
     - 16,374
     - all 18 differ
   * - Flush over a held idle word inside a packet, at 12 offsets
     - reset_fh
     - 1
     - 2,389
     - passes
   * - Idle words inside the random run's packets
     - random
     - 
     - 
     - fails

The unit bench checks every decoder output each cycle against a cycle model with the idle rule, and its
directed cases assert that each idle word gives ``grp_done`` one cycle after it is finished, that an idle word
never raises ``cfg_discard`` while a packet is open, and that idle words are not counted as payload. Three
seeds of 20,000 random words and one four-state run gave 208,882 to 213,137 checks each and no failure. On the
C0 decoder it fails, as it must; of 15 hand mutants of the C0 decoder it caught 13, and the other two change no
output. The bench's coverage on the D1 copy: lines 98.83%, branches 97.62%, ``cfg_decoder`` in full.

Weaknesses of the bench that predate D1 and that writing these cases showed: in run ``reset_fh`` the first
step's fronthaul reset falls within 300 ns of a commit, after which the reference no longer knows the tables,
so 10 of the run's 15 jobs are checked for format only; and its step "open packet dropped by a fronthaul
reset" accepts the packet's last payload word before the reset, so it tests a complete packet, not an open
one. The D1 flush sweep was put first in that run so that its job is checked in full. The D1 workload replays
the idle burst alone.

Routing and the held layers
---------------------------

The changed nets are routed on M2 to M4 only. Nets that lost a pin give up their wires and are routed again
whole. Nets that only gain pins keep theirs: the script joins their new pins only after the incremental
global route has been updated, so those nets get no new guide, and the detailed router keeps their standing
wiring and adds a branch to each new pin (8 pins on 7 nets). Detailed routing ended with no violation.

Run ``d1_eco_branch`` is ``make LEVEL=bfw_top d1-views`` on commit af7de29, in the same build as run
``d1_eco``. ``make LEVEL=bfw_top d1-metal-only`` compares its D1 DEF with D0's::

   METAL ONLY PASS bfw_top: 110698 cells in place; 22 nets rewired on M1, M2, M3, M4, V1, V2, V3; held M5, M6,
   M7, M8, M9, Pad, V4, V5, V6, V7, V8, V9; 7 of 7 standing nets that only gained pins kept all their wiring

Every cell and fill cell is in place, nothing changed from V4 up, and every branched net keeps its D0 wiring,
so D1 costs the masks of M1 to M4 and V1 to V3 alone. The 22 nets are the 20 of the change and two nets that
the change does not touch, ``net2792`` and ``net5667``, whose wiring the router moved in part on M2 to M4 to
make way for the new branches (3 wires each); they keep their pins, and the masks are those of the rule. The
first D1 layout, run ``d1_eco`` at commit 238f9e8, routed the branched nets in the same incremental global
route as the rest, and the router then redrew three of them in part (``head_data[60]``, ``[61]`` and ``[62]``'s
QN nets, 1.28 of 1.48, 3.03 of 3.12 and 0.94 of 3.29 um of wire). The attempts before the fix, each on the
same D0 database:

================================================== =============== ===========================================
Attempt                                            Nets kept whole Held layers
================================================== =============== ===========================================
Changed nets routed together (run ``d1_eco``)      4 of 7          unchanged
The other nets first, then the seven branches      4 of 7          unchanged (bit 61 lost 3 wires, not 12)
The seven branches first, then the other nets      4 of 7          unchanged (the same three nets redrawn)
The two groups' roles swapped                      6 of 7          17 clock wires and vias redrawn on M5: fails
Scratch session, standing wiring as special wiring not finished    a fresh session routed 5,594 nets again
Branch pins joined after the global route (now)    7 of 7          unchanged
================================================== =============== ===========================================

The second to fifth were variants of the ECO script or scripts of their own, none kept in the repository. The
third showed that the redrawing came from the nets' own new guides, not from the other changed nets, which is
what the sixth removes. Two trial runs of the sixth beside it, one with every untouched net also held by
dont_touch, gave the same result, the two untouched nets moved as well.

On the layout of run ``d1_eco_branch``, ``signoff run signoff/bfw_top.d1.toml --only`` placement, structure,
frozen, equiv, electrical, slack, rtl, routing, lvs, drc and goals passed every check it ran: frozen 18 of 18,
setup +105.4 ps and hold +2.2 ps, DRC clean on its 266 sampled windows, and none added, removed or moved. Of the
goals only the two bench-cycle figures did not pass, since they come from the bench check that the partial run
left out (run ``d1_branch_checks``). The whole D1 sign-off of this layout, in the release run of 1.2 (run ``signoff_d1_1.2``,
``runs/release_1.2.rst``), is SIGNOFF OPEN on the top's mutants alone, with 29 checks passed.

Timing
------

``make d1-paths`` times the worst paths into the three registers that the change feeds, with the B0
functional constraints on each layout's own extraction (ps), D1 as run ``d1_eco_branch`` drew it:

=========================== ============= ============= ============= =============
Register (D pin)            Setup SS, D0  Setup SS, D1  Hold FF, D0   Hold FF, D1
=========================== ============= ============= ============= =============
``word_decision_ok``        +580.0        +576.3        +35.2         +39.4
``packet_open``             +578.2        +578.0        +36.3         +36.3
``cfg_discard``             +545.8        +544.8        +31.1         +31.2
=========================== ============= ============= ============= =============

D1's worst setup path into ``word_decision_ok`` now starts at the group FIFO's head register (bit 12), through
the spare gates. Run ``d1_eco`` gave the same figures within 0.1 ps. The level's flow figures are D0's: setup +87.3 ps at SS, hold +2.8 ps at FF.

Equivalence
-----------

The D1 netlist is proved equal to the D1 patched RTL in two steps (``make LEVEL=bfw_top d1-equivalence``, run
``d1_equivalence``):

- The synthesis of the patched RTL (``build/bfw_top/d1/synth.v``, 3,361 registers, the same names as A0's)
  against the RTL, scan_en held low, both started from ``core_rst_n`` and ``fh_rst_n`` held low for eight ticks,
  with that synthesis's own stages as hints: EQUIVALENT in a few seconds.
- The D1 layout netlist against that synthesis, register by register, scan_en held low and scan_out left out:
  EQUIVALENT, 3,384 registers paired and the 85 spare flops alone without a partner, 7,908 compare points.
  The same on the layout of run ``d1_eco_branch``.

The layout netlist against the RTL in one proof, with A0's stages as hints, ended with no answer: without the
resets the search found no relation between the registers, with them it used up its 900 s budget at 814 s,
and in mode settled it again found none. The points that it could not relate lie in the CSI path
(``u_csi_head``, ``u_vector.csi_*``), which D1 does not touch; the top had no such proof in any revision.

The second proof fails on the D0 netlist, which lacks the change (run ``d1_equiv_bad``): the tool stops with a
difference (exit 1) and names as the points that differ exactly the next states of the three registers that
D1 feeds, ``cfg_discard``, ``packet_open`` and ``word_decision_ok``.

Mutants
-------

Run ``d1_signoff`` caught 25 of the top's 30 mutants, drawn on the D1 copy, with C0's survivors. One of them
is in the decoder that D1 changes: ``cfg_decoder.sv:199`` (line 190 before the patch) holds ``~commit_wait``
at 1 in the drop term of ``cfg_discard``. Our own proof of it on the D1 copy (``make d1-mutant-proofs``,
``tests/mutants/d1_proofs.txt``) passes as A0's did::

   mutant 21 at cfg_decoder: PROVED by dprove from zero in 0.8 s

``packet_open`` is 0 whenever ``commit_wait`` is 1, because ``packet_done`` clears the one and sets the other
and no header is taken while a commit waits; an idle word changes neither.
