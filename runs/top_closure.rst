Closing hold, clock slew and port nets at the top
=================================================

After the first routing of all three levels (see the run record "Clock tree, routing and GDS of all three
levels") the top still failed sign-off's hold at FF, one clock pin of its tree was over the 80 ps limit, and
our flat timing of the top missed hold on ``wgt_ready`` and read four nets without parasitics (see "Own
sign-off checks on the routed levels"). This record covers the four fixes. All figures are from commit
``bef4f45``, eight threads. Sign-off ran on final DEFs that the rebuild at that commit reproduced bit for bit
(SHA-256 prefixes ``93ad38f29d1c`` for the slice, ``c80ceb16067f`` for the vector partition and
``43da12ca9005`` for the top).

Hold at FF in sign-off
----------------------

Sign-off missed hold by 3.1 ps on 19 endpoints, all from ``u_vector/wgt_data`` into the weight buffer's
registers, where the flow had +5.1 ps. We first ruled out the timer. Our own timing session, with sign-off's
SPEF read in place of the flow's, gives exactly sign-off's figure on the worst endpoint::

   flow SPEF       u_output_merge.u_weight_buffer.g_entry[3].value[98]$_DFF_P_/D     5.06 (MET)
   sign-off SPEF   u_output_merge.u_weight_buffer.g_entry[3].value[98]$_DFF_P_/D    -3.01 (VIOLATED)

So the difference lies in extraction. Sign-off extracts the DEF with the open extractor, and the flow with the
router's own. Both put 17.2 ohm on each cut of V1 to V3, and their wire resistance agrees within 2%. Their
capacitance does not. Over the top's 296 clock nets, sign-off's total is 14% lower in the median, but its
coupling share is twice the flow's (0.53 against 0.26 pF), and on the branch down to the weight buffer its
wires are slower: at ``clkbuf_2_0_0_core_clk/A`` the wire takes 16.4 ps against 14.0 ps, with a slew of 52.2
against 45.3 ps. Each stage of the capture clock comes a little later, and the registers of the weight buffer,
further down the tree than the partition's clock pin, come 7.5 to 8.4 ps later, net of the common path, on the
19 endpoints that failed. The router's extraction options (coupling reach, context depth, coupling by pairs)
changed nothing, and an older version of its extraction engine gained 0.2 ps.

The gap grows with the clock path that launch and capture do not share. On the rebuilt tree (below), where the
weight buffer's clock leaves the partition's branch after ``clkbuf_3_0_0_core_clk``, it was up to 13.3 ps
(11.1 ps in the median) on the partition's endpoints within 40 ps of the margin, against 0.6 ps in the median
over all endpoints within 20 ps. We therefore give only the paths launched by the vector partition a larger
margin. The top's settings derate the partition's delays by 0.88 instead of 0.95 on the early side, which
takes about 16 ps off its 225 ps clock-to-output at FF. The repair after the tree, the one at global route and
the one after routing apply it. The final timing and the written SDC keep the plain derate. In a trial session a
hold uncertainty on the capture registers' clock pins also took margin from the weight buffer's own shift
paths between entries, which sign-off passes, so it was not used.

Clock slew at the top
---------------------

``clkbuf_9_1_0_core_clk/A`` sat at the end of a 176 um wire (3.0 kohm) from ``clkbuf_8_1_0_core_clk``. The
estimates gave it 71.7 ps after the tree and 72.5 ps at global route, and extraction 84.1 ps. The clock tree
stage now splits every tree wire whose far pin the builder left over its own aim at SS (85% of 80 ps) with a
buffer of the driver's kind halfway along. On the rebuilt top two pins were over (69.6 and 69.7 ps). Their
buffers put up to 35 ps on their branches and raised the skew of the top's registers from 18 to 50 ps at SS,
so the stage evens the tree out again and then splits the ten pins that this left over the aim (68.6 to 78.3
ps). Every stage behind the tree now reports its worst clock-tree slew at SS::

   clock slew at slow: worst 68.7 ps at clkbuf_13_2__f_core_clk/A

Sign-off's ``clocks`` check passes on the top (16 of 16 items), and our own clock-tree check gives 68.7 ps at
SS, where it gave 85.6 ps before.

Two other ways were tried on the top's tree. A longest distance between tree cells of 100 or 70 um left
estimated pins at 78.3 and 75.9 ps, and moving the far buffers halfway instead of adding new ones put another
tree pin at 104.8 ps.

Port nets
---------

A port buffer put in front of an output took the port onto its new net (``port_net_169``) and left the port's
name on the logic's net. The netlist writer then renamed that net (``net_csi_ready``) while the SPEF kept
``csi_ready``, and sign-off's export of the vector partition read a net ``csi_ready`` driven by the logic
beside a port ``csi_ready``, which its RTL check took for a loop. The port buffer of an output now drives the
port's own net, and the logic moves to the new one. After each repair a pass gives every port's net the port's
name and renames a net that held it elsewhere (``port_inner_N``), at every level. The vector partition had
nine ports on nets of other names before (``csi_ready`` and eight ``scan_out`` bits).

Sign-off's RTL check of the vector partition now passes, and flat timing reads every loaded net::

   PASS  rtl          7 of 7 items passed, 362 s
   332 drivers without parasitics, 0 of them loaded

The 332 drivers left without parasitics drive nothing.

Flat hold on wgt_ready
----------------------

With the fixes above the flat miss on ``wgt_ready`` at SS was gone (hold at SS +6.8 ps), but at FF it missed
by 2.0 ps, and scan inputs into ``u_slice3`` by up to 4.6 ps. The cause is the one that the own checks record
gives. The port budgets count from the register nearest the mean clock arrival. Timed flat, the partitions'
registers are in that mean, and the reference at FF was 394.7 ps against 421.7 ps in the top's own timing.
Tightening the SDC's minimum input delay did not help (flat hold -6.9 ps), because the flat check reads the
same SDC. The top's repairs now count the ``core_clk`` data inputs (``wgt_ready`` and scan chains 0 to 41)
from 30 ps before the mean arrival, and flat hold passes at both corners.

Results
-------

The top before and after, at SS and FF, in the flow (own extraction, 5% OCV) and in sign-off's ``slack``
check:

============================ ======================= =======================
Figure                       before (2fb268f)        after (bef4f45)
============================ ======================= =======================
flow WNS at SS (ps)          +29.5                   +20.6
WNS at global route (ps)     +20.5                   +10.8
flow hold SS / FF (ps)       +16.8 / +5.1            +12.0 / +5.1
sign-off setup (ps)          +60.4                   +35.2
sign-off hold (ps)           -3.1 (19 endpoints)     +4.2
worst clock pin at SS (ps)   84.1                    68.7
flat setup at SS (ps)        +13.6                   -12.5
flat hold SS / FF (ps)       -15.6 / +4.1            +6.8 / +5.0
loaded nets, no parasitics   4                       0
cells                        13,633                  14,059
cell area (um2)              2,253                   2,254
hold cells                   1,274                   1,661 (5.96% of area)
============================ ======================= =======================

All three levels at this commit:

================= ============== ============== ==============
Figure            qr_slice       vector         bfw_top
================= ============== ============== ==============
flow WNS SS (ps)  +36.9          +41.0          +20.6
flow hold SS/FF   +10.8 / +5.1   +6.8 / +5.0    +12.0 / +5.1
sign-off setup    +50.2          +54.1          +35.2
sign-off hold     +3.2           +3.0           +4.2
electrical        pass           pass           pass
clock pin at SS   61.7           65.5           68.7
cells             50,474         44,816         14,059
cell area (um2)   7,948          7,094          2,254
================= ============== ============== ==============

The stage reports of the repairs (global route among them) include the top's two hold margins, and the final
reports do not. The slice is unchanged. The vector partition lost 328 cells and 70 um2, as its output port
buffers now drive only their ports, and its WNS fell from +44.6 to +41.0 ps.

What failed or went unchecked
-----------------------------

- Flat setup misses by 12.5 ps at SS in the functional mode, on ``scan_out[17]`` and ``scan_out[19]`` from
  ``u_slice2`` (+13.6 ps before). The cause is the reference of the inputs above, on the output side. The
  flat reference comes earlier than the top's, and the top's own timing and sign-off pass these paths. No
  margin was added for it.
- After the second split the top's registers spread 35 ps at SS and 44 ps at FF (mean of early and late
  arrival), over the 20 ps that the tree builder aims at.
- Both hold margins are set from the gaps measured on this tree (13 ps and 27 ps). A tree that shares less
  with the vector partition's branch, or that moves the partitions against the top's registers, needs them
  measured again.
- Of sign-off's checks only ``slack`` and ``electrical`` (all levels), ``clocks`` (top) and ``rtl`` (vector
  partition) were run. Where inside the two extractors their capacitance parts was not traced.
