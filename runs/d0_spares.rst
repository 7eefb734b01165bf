D0 spare cells in every level
=============================

D0 puts spare groups into the free sites of every level's routed C0 layout, so that a fix found once the
base masks exist costs metal masks only. A group is a scan flop (SDFHx1), two NAND2x1, two NOR2x1, two INVx1,
a BUFx2, an AOI22x1, an OAI22x1, an XOR2x1 and an HB1xp67 delay cell, all LVT as the design's own cells, with
a TIELOx1 that holds every input low, the flop's clock, data, scan input and scan enable included. Outputs are
open, every spare cell is dont_touch, and names run ``spare_gNNN_KIND`` with the tie net ``spare_gNNN_lo``.
The flop joins no chain and no clock net.

Run ``d0_eco`` is ``make LEVEL=... d0-views`` for the slice, the vector partition and then the top, on
``scripts/spare_sites.py`` and ``flow/d0/spares.tcl`` of commit 5b37c96, in the build of run
``signoff_full`` whose C0 layouts were left as they were. Each ECO stage took 5 to 11 s.

Sites
-----

``scripts/spare_sites.py`` reads the C0 DEF and sweeps from west to east: each new site reaches the westmost
standing cell that no site reaches yet, and of the places that do, it takes the one that reaches the most such
cells. Every standing cell then has a site within 17.5 um (Manhattan). A second sweep over the control logic
alone, at 12.5 um, adds sites there: the registers of the top's decoder, dispatcher and output merge, the
vector partition's job table and the stacker's control (its data registers aside), and the slice sequencer's
own registers of eight bits or fewer (state, step, counters and flags). The 2.5 um left of the 20 um reach
covers a group's own extent, since a group is laid out 1.7 um wide over a few rows; at 2.4 um wide the worst
cell of the vector partition came out at 20.0 um.

``flow/d0/spares.tcl`` puts each group at its site, lets the legalizer find free sites with every standing cell
locked (largest move 2.9, 3.8 and 3.3 um), routes the tie nets alone and checks hold and slew. None needed B0's
repair round, which the script runs only if hold falls under 1 ps or a pin is over its slew limit. Fill is
placed again round the groups.

======================== =========== ================== ========= ========= =========== =========== ===========
Level                    Groups      Spare cells        Share     Reach     Mean reach  Nets routed Flow hold
======================== =========== ================== ========= ========= =========== =========== ===========
``qr_slice``             63 (21 c.)  819                1.57%     19.1 um   9.8 um      63          +2.8 ps
``vector_partition``     62 (10 c.)  806                1.67%     18.6 um   10.6 um     62          +4.1 ps
``bfw_top``              85 (7 c.)   1,105              7.09%     19.2 um   9.1 um      85          +2.8 ps
======================== =========== ================== ========= ========= =========== =========== ===========

Groups marked c. were added over the control logic. Shares are of the level's standing cells (standard cells
less fill and taps): 52,164, 48,219 and 15,584. Caps: 2% in a partition, 8% at the top. Detailed routing ended
with no violation at every level, and the flow's setup slack is C0's at each (+49.7, +40.3 and +87.3 ps at
SS; the top's +88.5 ps in C0 moved to +87.3 ps with the partitions' D0 views).

Own checks
----------

Run ``d0_own`` is ``make signoff-own REV=d0`` at commit 8a7e745, after the sign-off runs of
``runs/d0_d1_signoff.rst``: 34 checks passed and none failed. Every check of C0 gives C0's figure, and the new
ones pass:

- Spare reach (``scripts/own_checks/spare_reach.py``): every standing cell has a whole group, every cell of it,
  within 20 um centre to centre; groups complete, inputs tied, outputs open, no spare in a halo or blockage.
- ECO changes against C0: spares 1.57, 1.67 and 7.09%, other cells 0, none removed, resized or moved.
- D0 netlist against C0's, register by register (``make d0-equivalence``): EQUIVALENT at every level, all
  registers paired but the spare flops (63, 62 and 85), which have no partner and drive nothing.
- Utilization is judged without the unused spares: 54.9% and 54.2%, 55.6% and 54.8% with them.
- Hold-buffer and SLVT shares leave unused spares out of both sides, so the spare delay cells do not count as
  hold cells until a later ECO wires them in: 1.47, 5.14 and 6.31%; SLVT 1.8, 6.8 and 0.5%.
- Scan shift lists the spare flops as outside every chain (inputs tied, in no chain); the reset from X lists
  them as unknown for ever, their clock being tied.

Flat timing, clock balance, top data slew, clock slew and latency at every level, the supply points, the
reset from X and the drop split (2.46%, 0.33% and 0.28% of 2.5%, 0.5% and 0.5%) gave C0's figures. Two
faults were found and mended on the way: the top's netlist proof was given the partitions' views by a relative
path, which the tool refused (commit 98d11ab), and the chains file was copied after the top's netlist, which
the scan shift check refuses (commit a41c247).

.. image:: vector_partition_d0_spares.png
   :width: 600
   :alt: vector partition D0: spare cells in red between the SRAM columns and over the logic above them

The pictures ``qr_slice_d0_spares.png``, ``vector_partition_d0_spares.png`` and ``bfw_top_d0_spares.png`` show
the spread of every level's groups (``scripts/spare_map.py``).
