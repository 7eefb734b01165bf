Clock tree, routing and GDS of all three levels
===============================================

The flow now runs on from legal placement through six more stages, each a session with its own
checkpoint: ``cts``, ``repair`` (setup at SS, hold at SS and FF with a margin of 5 ps), ``global_route``
(with antenna repair), ``detail_route`` (with a last repair on the extracted routes), ``fill`` and
``final`` (extraction, both corners, DEF, netlist, SPEF and SDC). ``make gds`` streams the GDS with
KLayout, and ``make views`` writes the abstract and a Liberty view at SS, TT and FF, each corner in a
session of its own and without the input driver. The slice and the vector partition were routed first,
and the top was then placed and routed on their routed views. The figures below are from commit 2fb268f,
eight threads, on the RTL of about 02:10 UTC.

Causes and fixes
----------------

**SRAM pins off the tracks.** The first detailed route of the slice stopped at once, since none of the
SRAMs' 840 pins had an access point. The SRAMs stood on row edges (35.10 um), which put their M4 pins 12 nm
off the M4 tracks. The slice's columns now start on a multiple of 2.16 um (a row edge and a track), the
vector partition's SRAMs 36 nm above the core's edge, and the top's partitions where their pin grid meets
the strip's. The slice then routed with 910 violations, all at the west bank's pin edge::

    violation type: Metal Spacing
        srcs: net:_10185_ net:VSS
        bbox = (8.8520, 36.0720) - (8.8690, 36.0960) on Layer M4

The mirrored bank had an M5 track inside its 24 nm pins, so the router came down by a via whose M4 pad
reached the SRAM's own supply bars 24 nm away. The east bank has no track there and is entered on M4. The
west bank now stands 24 nm in from the core's edge, and the slice routes with 0 violations. In the vector
partition the one violation left sat where the two weight buffers abutted, and a gap of 0.96 um cured it.

**Reset budget behind the tree.** After the top's tree, WNS was -293 ps on the reset recovery paths. The
reset ports' input delay was set against the registers' mean arrival (725 ps at SS), and that counted into
a 588 ps bound that ignores clock latency. The resets now count from the clock's source, and their worst
recovery slack is over +300 ps.

**Estimates on global routes.** With the platform's wire values, the top's clock pins to the partitions
came out 80 to 130 ps later on global routes than on the placement, and hold repair at global route put in
2,352 buffers. In the routed slice the extraction rules foretold the latest register at 268.1 ps and
extraction gave 270.1 ps, where the platform's values gave 288.8 ps. From the clock tree on, estimates go
by the extraction rules, which differ by 11 ps between placement and global route at the top. This
replaces ``set_wire_rc -clock -layer M5``, which would switch the rules off for every net.

**Hold padding.** Hold repair had also padded ends that met the margin narrowly, which cost 700 to 1,600
buffers a level at global route. Each hold repair now mends only the ends that miss 5 ps. Extraction after
routing took 3 to 6 ps from the hold that global routing had estimated (the top fell to +1.3 ps), so the
detailed route stage now repairs once more on the extracted routes and routes the touched nets again.

**Scan ports at the strip's ends.** The top's global route overflowed (66 tracks on 58 gcell edges, 5
edges with more wires than tracks) in the 0.56 um margin beside the end partitions, where the scan wires
ran up and down to their ports. The end partitions' scan ports now stand level with their pins, and the
other scan ports on the bands' stretch of the edge, inputs north and outputs south. No edge is then over
its real capacity.

**SRAM clocks.** The SRAM clock pins are taken off the tree before it is built, and each SRAM then gets a
BUFx12f beside its clock pins. Six tree nets are tried for its input, and the one that puts the SRAM
nearest 30 ps ahead of the mean arrival of its launching registers is kept. A first choice by a cost
estimate alone gave leads of 3 to 41 ps in the vector partition.

**Port buffers.** Sign-off's electrical check failed the slice's ``feed_valid``, which reached its single
AND gate without a buffer. Ports that meet logic directly now get a buffer beside the pin before the
post-tree repair, kept through the later repairs (22 in the slice, 350 in the vector partition, 143 in the
top). At the top a partition's pin counts as logic too, so the end partitions' scan ports moved from
level with their pins to the bands' stretch of the edge, where their buffers find rows.

**Clock slew.** At the top, extraction put five trunk pins of the tree 1 to 12 ps over the 80 ps clock
slew limit, while the estimates showed none. The tree now aims at 85% of the limit, which leaves one pin
4 ps over. Aims of 80% and 70% built the same tree, and trunks on M5 to M7 put five pins over again.

Results
-------

Timing from the flow's own extraction, 5% OCV, 35 ps setup and 5 ps hold uncertainty:

