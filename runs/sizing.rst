Sizing: cell counts at first synthesis and the lane count
=========================================================

The plan estimated 26,000 cells for a QR slice, 19,000 for the vector partition and 9,000 for the top's
own logic, about 132,000 placed cells in all. We counted cells at synthesis (SS, LVT and SLVT, registers
kept as written, the SRAMs as macros) as the RTL of each level landed.

================= =========== ============================== ================================ ==========
Level             Estimate    First complete RTL             Current RTL                      Ratio
================= =========== ============================== ================================ ==========
qr_slice          26,000      61,595 cells, 9,885 flops      42,425 cells, 10,046 flops       1.63
vector_partition  19,000      43,115 cells, 9,787 flops      34,200 cells, 9,353 flops        1.80
bfw_top (own)     9,000                                      about 7,000 cells, 3,360 flops   0.78
whole design      132,000                                    about 211,000                    1.60
================= =========== ============================== ================================ ==========

The first figures are from the flow's synthesis at about 22:50 UTC and the current ones from the RTL
owners' synthesis runs with the same script at about 00:20 UTC (slice) and 00:00 UTC (vector partition),
so they are estimates until the flow's own run at the landed commit is recorded in the run table.

Where the cells go
------------------

In the slice, the two MAC lanes take about 11,500 cells and the sequencer's own logic (projection buffer,
column state, issue pipeline, operand muxes) about 12,500. The exact block floating-point arithmetic (combine,
reciprocal square root, coefficient and growth bound, weighted pivot, weight scales) takes about 12,000 even
with one scalar multiplier shared among those units. The first complete version had a multiplier in each of
them (62,300 cells). In the vector partition the normalizer takes about 19,500 cells, of which about 11,000
are multipliers. About 6,000 cells of that partition are inverters, because ASAP7's flops have only an
inverted output.

Lane count
----------

MAC_LANES stays at 2. It is the smaller of the two allowed values, so it is already the one nearest
26,000 cells, and at 2 lanes the workload meets the cycle budget (2,219 cycles a subband against 2,800,
11,954 for the burst of 18 against 14,000). A three-lane slice was not synthesized: the RTL supports only
two lanes (the three-lane realignment buffer of the plan is not built), so there is no count for it.

A lower bound stands in for that count. One ``qr_lane`` synthesized alone with the flow's synthesis script
(SS, 1.176 ns, clock met by the synthesis estimate) takes 5,995 cells, 875 of them registers. A three-lane
slice is therefore at least 42,425 + 5,995 = 48,420 cells, 1.86 times the estimate, before its realignment
buffer, the third lane's operand selection in the sequencer and the wider projection buffer are counted. It
is farther from 26,000 than the two-lane slice, so the choice of two lanes does not depend on the missing
count. The figure was made at commit 289531a with::

   printf '%s\n' rtl/common/bfw_pkg.sv rtl/common/clock_gate.sv rtl/qr_slice/qr_gated_register.sv \
     rtl/qr_slice/qr_product_rows.sv rtl/qr_slice/qr_csa_tree.sv rtl/qr_slice/qr_prefix_adder.sv \
     rtl/qr_slice/qr_lane.sv > lane/rtl.f

and the synthesis call of ``tools/tools.mk`` on top ``qr_lane`` with a clock of 1,176 ps on ``clk`` and
35 ps of setup uncertainty.

What is open
------------

Both partitions remain well over the plan's estimates. Getting the slice near 26,000 would need one small
sequential datapath for all scalar steps, which is a redesign, so the outlines were derived again from the
synthesized areas (*Design specification*, Floorplan). Nothing was padded or cut to reach a size.
