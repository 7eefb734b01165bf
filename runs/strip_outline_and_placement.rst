Strip outline and placement of all three levels
===============================================

The RTL shrank during the evening (the slice from 61,600 to 42,000 cells once its adders became Sklansky
trees), so the outlines were derived a second time from the netlists of about 00:00 UTC, and all three
levels were placed on them. The partition row is 136.08 um tall, which keeps the strip at 5.1:1.

============== ============== ========== =============== ===========================
Level          cells (synth)  flops      die (um)        core (um)
============== ============== ========== =============== ===========================
qr_slice       42,018         9,622      137.27 x 137.16 136.19 x 136.08
vector         34,172         9,353      267.62 x 137.16 266.54 x 136.08
bfw_top        6,802          3,282      850.18 x 166.59 849.10 x 165.51
============== ============== ========== =============== ===========================

Three causes of the first top-level misses were found and fixed in this run:

- The top timed ``scan_en`` at the functional period into every partition, through up to 1,100 ps of
  buffers across the strip and 470 ps inside the slice (WNS -956 ps). ``scan_en`` and ``test_mode`` are
  static in every mode and sign-off holds them by case analysis, so the flow's constraints now void only
  their setup; hold on shift paths is still repaired.
- Chains ended far from their ports: a slice's ``scan_out`` arc was 389 ps with ideal clocks. The stitch
  now runs each chain out and back (a U) and moves its two ports to the heights of its first and last flop.
  The slices put their clock and test pins on the edge away from the vector partition, nearer the strip's
  ends (top WNS -205 ps, then -99 ps, then met).
- The top's stages did not see new partition views, and the top's channel rows held taps under the
  channel blockages, which the legality check refused. Row pieces under 14 um are now dropped.

Placement at SS with scan flops, 5% OCV and 35 ps uncertainty, ideal clocks:

============== ======================= ======================= ============ ============ =========
Level          global WNS / hold (ps)  detail WNS / hold (ps)  cells placed utilization  GR usage
============== ======================= ======================= ============ ============ =========
qr_slice       +89.3 / +31.5           +86.6 / +31.6           49,093       45.0%        18%
vector         +59.9 / -1.6            +51.7 / -1.7            41,098       35.7%        18%
bfw_top        +111.9 / +7.7           +131.1 / +8.3           11,037       n/a          6%
============== ======================= ======================= ============ ============ =========

No level has global-route overflow; TNS is 0 at every level. The vector partition's worst path lies in
the normalizer's second multiplier (``u_normalizer.g_lane[3].u_lane``); the top's worst paths are the
reset recovery paths to the asynchronously cleared handshake flops. SLVT is 0.2 to 7.7% of the cells.

What failed or went unchecked:

- Hold is judged with ideal clocks. The vector partition shows -1.7 ps, which the clock tree and hold
  repair of the next stage will settle.
- The top has one and the vector partition two slew violations, the worst 18 ps over 160 ps; they are
  left to the repair after the clock tree.
- The top was placed with views of the partitions written from placement with ideal clocks, so its port
  timing against the partitions is an estimate until the partitions are routed.
- The vector partition's utilization is 36%, well under 52%, because its width is set by the macro
  packing (nine stores and five channels of at least 14 um of rows) and its height by the slices.

Rebuilt from a clean build folder
---------------------------------

All three levels were built again from committed files on an empty build folder: the partitions at
48054f2 and the top at 00d494f, which clears ``wgt_valid`` from the core reset only. The vector
partition repeated its figures exactly. The slice came out 25 ps worse than in the first run (+61.5
against +86.6 ps), which was made on a netlist of uncommitted RTL; the difference was not traced, and
the slice is still well inside the -59 ps bound. The top's figures include the reset change.

============== ======================= ======================= ============ ==========
Level          global WNS / hold (ps)  detail WNS / hold (ps)  cells placed cell area
============== ======================= ======================= ============ ==========
qr_slice       not kept                +61.5 / +10.2           49,519       7,847 um2
vector         +59.9 / -1.6            +51.7 / -1.7            41,098       6,775 um2
bfw_top        +101.2 / +7.5           +100.1 / +8.3           11,330       2,076 um2
============== ======================= ======================= ============ ==========

The trial global route after legal placement ends with no overflow at every level. Synthesis, placement
and the trial route take about 30 s for each partition and 17 s for the top at eight threads.