================= ============== ============== ============== ==========================================
Figure            qr_slice       vector         bfw_top        before
================= ============== ============== ============== ==========================================
WNS at SS (ps)    +36.9          +44.6          +29.5          placed, ideal clocks: +57.8, +47.0, -51.3
WNS at global     +41.7          +45.2          +20.5
TNS (ps)          0              0              0
hold SS / FF (ps) +10.8 / +5.1   +7.4 / +5.1    +16.8 / +5.1   top +1.3 at FF without the last repair
global route      no edge over   9 edges \*     18 edges \*    top: 58 edges over, 5 short of tracks
DRC               0              0              0              slice: no pin access, then 910
cells             50,474         45,144         13,633         placed: 50,663, 40,903, 10,834
cell area (um2)   7,948          7,164          2,253
utilization       46.5%          37.8%          10.1% (bands)
hold buffers      979 (1.0%)     3,253 (3.7%)   1,274 (4.5%)   vector 5,092 (5.5%) with padding
clock slew > 80   0              0              1 pin, 84.1 ps top: 5 pins, up to 91.9 ps
================= ============== ============== ============== ==========================================

\* over the capacity that global routing keeps back (25% of each layer), none over the real capacity.

Clock insertion at the registers, the mean of early and late arrival, with the spread in brackets, in ps:

============ ====================== ====================== ==============================================
Level        SS min / mean / max    FF min / mean / max    clock pins of SRAMs or partitions
============ ====================== ====================== ==============================================
qr_slice     193 / 224 / 234 (41)   115 / 133 / 140 (25)   SRAMs 23 to 30 ps ahead at SS, 10 to 18 at FF
vector       273 / 308 / 326 (53)   165 / 182 / 194 (30)   SRAMs 25 to 35 ps ahead at SS, 9 to 19 at FF
bfw_top      723 / 732 / 737 (14)   438 / 450 / 456 (18)   slices 486 to 499, vector 401 at SS
============ ====================== ====================== ==============================================

The top's ``fh_clk`` registers lie at 327 to 340 ps at SS. A partition's registers sit behind its clock pin
by its own insertion, so at SS the slices' registers come at about 679 to 733 ps and the vector
partition's at about 674 to 727 ps, up to 50 ps before the top's. At FF all three levels lie within 418 to
461 ps.

The pictures ``qr_slice_routed.png``, ``vector_partition_routed.png`` and ``bfw_top_routed.png`` beside
this record are drawn from each level's final DEF by the picture script of the flow, at 0.2, 0.285 and
0.63 um a pixel.

Sign-off's ``slack`` and ``electrical`` checks on the routed DEF of each level:

================= ============== ============== ===============================================
Level             setup (ps)     hold (ps)      result
================= ============== ============== ===============================================
qr_slice          +50.2          +3.2           both pass
vector            +55.8          +3.0           both pass
bfw_top           +60.4          -3.1           electrical passes, slack fails on hold at FF
================= ============== ============== ===============================================

Sign-off reads hold about 2 ps shorter than the flow in the partitions. At the top it misses by 3.1 ps on
19 of 7,621 endpoints at FF, all from ``u_vector/wgt_data`` into the weight buffer registers below the
vector partition, against +5.1 ps in the flow. Both read nearly the same parasitics on the clock nets of
that path (within 1 to 10% in capacitance and 1% in resistance), but sign-off gives several of its clock
buffers 5 to 35% more delay at FF, so it clocks the capturing registers later. A hold margin of 25 ps at
the top took 6,146 hold buffers (18.6% of cell area) and one of 12 ps took 3,099 (10.1%), so neither was
kept, and neither layout was put through sign-off.

What failed or went unchecked
-----------------------------

- The top fails sign-off's hold at FF by 3.1 ps on 19 endpoints, as above. The cause of the difference in
  cell delay between the two timers was not found.
- One clock pin of the top's tree (``clkbuf_9_1_0_core_clk/A``) is 4.1 ps over the 80 ps clock slew limit
  after extraction. The estimates before routing show no pin over.
- The top's sign-off configuration gives the partitions no typical view, which sign-off asks for. The
  top's checks were run from a copy under ``build/`` that names the ``.typical.lib`` views the flow now
  writes. No other sign-off check was run (DRC, LVS, antenna, clocks, grid and drop among them).
- At SS the top's registers come up to 50 ps after the partitions' registers, at the edge of the 50 ps
  that the clock tree plan allows between levels.
- The top's least setup slack in func mode is on the partitions' scan outputs. A slice's own port budget
  takes 706 ps of such a path and the top's 470 ps, so the wire along the band has only what is left.
- The vector partition's utilization is 37.8%, under the 52% target, because its outline is set by the
  macros.
- Global routing judged congestion with 25% of every layer held back. The layers were not tuned.
- The GDS holds the SRAMs as empty cells, since the kit has no layout for them. The merged GDS was not
  checked against a rule deck here.
