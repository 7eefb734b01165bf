Top sign-off closure and the outlines of the utilization targets
==================================================================

The sign-off of every level from a clean checkout (run ``final_signoff``) left the top failing DRC on M7
width at its supply stacks and one pin's slew, and four of the project's own targets open: flat setup, the
top's 110 ps bus slew, the balance of the clock between levels and the utilization of both partitions. This
record covers the fixes. The figures in the tables are from ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 184c1e6 at eight threads (52.2 minutes), unless a line says otherwise.

M7 width at the supply stacks
-----------------------------

Sign-off's deck found 498 faults of M7.W.2 in the windows that it ran, all at the via stacks that join the
top's M6 straps and the partitions' M6 pins to the 1.6 um M9 straps. Read from the GDS, every one of the 1,930
stacks left an M7 landing 1.39 um wide and 0.26 um tall. M7 is a vertical layer with a horizontal width of at
most 640 nm, and the grid generator filled the whole 1.6 um crossing with four columns of V6 bars (0.288 um
each, 0.34 um apart)::

   M7.W.2 354.844 162.923 356.236 163.183     (a 1.392 x 0.26 um landing under an M9 strap)

One column of cuts would have met the rule, and was tried first. It cut the cuts of each stack to a quarter,
and the vector partition's middle then dropped 3.35% on VDD against the top's 2.5% share, because the drop
analysis feeds each partition at the middle of its M6 pins and the whole pin's current passes the nearest
stack. Two columns 0.336 um apart give a landing of 0.624 um, inside the rule by 16 nm. The M9 pitch was
halved to 12.5 um, and the pair of straps nearest each partition's middle became a VDD, VSS, VDD triple across
it, so that VSS joins at the middle and VDD at two stacks 2.6 um to each side.

================================ ================= ===================== =====================
Top grid                         ``final_signoff`` one column, 12.5 um   two columns, triples
================================ ================= ===================== =====================
M7 landing (um)                  1.392             0.372                 0.624
Drop VDD / VSS, whole straps     1.07% / 1.18%     3.35% / passed        1.95% / 1.60%
Drop VDD / VSS, points 50 um     3.29% / 3.44%     4.61% / not read      3.46% / 3.74%
================================ ================= ===================== =====================

The middle column comes from the top's GDS of commit 716ebff read by sign-off's ``ir`` check with the
partitions' power of run ``final_signoff`` (36.5 and 67.6 mW) given as ``macro_mw``. The points case feeds the
top only at points 50 um apart on every full-height M9 strap (``scripts/supply_points.py``), and its last
column was run the same way on the routed layout of commit 9754785. It still fails the 2.5% share.

Slew of the top's buses
-----------------------

One data pin read 179 ps in sign-off against 160 ps: a BUFx8 in the south band drove a 141 um wire up to the
north band, which the estimates had passed. Our new top slew check found 23 pins over the plan's 110 ps on the
feed and return buses (worst 128.4 ps). Repairing to 110 ps with 31% of the limit in hand (slew margin) still
left pins at 115 to 121 ps, on nets of 85 to 100 um along the south band, because the repair after routing
only acts on nets that break the limit itself. The flow's SDC now holds data nets at the top to 110 ps
(sign-off's modes keep 160 ps), the repairs keep 5% in hand and repeat wires over 50 um, and the repair after
routing takes the same options.

Clock balance between levels
----------------------------

Our clock balance check read the mean clock arrival at the registers of each level on the flat netlist. The
west slices' registers came 95.5 ps after the vector partition's at SS (54.6 ps at FF), because the tree
builder treats the partitions' clock pins as plain sinks and does not see their insertion delay. The flow now
pads each partition's clock pin with BUFx4f cells after the tree, one at a time, until the pin's arrival plus
the partition's own mean insertion delay (from its routed run's arrivals file) meets the latest level. The
inputs of the tree's own buffers are also split above 56 ps at SS, since extraction read two trunk wires of
170 and 190 um at 83 to 86 ps where the tree had estimated 66 to 72 ps.

Flat setup on the scan outputs
------------------------------

Flat timing missed setup by 26.5 ps on ``scan_out[9]``. The path started at the slice's reset register, the
last flop of its chain, and reached the slice's port through the ten buffers of the reset net, 472 ps after the
register's clock. With the SDC's 470.4 ps of output delay the slice had ample slack, and the top's 150 ps of
wire to its own port then did not fit. The partitions' repairs now give their scan outputs a partition port's
budget (800 ps of output delay, 341 ps from the clock pin), and the top's repairs count its core scan outputs
against 510.4 ps.

