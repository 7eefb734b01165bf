Static drop of the slice and the top, and the top's GDS
=======================================================

The sign-off's drop check failed on the slice (0.513% on VDD, 0.516% on VSS, against 0.5%) and on the top
(4.07% and 3.28%, against the top's share of 2.5%), and its LVS found both partitions drawn differently in
the top's GDS than in their own. All runs below are the sign-off command's, with ``--only`` and six threads
or fewer, on a routed build of all three levels. The vector partition was not rebuilt.

Drop at the partitions' middles
-------------------------------

The drop analysis feeds a block at the middle of each of its supply pin shapes, not spread along them.
In the top, each partition is fed at one node in the middle of every M6 pin, and the current then runs
along the M6 pin to the nearest M9 join. An M6 pin of 0.288 um carries 1.3 ohm a micron, and the middle
of the vector partition (425.08 um) stood 8.1 um from the nearest VDD strap and 5.5 um from the nearest
VSS strap, with the next ones 17 and 20 um away on the other side. Each of its 25 pins per net takes
about 3.9 mA (67.6 mW), which gives the 28.5 mV that the check read::

    fail drop/VDD: 4.0731 % (at most 2.5), 28.5 mV at u_vector (425.076, 85.689)
    fail drop/VSS: 3.2816 % (at most 2.5), 23 mV at u_vector (425.076, 85.305)

The via stacks from M9 to M6 are not the bottleneck. Fitted to the two figures above, a stack adds about
0.2 ohm, against 10 to 26 ohm of M6 pin between the middle and the joins. So the top now places a VDD
strap 1.3 um west and a VSS strap 1.3 um east of each partition's middle, where the 25 um pairs leave that
net more than 2.6 um from it. Four partitions got a pair (u_slice0, u_slice1, u_vector) or a VSS strap
(u_slice2); u_slice3 already had a VSS strap 0.4 um and a VDD strap 2.2 um from its middle.

The slice's register files fail for the same reason one level down. Each is fed at the middle of its M4
supply bars (5.1 ohm a micron), and in the east bank the core's M5 straps missed that middle by 2.0 and
3.4 um. The slice's grid now gives each register file three M5 pairs of its own at a pitch of 2.7 um, the
middle pair on its centre line, joined to the M4 bars below and the M6 straps above. A macro grid's straps
replace the core's over the macro.

Partitions in the top's GDS
---------------------------

The GDS merge reads each partition's GDS, whose copies of the standard cells and vias come in renamed
``NAME$1``. It moved their instances to ``NAME`` through references that did not change the layout, and then
deleted the copies together with those instances. The slice in the top's GDS kept 58 of its 173 child
cells, only those that the top itself does not use. The merge now inserts each instance again under the
cell of the same name, and only where every layer of the copy draws the same, otherwise it stops. On a
small layout of our own, that comparison refused a copy with a gap in its metal and one drawn on another
layer, both of which the old test of the bounding box let through. The
partitions' abstracts match their GDS in size (137.268 x 137.16 and 267.624 x 137.16 um), and every pin
rectangle of the abstracts is drawn. The unread ``test_mode`` pin has its pin shape and label but no metal.

Results
-------

=========================  ==================  ==================  ========================================
Check                      Before              After               Runs
=========================  ==================  ==================  ========================================
Slice drop, VDD / VSS      0.513% / 0.516%     0.322% / 0.299%     ``g_qr_slice_ir0``, ``g_qr_slice_ir``
Top drop, fed over M9      4.07% / 3.28%       1.07% / 1.18%       ``g_bfw_top_ir_strap0``, ``_strap1``
Top drop, 50 um points     6.52% / 6.10%       3.29% / 3.44%       ``g_bfw_top_ir_points0``, ``_points1``
Top LVS                    fail (gds/cells)    pass (7 of 7)       ``g_top_lvs0``, ``g_top_lvs``
=========================  ==================  ==================  ========================================

After the change the slice's worst points are clock buffers by the register files (2.26 mV at
``sram_clock_buffer_1``), no longer the register files themselves. The top's worst point is still the
vector partition's middle, now at 7.5 mV on VDD and 8.3 mV on VSS.

Both changed levels were routed again, the slice with six threads and the top with four, and then checked
for slack and routing:

==========================  ====================================  ====================================
Figure                      qr_slice                              bfw_top
==========================  ====================================  ====================================
Flow's WNS, hold (SS, FF)   +46.0 ps, +5.1 ps (was +36.9, +5.1)   +30.3 ps, +5.1 ps
Router violations           0                                     0
Sign-off ``routing``        pass (6 of 6)                         pass (6 of 6)
Sign-off ``slack``          pass (setup +59.2 ps, hold +3.5 ps)   setup +16.5 ps, hold fails
==========================  ====================================  ====================================

The top's hold fails at all three corners on the paths from the vector partition's outputs into the weight
buffer, worst -17.4 ps at FF (428 of 7,621 endpoints)::

    fail hold/func/FF: -0.017369 ns (at least 0), u_vector/wgt_header[7] to
        u_output_merge.u_weight_buffer.g_entry[3].value[135]$_DFF_P_/D

The capture clock comes through the weight buffer's clock gate at 0.504 ns, against 0.230 ns at the
partition's clock pin, while the flow's own report read +5.1 ps. Earlier top builds failed on the same
paths (-16.8 ps at FF), so we take this as the top's clock tree and not the grid, but the top before
this change was not timed by the sign-off command here, so that is not shown.

The top's drop needs the partitions' power, which the sign-off command takes from their own runs. Those
runs were not in this build, so the top's runs give it as ``macro_mw`` (slice 36.5 mW from
``g_qr_slice_ir0``, vector partition 67.6 mW from ``g_vector_partition_ir0``). Without it the partitions
draw nothing and the top reads 0.45%. With these figures the old grid gave exactly the 4.07% and 3.28% of
the whole sign-off run.

The command feeds the top's net over the whole length of every M9 strap. The integration notes (Supply)
only promise a supply point at least every 50 um along each strap, so we also ran the top with points on
every full-height M9 strap at y = 8.3, 58.3, 108.3 and 158.3 um (50 um apart). That case still fails
at 3.29% and 3.44%: each partition's current now runs down the new straps beside its middle and then 25 um
along M9 (0.25 ohm a micron) to a point. The 2.5% share of the notes does not hold at that spacing with
this grid.

Not checked
-----------

The top still fails its 2.5% share with supply points 50 um apart, and the grid was not changed further
for that case. The vector partition was not changed or rebuilt. Its own drop read 0.42% in
``g_vector_partition_ir0``, and the top's runs used its power from that run. The slice's power in the top's
runs is from before the slice's change, since its cells drew the same (30.55 mW against 30.54 mW, register
files' own share aside). The top was built before two comment lines of its grid script were reflowed, so
its build stages will run again. Drop was judged only in the static analysis at the typical corner, and
current density was not looked at. The top's DRC was not run on the new M9 straps.
