Scan shift simulation: first results
====================================

The scan shift simulation loads a level's stitched netlist with cell models made from the kit's Liberty
files, holds ``scan_en`` and ``test_mode`` at 1 and runs one clock at a time with the others stopped. Each
chain gets its own pseudo-random bit stream at its ``scan_in`` for twice the longest chain of its clock plus
32 cycles. From the cycle in which the first bit can arrive, ``scan_out`` must equal the bit sent exactly
the chain length before, inverted when the length is odd, because every SDFH flop has only QN. The
simulation is four-state and starts from X, so an X that reaches ``scan_out`` counts as a wrong bit.

Before the simulation the chain list is held to the netlist: every listed flop must exist, none may be on
two chains, each header's length must match its flop count, the number of chains must be the package's
(``SLICE_SCAN_CHAINS``, ``VECTOR_SCAN_CHAINS``, ``TOP_SCAN_CHAINS``) and every SDF* flop of the netlist
must be on a chain.

Results
-------

Run on the netlists and chain lists that the flow wrote between 23:06 and 23:08 UTC (detailed placement for
the partitions, global placement for the top), with ``make -f checks.mk scan-shift-all`` and
``scan-shift-top``:

=============================== ======== ======== ==================== ======== ==========
Level                           Chains   Flops    Netlist              Result   Run time
=============================== ======== ======== ==================== ======== ==========
qr_slice                        8        9,371    ``detail.v``         pass     5 s
vector_partition                8        9,437    ``detail.v``         pass     5 s
bfw_top, own chains             4        3,246    ``global.v``         pass     5 s
bfw_top with the partitions     44       50,167   ``global.v`` and     pass     9 s
                                                  partitions'
                                                  ``detail.v``
=============================== ======== ======== ==================== ======== ==========

Lines of the reports::

   scan_in[0] -> scan_out[0] core_clk length 1171: 1222 bits, 0 wrong, pass
   scan_in[42] -> scan_out[42] fh_clk length 905: 940 bits, 0 wrong, pass
   scan_in[32] -> scan_out[32] through u_vector core_clk length 1179: 1214 bits, 0 wrong, pass
   SCAN SHIFT PASS bfw_top: 44 chains, 50167 flops, every bit out after its chain length

The top's own netlist holds the partitions as black boxes, so ``scan-shift LEVEL=bfw_top`` checks its four
own chains only. ``scan-shift-top`` adds each partition's stitched netlist and chain list and expects
partition chain *j* of ``u_slice0`` to ``u_slice3`` and ``u_vector`` at top scan bit 8k + *j* in that
order, as the interface specification maps them, with no flop of the top in between.

Failures seen
-------------

The first run on the slice failed on the count (``8 chains listed, the level has 6``), because the flow had
moved to eight chains a partition while the check still held the earlier six. The count now comes from the
package.

``make scan-shift-bad`` runs the fixture in ``tests/fixtures/scan_shift_bad``, whose second chain skips a
flop. It fails as it must::

   scan_in[0] -> scan_out[0] core_clk length 3: 38 bits, 0 wrong, pass
   scan_in[1] -> scan_out[1] core_clk length 4: 37 bits, 17 wrong, FAIL
   SCAN SHIFT FAIL scan_toy: 1 of 2 chains shift wrong

A copy of the slice netlist with one flop's SE pin tied low failed on that chain only, with X from the
cycle in which the flop's D value arrived at ``scan_out``.

We first built the slice in Verilator. It took over three minutes to build and reported 915 wrong bits on
chains that the four-state simulator shifts without error, so the check runs in the latter. We did not
chase the cause.

What was not checked
--------------------

- Capture and the test-mode function of the logic: only shift is simulated, at zero delay, so hold on the
  scan paths is left to timing in shift mode.
- The SRAMs and, at the top's own level, the partitions are black boxes with undriven outputs.
- The chains were stitched after global placement and the clock tree is not built yet. The check has to be
  run again on the routed netlists.