Outlines
--------

The slice's core was cut from 2,522 to 2,190 sites (118.26 um) and the vector partition's from 504 to 428 rows
(115.56 um), the outlines that the utilization targets imply (*Design specification*, RTL freeze and
outlines). The slice was tried first at 2,207 sites, which gave exactly 54.0%. The vector partition is now
20.5 um lower than the slices, so each channel between two partitions stops at the lower one. The first top
run on the new outlines stopped in detailed placement, because the channel beside the vector partition covered
the end caps of the rows above it.

Results
-------

The slice and the vector partition pass the whole sign-off, and the top is open only on its mutant score::

   SIGNOFF PASS qr_slice: 27 passed
   SIGNOFF PASS vector_partition: 27 passed
   SIGNOFF OPEN bfw_top (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``final_signoff`` (d907cdb)
     - This run (184c1e6)
   * - Setup in sign-off, slice / vector / top (ps)
     - +59.2 / +54.1 / +43.1
     - +62.6 / +48.9 / +85.5
   * - Hold in sign-off, slice / vector / top (ps)
     - +3.5 / +3.0 / +4.2
     - +3.7 / +2.9 / +4.4
   * - Top DRC faults (M7.W.2)
     - 498
     - 0
   * - Top worst data slew at SS, own check
     - 128.4 ps
     - 87.5 ps
   * - Drop, slice / vector / top
     - 0.32 / 0.42 / 1.18%
     - 0.33 / 0.28 / 1.95%
   * - Utilization, slice / vector
     - 46.8% / 37.5%
     - 54.7% / 53.3%
   * - Die, slice / vector / top (um2)
     - 18,828 / 36,707 / 141,631
     - 16,369 / 31,216 / 129,684
   * - Routed cells, slice / vector / top
     - 50,765 / 44,816 / 13,890
     - 51,449 / 46,390 / 15,063
   * - Top power on the workload
     - 216.1 mW
     - 216.8 mW
   * - Flat timing at SS, setup / hold
     - -26.5 / +5.4 ps
     - +40.4 / -3.9 ps
   * - Clock balance, SS / FF
     - 95.5 / 54.6 ps
     - 48.0 / 63.7 ps
   * - Hold-buffer share, slice / vector / top
     - 0.98 / 3.73 / 6.63%
     - 0.96 / 4.08 / 4.79%

The vector partition first failed its own drop at the new outline, 0.515% on VDD and 0.522% on VSS against
its 0.5% share, at clock buffers between the stores (run of commit 86749da). Its M5 straps now stand every
2.7 um, and it drops 0.28% and 0.26%. The top's grid script for partitions now counts among every stage's
inputs, which it had not.

Scan shift through all 44 chains (52,851 flops), the reset simulation from X, clock slew (worst 75.8 ps at
the top), SLVT share, hold-buffer share, the IR split and the top slew check pass. The top's routing has one
global-route edge over its adjusted capacity and none short of tracks, and detailed routing left no violation
at any level.

What failed or went unchecked
-----------------------------

- Clock balance fails at FF, 63.7 ps against 50 ps, and passes at SS with 48.0 ps. The pads are chosen on
  the tree stage's estimates, on which the five partitions lay within 14 ps of each other; after routing the
  east slices' registers came 37 to 45 ps after the top's and the vector partition's. Padding can only delay,
  and the top's own registers cannot be padded, so choosing the pads on routed arrivals would need the top's
  tree to be built again or a correction carried from one run to the next. Not done.
- Flat timing misses output hold on ``wgt_data[99]`` by 3.9 ps at SS (TNS -36.5 ps). Timed flat, the port
  reference is a register of the vector partition 112 ps after the top's output register; sign-off's own
  output hold of that port passes (+87.7 ps at SS, +45.6 ps at FF). This follows from the spread above.
- The top's mutant score is 24 of 30 against 26 (``tb/README.rst``).
- The top still drops 3.46% and 3.74% if fed only at points 50 um apart.
- The M7 landings of 0.624 um leave 16 nm to the rule. Sign-off's DRC ran on 293 of the top's 1,462 windows,
  as it does by default.
- Clock balance read 4.2 ps, 27.0 ps and 48.0 ps at SS on three builds of this session whose partitions
  differed only slightly, so it is sensitive to small changes below it.
