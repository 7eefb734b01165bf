C0 ECO of the vector partition
==============================

C0 adds port muting to the vector partition: a zero detect on each port's active PA limit in ``table_regs``,
the beat's row carried along the stacker's read pipeline, and the muted elements of vector beats zeroed in
front of the 128 feed registers. The layout takes it as an ECO on the routed B0 database
(``flow/c0/vector_partition.tcl``). Run ``c0_eco`` is ``make LEVEL=vector_partition C0_THREADS=6 c0-views
c0-report c0-equivalence`` on the ECO scripts and rules of commit 5308bc7, in a build that held the released
A0 and B0 layouts. The layout steps took 34 s in all (13 s for the ECO stage with its two routes, 4 s for the
final stage, 4 s for the GDS and 8 s for the three Liberty views), the report 22 s and the proof 10 minutes.

How the patch was found
-----------------------

The flat synthesis of the patched RTL (``c0/synth.v``, 34,166 cells against A0's 33,698) builds the cones of
the feed registers anew, so copying their fan-in from it would replace the standing read data mux, several
hundred cells, and break both the cell cap and the rule that every standing cell is kept. We therefore
synthesized the two new modules alone, with the flow's synthesis script and cells, behind a wrapper
(``flow/c0/mute_patch.sv``) whose inputs are the QN outputs of the standing registers and which inverts them.
That gave 300 cells: about 140 AND4 and AND5 gates forming the 32 zero detects, 32 cells of word decode and
the four element mutes, and 128 AND2 gates, one a feed bit. The ECO copies them into the database and joins
them at standing nets:

======================== ==================================================================
Patch port               Standing net
======================== ==================================================================
``pa_limit_n[511:0]``    QN of ``u_tables.active_q[512..1023]`` (PA entries 32 to 63)
``kind_n[2:0]``          QN of ``u_stacker.token_c_q[12:10]``
``row_n[2:0]``           QN of the new ``u_stacker.row_c_q[2:0]``
``beat_data[127:0]``     the net that drove each ``u_stacker.feed_data_q`` D pin in B0
``feed_word[127:0]``     new nets to those D pins
======================== ==================================================================

The nine row registers (bits 2 to 0 of ``row_a_q``, ``row_b_q`` and ``row_c_q``, the only ones that the word
index reads) are SDFHx1 flops named as the flat synthesis names them, such as ``u_stacker.row_a_q[0]$_DFF_P_``.
Each stores the true value, as synthesis does, so an INVx1 takes it from the QN of the stage before. They
are clocked from the leaves of the nearest standing token or row register (``clknet_leaf_120_core_clk`` and
``clknet_leaf_121_core_clk``), take that register's scan enable, and are stitched into chain 2 ahead of
``u_jobs.in_id_q[1]``. The chain grows from 1,169 to 1,178 flops, and ``c0/scan_stitch.chains`` lists it.

Each new cell was first put at the mean of the cells that it joins (nets of more than eight loads counted only
at their driver), then legalized with every standing cell locked. 251 of the 318 cells stayed within 1 um of
that spot and 13 moved 10 to 25 um, the row registers and parts of the word decode, because the rows around
the stacker are full.

Repair rounds
-------------

Routing the 969 nets whose pins changed left hold at -0.2 ps and 253 pins over the slew limit::

   patch routed: worst hold -0.2 ps, 253 pins over the slew limit
   round 1: worst hold 4.1 ps, 0 pins over the slew limit
   nets routed again over all rounds: 1057

One round of B0's repair loop cleared both. The slew repair (5% in hand) added 44 buffers and resized 9 cells:
24 buffers on PA register outputs that now also feed a zero detect, 16 in the word decode, most of them on the
four element mute nets that reach 32 AND gates each, 3 on the ``row_c_q`` outputs and one more. The hold
repair (4 ps margin) added 17 HB1xp67 delay cells and resized 2. The round rerouted 128 nets.

Results
-------

Changes against B0, counted by ``scripts/own_checks/eco_changes.py`` from the placed DEFs (``make c0``)::

   ECO CHANGES PASS vector_partition: 47840 cells before; added 379 (0.79%, limit 2.09% and 1000 cells);
   removed 0 (0.00%); resized 4 (0.01%); moved 1 (0.00%, limit 1%); first moved hold17625

============================ ======= =====================================================================
Cells                        Count   What
============================ ======= =====================================================================
Added, patch                 300     the synthesized port_mute and feed_mute gates
Added, row pipeline          18      nine SDFHx1 and nine INVx1
Added, repair                61      44 slew buffers, 17 HB1xp67
Resized                      4       one AO21 to SLVT, two hold BUFx2 to HB2xp67, ``hold17625`` to BUFx2
Moved                        1       ``hold17625``, 0.054 um, as it was resized
Rerouted nets                1,057   969 for the patch, 128 in the repair round
============================ ======= =====================================================================

Worst slack and slew in ps with the B0 mode constraints, before (B0) and after (C0), from ``make c0-report``
(the flow's extraction). The slew figures are the same in both modes.

===================== ========= ========= ========= =========
Figure                SS func   FF func   SS shift  FF shift
===================== ========= ========= ========= =========
Setup, B0             +40.3     +185.7    +5692.9   +5809.7
Setup, C0             +40.3     +186.2    +5689.0   +5810.2
Hold, B0              +5.0      +4.1      +5.0      +4.1
Hold, C0              +4.8      +4.0      +4.8      +4.0
Data slew, B0         105.8     89.6      105.8     89.6
Data slew, C0         105.0     89.6      105.0     89.6
Clock slew, B0        68.1      52.7      68.1      52.7
Clock slew, C0        68.4      52.9      68.4      52.9
===================== ========= ========= ========= =========

Sign-off's timing, electrical and frozen checks on ``signoff/vector_partition.c0.toml`` (``--only``, same
DEF) give setup +48.9 ps at SS and +209.1 ps at FF, hold +5.4 ps at SS and +1.6 ps at FF, and a worst data
slew of 103.3 ps at SS (``hold16236/Y``), against +48.9, +208.3, +5.4, +2.1 and 105.3 ps in B0. Timing,
parasitics, electrical and corners pass. The worst hold at FF is the scan link from
``u_stacker.feed_data_q[84]`` to ``u_stacker.lambda_q[118]/SI``, which sign-off read at +2.1 ps in B0. The
ECO changed none of its nets or cells, so a rerouted neighbour must have changed its coupling; which one was
not traced. The
hold share is 5.14% and the SLVT share 6.8%. Scan shift (``make REV=c0 scan-shift``) passes through all eight
chains, and it fails as it should on a chains file with one row register left out.

Failures and open points
------------------------

The equivalence proof (``make c0-equivalence``) did not pass in this run; it passes since commit 29ae4da,
with A0's synthesis stages, patched, as its hints (``runs/c0_equivalence.rst``). The equivalence tool ended
with no answer (exit 2) after 600 s, with 49 compare points undecided, all in ``u_normalizer.u_wide_multiply.g_split.high_q``.
The layout keeps A0's gates there, and C0's flat synthesis, whose stages are the hints, built the multipliers
differently. These attempts did not close it:

===================================================== ========= =========================================
Hints                                                 Budget    Result
===================================================== ========= =========================================
C0's synthesis stages                                 600 s     49 multiplier points undecided
C0's synthesis stages                                 2,400 s   48 undecided, no proof
A0's synthesis stages                                 1,200 s   58,680 points undecided
A0's and C0's stages together                         600 s     ladder refused (middle netlists twice)
C0 synthesized with A0's operator choices             600 s     the same 49 points
A0's stages with the patch written into them          1,800 s   the 128 feed registers' points undecided
===================================================== ========= =========================================

With the same job, B0's netlist against the A0 RTL and C0's synthesis against the patched RTL each pass in 16
s. Sign-off's ``rtl`` check passes on the C0 netlist (527 of 30,154 points by 20,000 random cycles, the rest
by proof) and ``gatesim`` passes, but its ``equiv`` check stops with an error for the same reason: 72
registers' next states undecided in the normalizer's multipliers, between the layout and ``c0/synth.v``.

Sign-off's reference netlist was then changed. ``scripts/c0_patch_netlist.py`` joins the same 300 patch gates,
nine row registers and nine inverters to A0's synthesis at the same nets as the ECO joins them to the layout
(``c0/eco_synth.v``, 318 cells added to A0's 33,698). Against it sign-off's ``equiv`` proves all 9,362
registers in 38 s, and ``gatesim`` passes its 24 runs on it with the C0 bench. Two other references were
tried first, with the same 72 and 59 undecided registers: the flat synthesis at ``patience = 4`` (41 min) and a
synthesis built with A0's operator choices. The layout is still compared with the patched RTL itself by
sign-off's ``rtl`` check, and our own proof against it stays open (``signoff/pending``,
``own:vector_partition:c0_equivalence``).

The frozen check first failed on the configuration's ``except`` pattern ``u_stacker.row_?_q*``, which matched
none of the nine new sinks. With the nine names written out, as the configuration now has them, it passes
(``frozen.except allows 9 changes``).

The top on the C0 views, and sign-off's DRC, LVS, antenna and IR checks on the C0 layout, are in
``runs/c0_signoff.rst``.
