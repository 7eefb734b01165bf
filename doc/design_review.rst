=============
Design review
=============

Before design work started, the plan was reviewed against the requirements by
engineers who had no part in it. They worked concrete cases through the plan and
recomputed its budgets, and each finding below comes with the case that fails.
The plan was then fixed, and *Design specification* and *Interface
specification* hold the result. Findings R1 to R29 came from that review. S1 to
S6 are further cases found later by reading the plan, and S7 was found while the
top was designed. They were handled in the same way.

The last column names the testbench run, unit test or flow run that shows each
case. Bench runs are the top-level testbench's runs (``+test=NAME``). Where a run
does not exist yet, the column says "planned". Severity is serious where the
block would give wrong weights, lose data, hang or miss a requirement, and minor
otherwise.


Ordinary operation
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Words 0 to 3 of a new vector for subband 4 are stored, the stacker then
       takes the macro, and the subband is built from half the new and half the
       old report. A decision can also overtake its vectors in the CSI FIFO.
     - Serious
     - Vectors are written whole, complete bits, each decision stamped with the
       vector count, and CSI for a subband with an unstacked job waits.
     - Bench runs ``csi_order`` and ``random``
   * - R2
     - ``wgt_ready`` falls for one cycle while the normalizer still sees the
       registered high and sends the next beat, so a beat is lost. CSI beats
       popped toward a macro that the stacker has just taken have nowhere to
       wait.
     - Serious
     - A weight skid buffer of at least six entries, and credits or skid buffers
       sized from the counted round trip on every registered valid and ready.
     - Bench runs ``back_pressure`` and ``csi_order``, and unit test
       ``output_merge_tb``
   * - R3
     - Jobs finish out of order (an n = 2 job overtakes an n = 8 one), so pairing
       returns with jobs in dispatch order applies the wrong powers and header.
     - Serious
     - A feed header with job, subband and n, echoed on the return, and the job
       table in the vector partition.
     - Bench runs ``workload``, ``slices`` and ``back_pressure``
   * - R4
     - The shipped ``fakeram_256x128`` model ORs a write into the old word, and
       the other two SRAMs have no usable model.
     - Serious
     - The project's own model for every SRAM wrapper.
     - Unit test of both single-port wrappers (write, overwrite, read, chip
       enable low). Planned: the same for the two-port wrapper
   * - R5
     - Three lanes would need three reads and three writes of a bank that has
       two of each.
     - Serious
     - One complex MAC a lane, two elements a word, and at three lanes row pairs
       alternate between the two macros with a realignment buffer.
     - Bench run ``workload`` (2,211 cycles a subband at two lanes). Planned:
       synthesis at three lanes
   * - R6
     - "First slice with a free bank" gives ``u_slice0`` both banks, and a burst
       of four jobs leaves two slices idle.
     - Minor
     - Grant the slice with the most free banks, the lowest index on a tie.
     - Bench run ``slices``, and unit test ``dispatcher_tb``
   * - R7
     - With one projection buffer and ascending columns, capturing the next pivot
       while the current one is still in use updates a column with the wrong
       pivot.
     - Minor
     - Update columns from 7 down to ``k + 1``, so the next pivot is written
       last.
     - Bench runs ``workload`` and ``numerics``, and unit test ``tb_qr_slice``
       (bit-exact against the model's returns on every case)


Limits, errors and mode changes
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - With ``fh_rst_n`` alone the read side clears first and still sees the old
       write pointer, so it pops about four stale entries. A short pulse or a
       stopped clock lets entries be read twice.
     - Serious
     - Both FIFO sides cleared by request and acknowledge, the read side empty
       until it sees the cleared pointer, both clocks running during reset, and
       minimum lengths that cover the handshake.
     - Bench runs ``reset_core``, ``reset_fh``, ``reset_sweep`` and
       ``reset_start``, and unit test ``fifo_clear_tb``
   * - R9
     - With synchronous resets only, the ready and valid outputs stay live for
       several edges after a reset pin falls, and are random from a random
       start.
     - Serious
     - The flops behind ``csi_ready`` and ``grp_ready`` are cleared
       asynchronously by either reset, and the one behind ``wgt_valid`` by the
       core reset (see S4).
     - Bench runs ``reset_core``, ``reset_fh`` and ``reset_start`` (from a
       random start), and unit test ``fifo_clear_tb``
   * - R10
     - A core reset inside a configuration packet lets the decoder take the next
       payload word for a header or a decision.
     - Serious
     - A type field in every group word, payload discarded while no packet is
       open, and an atomic commit from a staging copy.
     - Bench runs ``config`` and ``reset_fh``, and unit test
       ``cfg_decoder_tb``
   * - R11
     - With ``lambda = 0`` a ``sqrt(lambda)`` row is zero and the normalizer divides
       by zero. A small lambda loses precision (5% at 1e-5).
     - Serious
     - Identity regularization rows with a lambda-weighted inner product, zero
       columns give zero weights and are flagged, zero-power ports are left out.
     - Bench run ``numerics``, and unit test ``tb_qr_slice`` on the same model
       cases
   * - R12
     - An update can reach 1.94 times full scale (a flat vector against the same
       vector with port 31 negated), and 40% of updates on random sets raise a
       column's peak.
     - Serious
     - The block exponent is raised by the growth bound before each update pass,
       and mantissas are renormalized on the next read.
     - Bench run ``numerics`` and unit test ``tb_qr_slice``, on the model's
       case ``growth``
   * - R13
     - A subband of 18 to 31 selects a macro that does not exist, and n = 0 can
       leave a bank that never finishes, which blocks a waiting configuration
       packet for good.
     - Serious
     - The decoder drops every such decision with a defined outcome.
     - Bench runs ``decisions`` and ``random``, and unit test
       ``cfg_decoder_tb``
   * - R14
     - The decoder cannot hold ``grp_ready`` low, since ready comes from the
       FIFO's write side, and a job is still using the tables until its last
       weight beat.
     - Minor
     - The decoder stops reading, ready falls when the FIFO is full, and a job is
       in flight until its last weight beat.
     - Bench run ``config``, and unit test ``cfg_decoder_tb``
   * - R15
     - A flop behind a clock gate whose enable is low during reset never resets.
     - Minor
     - Every hand-instantiated clock gate is enabled during reset. The gates of
       the FIFO entries, which have no reset, open from the clear's
       acknowledgement on.
     - Four-state reset simulation (``reset-x``): all 678 gates enabled
       before the reset ends
   * - R16
     - Shift mode had no port budgets, a registered ``scan_en`` captures instead
       of shifting, and leaving test mode leaves garbage in the synchronizers and
       pointers.
     - Minor
     - Budgets for every port in both modes, scan and test ports never
       registered, both resets after ``test_mode`` falls, and chain parity in the
       shift test.
     - Scan shift simulation (``scan-shift-all``, ``scan-shift-top``): all 44
       chains pass with their parity. Four-state reset simulation (``reset-x``):
       every control output known after reset
   * - R17
     - A weight could clip at the 16-bit output and rotate.
     - Minor
     - The layer power saturates just below full scale and the port factor
       never exceeds 1, which bounds every output weight at 32764.
     - Bench run ``numerics`` (the model's case ``power_limits``)


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Four 128x64 SRAMs in one column are 134.4 um tall against a 100 um row.
     - Serious
     - Two columns of two, one bank in each.
     - Slice placement run ``qr_slice_first_placement`` (two columns of two at
       mid-height). Planned: the floorplan check in CI
   * - R19
     - The vector partition cannot reach 52% as drawn. Its macros need about
       244 um of width, 10 um channels get no taps, and the logic is left at 26
       to 31%.
     - Serious
     - An outline from the macro packing plus a logic region, channels of at
       least 14 um where cells sit, and utilization over the area outside macros,
       halos and blockages.
     - Planned: the utilization script on the routed vector partition
   * - R20
     - About 1,770 SRAM inputs in the vector partition need hold repair at FF,
       and half of what A0 repairs to zero slack fails B0's extra 5 ps, about 885
       cells against a cap of 760 (estimate).
     - Serious
     - SRAMs clocked about 30 ps early from the register tree, a 5 ps hold
       margin in A0, shared write data from one register, HB delay cells, and the
       ECOs run partitions first.
     - Planned: A0 hold-buffer share, and B0 added and moved counts at every
       level
   * - R21
     - The normalizer serializes the last subbands of the two five-subband
       slices, so the tail was under-counted.
     - Minor
     - The normalizer is budgeted at 400 cycles a subband and the budget is
       restated at about 13,100 cycles, a margin of about 900.
     - Bench run ``workload`` (11,914 cycles for the burst)
   * - R22
     - The reset pins were on a short edge, which carries only clock and test.
     - Minor
     - Resets on the north edge beside their synchronizers.
     - Planned: pin-side check in CI
   * - R23
     - A maximum delay of 1.176 ns lets Gray-coded pointer bits skew by a whole
       core period.
     - Minor
     - 0.588 ns.
     - Planned: sign-off timing of the top
   * - R24
     - Outlines sized from synthesized area at 54% route at 58 to 67%, because
       cell area grows 8 to 24% from the scan netlist to routing, and B0 loses its
       density headroom.
     - Serious
     - Outlines allow for the growth, and utilization is checked on the routed
       database.
     - Planned: the utilization script on each routed level
   * - R25
     - B0's 110 ps slew needs one repeater more on each long feed and return
       wire, which takes most of the top's 10% allowance (estimate).
     - Serious
     - The top's long buses are repeated for 110 ps in A0.
     - Planned: the top's slew report on the routed A0 database
   * - R26
     - Both return paths of the west side, about 290 wires, fill a 12 um south
       band to about 80% once its grid is in.
     - Minor
     - A 16 um south band, 128-bit returns, and a grid of its own in each band.
     - Planned: global-route congestion of the top
   * - R27
     - A 40-bit ripple accumulator misses by about 336 ps at SS, and a one-stage
       16 x 16 multiply takes about 1.9 ns.
     - Minor
     - A prefix or carry-save accumulator and at most three multiply stages,
       inside the 13-cycle loop.
     - Slice placement run ``qr_slice_first_placement`` (+53.6 ps at SS with
       ideal clocks). Planned: the same after clock tree and routing
   * - R28
     - With ``scan_en`` held at 1 in the flow, clock gates pass no edge in the
       timer, so gated flops get no shift hold repair although sign-off times
       them.
     - Minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - Planned: sign-off timing in shift mode
   * - R29
     - A 0.75% share for each partition is generous, while the top's M9 fed every
       50 um is the larger risk.
     - Minor
     - 2.5% for the top and 0.5% for each partition.
     - Planned: the IR check at every level


Further cases
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``lambda = 0``, ``v_0 = 1/64`` on all ports and ``v_1 = +1`` on 24
       ports and -1 on 8, regularization row 0 of column 1 grows from 0 to -32,
       five bits against the three that the plan allowed.
     - Serious
     - Two block exponents a column (regularization and vector rows), and a
       growth bound computed in full with no cap.
     - Bench run ``numerics`` and unit test ``tb_qr_slice``, on the model's
       case ``growth``
   * - S2
     - Words 0 to 2 of a vector for subband 4, then a decision for subband 4,
       then words 3 to 7. The stamp waits for the open vector, which waits for
       the job, and the block deadlocks.
     - Serious
     - Stamps count complete vectors only, so the job uses the previous vector
       and the new one is stored after the feed.
     - Bench run ``csi_order``
   * - S3
     - Two decisions for subband 3 (n = 8, then n = 1) go to two slices, the
       second finishes first, and the beamformer keeps the older weights.
     - Serious
     - A job is not stacked while an earlier job for its subband is in the
       table, so the latest decision always leaves last.
     - Bench run ``slices``
   * - S4
     - A fronthaul reset alone clears ``wgt_valid`` while a beat is offered. If
       ``wgt_ready`` is high near a core edge, the block and the beamformer can
       disagree on whether the beat was taken.
     - Serious
     - Fixed. Only the core reset clears ``wgt_valid``; a fronthaul reset alone
       leaves the weight stream running, and no beat is withdrawn.
     - Bench run ``reset_fh`` (a weight beat held on the port through the
       reset)
   * - S5
     - After a fronthaul reset, a queued job waits for CSI words that the FIFO
       clear erased, and a new decision's restarted stamp passes at once.
     - Serious
     - Every FIFO clear zeroes both vector counts, and ``csi_flush`` marks every
       waiting stamp satisfied, so a job is stacked from the stored vectors or
       dropped.
     - Bench run ``reset_fh``
   * - S6
     - The weight data must reach the pins 551 ps after the clock edge at the
       port, but the balanced tree out to ``u_slice3`` costs about 540 ps, so the
       output budget is used up by latency.
     - Serious
     - Port budgets count from the mean clock arrival at the port registers,
       which are kept within the skew window of their mean, and the chip
       balances against that insertion delay.
     - Sign-off's ``slack`` check of the routed top, which times the port
       budgets from the port registers' mean arrival and holds their skew
       (``runs/top_closure.rst``)
   * - S7
     - A decision waits in the group FIFO behind a packet that waits to commit,
       so it is not yet in the job table, and a later vector for its subband is
       stored first. The job is built from the newer vector.
     - Serious
     - Every CSI beat carries the count of group words before it, and a vector
       is retired only after the decoder has finished those words.
     - Bench run ``decisions``


Review of the changed outlines
==============================

The first synthesis came in at more than twice the plan's cell estimates, so the
outlines, the row height and the strip were derived again (see *Design
specification*, section Floorplan). That change was reviewed in the same way,
against the requirements and the design specification only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The vector partition's free area of about 21,900 um^2 against 9,102 um^2
       of routed cells gives 42%, against the 52% target, and the floorplan check
       fails.
     - Serious
     - Open. A lower vector partition (about 130 um) or the two weight buffers
       side by side above the stores would reach about 52 to 54%.
     - Planned: the floorplan check in CI and the utilization script on the
       routed vector partition
   * - O2
     - M6 and M8 are both horizontal in ASAP7, so top M8 straps never cross the
       partitions' M6 pins and leave no via site.
     - Serious
     - The top joins each partition's M6 supply pins from the vertical M9 straps
       that cross it, with stacked vias.
     - Planned: the unconnected-supply check of the CI flow, and the IR check
       at every level
   * - O3
     - The power estimate of 150 mW predates synthesis. At the synthesized cell
       count it is about 270 mW, and about 300 mW routed.
     - Serious
     - The estimate is restated at the synthesized count and the current per
       supply point with it, until the workload's activity gives the figure.
     - Planned: power from the workload run, and the IR check at every level
   * - O4
     - With 400 um of repeated wire at 1 ps/um, 5% OCV on the wire and on the
       unshared clock branch, only about 8 ps of the top's 459 ps is left for
       skew between partitions.
     - Minor
     - The budget is restated with derates and a measured wire delay of about
       0.8 ps/um, which leaves about 90 ps. The clock trunk is shared to
       mid-strip, and the register-stage fallback stays.
     - Planned: flat timing of the routed top at SS and FF
   * - O5
     - The plan gives no topology, insertion delay or skew for a tree of about
       850 um. Padding a near branch with delay cells skews it against wire-heavy
       far branches at FF, on hold paths between partitions.
     - Minor
     - A wire trunk to a split at mid-strip, symmetric branches padded with wire,
       a skew target at SS and FF, and a hold check between partitions at FF
       before the tree is frozen.
     - Planned: the top's clock tree report at SS and FF, and flat hold timing
       at FF
   * - O6
     - The slice's first placement filled 47.0% of its free area, so with the
       remaining growth it routes at 48 to 51%, short of 54%.
     - Minor
     - Open. Resize the slice from the latest synthesis.
     - Planned: the utilization script on the routed slice
   * - O7
     - Rows in the 8.1 um channels between partitions would be under 14 um and
       get no taps.
     - Minor
     - Row pieces under 14 um are removed, so the channels carry routing only.
     - Planned: the floorplan check in CI
   * - O8
     - About 277 return and weight pins sit on the vector partition's south
       edge, which the stores cover except for the five channels, so their port
       registers are far from the pins.
     - Minor
     - Open. Place those pins opposite the channels, with their port registers
       in the channels.
     - Planned: the slew and timing reports of the placed vector partition
