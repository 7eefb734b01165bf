=============
Design review
=============

Before design work started, the plan was reviewed against the requirements by
engineers who had no part in it. They worked concrete cases through the plan and
recomputed its budgets, and each finding below comes with the case that fails.
The plan was then fixed, and *Design specification* and *Interface
specification* hold the result. Findings R1 to R29 came from that review. S1 to
S6 are further cases found later by reading the plan, and S7 was found while the
top was designed. They were handled in the same way. C1 to C3 came from the
review of revision C0, and S1 to S5 of section Revisions D0 and D1 from the
review of those revisions. The latter keep that review's numbers, so they are
cited with their section to keep them apart from the further cases S1 to S7.

The last column names the testbench run, unit test, check or run record that
shows each case. Bench runs are the top-level testbench's runs (``+test=NAME``),
and a run ``NAME`` is a flow or sign-off run with a record of its own. Own checks
are the project's sign-off scripts, which run beside the sign-off command. Where
a case is not covered yet, the column says what is missing. The figures of run
``final_signoff`` were taken before run ``top_signoff_closure`` resized both
partitions. Severity is serious where the block would give wrong weights, lose
data, hang or miss a requirement, and minor otherwise.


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
     - Unit test ``tb_sram`` of both single-port wrappers (write, overwrite,
       read, chip enable low). The two-port wrapper has no unit test of its
       own. It is exercised only inside the slice, by unit test
       ``tb_qr_slice`` and the bench runs
   * - R5
     - Three lanes would need three reads and three writes of a bank that has
       two of each.
     - Serious
     - One complex MAC a lane, two elements a word, and at three lanes row pairs
       alternate between the two macros with a realignment buffer.
     - Bench run ``workload`` (2,211 cycles a subband at two lanes, run
       ``final_signoff``). A three-lane slice was never synthesized, because
       the RTL builds two lanes only. One lane synthesized alone puts it at
       48,420 cells or more (run ``sizing``)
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
       before the reset ends (run ``reset_x``)
   * - R16
     - Shift mode had no port budgets, a registered ``scan_en`` captures instead
       of shifting, and leaving test mode leaves garbage in the synchronizers and
       pointers.
     - Minor
     - Budgets for every port in both modes, scan and test ports never
       registered, both resets after ``test_mode`` falls, and chain parity in the
       shift test.
     - Scan shift simulation (``scan-shift-all``, ``scan-shift-top``): all 44
       chains pass with their parity (run ``scan_shift``). Four-state reset
       simulation (``reset-x``): every control output known after reset (run
       ``reset_x``)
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
       mid-height), and the floorplan check of CI
       (``scripts/check_floorplan.py`` on the slice's global placement), which
       wants all four register files upright, each flush with a core edge or
       backed by another, and none with its pins to the core edge
   * - R19
     - The vector partition cannot reach 52% as drawn. Its macros need about
       244 um of width, 10 um channels get no taps, and the logic is left at 26
       to 31%.
     - Serious
     - An outline from the macro packing plus a logic region, channels of at
       least 14 um where cells sit, and utilization over the area outside macros,
       halos and blockages.
     - Own utilization check of the routed vector partition, 53.4% against
       52% at a core of 266.54 x 115.56 um (run ``top_signoff_closure``)
   * - R20
     - About 1,770 SRAM inputs in the vector partition need hold repair at FF,
       and half of what A0 repairs to zero slack fails B0's extra 5 ps, about 885
       cells against a cap of 760 (estimate).
     - Serious
     - SRAMs clocked about 30 ps early from the register tree, a 5 ps hold
       margin in A0, shared write data from one register, HB delay cells, and the
       ECOs run partitions first.
     - Own hold-buffer share check in A0, 0.98% of cell area in the slice,
       3.73% in the vector partition and 6.63% in the top, against 8%, 10% and
       8% (run ``final_signoff``). B0's added and moved counts are missing,
       because the B0 ECO has not been run
   * - R21
     - The normalizer serializes the last subbands of the two five-subband
       slices, so the tail was under-counted.
     - Minor
     - The burst budget is restated at about 13,100 cycles, a margin of about
       900. The normalizer's own per-subband budget was later withdrawn, since
       the burst and per-subband limits bind.
     - Bench run ``workload`` (11,913 cycles for the burst, run
       ``final_signoff``)
   * - R22
     - The reset pins were on a short edge, which carries only clock and test.
     - Minor
     - Resets on the north edge beside their synchronizers.
     - Not covered at the top. The floorplan check
       (``scripts/check_floorplan.py``) wants both reset pins on the top's
       north edge, but CI runs it on the slice only, where it holds
       ``core_rst_n`` to the north edge, and no run record gives its result
       on the top
   * - R23
     - A maximum delay of 1.176 ns lets Gray-coded pointer bits skew by a whole
       core period.
     - Minor
     - 0.588 ns.
     - Sign-off's ``slack`` check of the top, which holds the pointer
       crossings to 0.588 ns (setup +43.1 ps, hold +4.2 ps), and its
       ``crossings`` check (run ``final_signoff``)
   * - R24
     - Outlines sized from synthesized area at 54% route at 58 to 67%, because
       cell area grows 8 to 24% from the scan netlist to routing, and B0 loses its
       density headroom.
     - Serious
     - Outlines allow for the growth, and utilization is checked on the routed
       database.
     - Own utilization check of each routed partition, 54.7% against 54% in
       the slice and 53.4% against 52% in the vector partition (run
       ``top_signoff_closure``). The top has no utilization target
   * - R25
     - B0's 110 ps slew needs one repeater more on each long feed and return
       wire, which takes most of the top's 10% allowance (estimate).
     - Serious
     - The top's long buses are repeated for 110 ps in A0.
     - Own top slew check on the routed A0 top, every data pin of the top's
       own cells and every partition input under 110 ps at SS (run
       ``top_signoff_closure``)
   * - R26
     - Both return paths of the west side, about 290 wires, fill a 12 um south
       band to about 80% once its grid is in.
     - Minor
     - A 16 um south band, 128-bit returns, and a grid of its own in each band.
     - Global route of the top in run ``routed_levels``, with no edge over its
       real capacity and 18 over the capacity that global routing keeps back
       (25% of each layer). No congestion figure was recorded after the
       partitions were resized
   * - R27
     - A 40-bit ripple accumulator misses by about 336 ps at SS, and a one-stage
       16 x 16 multiply takes about 1.9 ns.
     - Minor
     - A prefix or carry-save accumulator and at most three multiply stages,
       inside the 13-cycle loop.
     - Slice placement run ``qr_slice_first_placement`` (+53.6 ps at SS with
       ideal clocks), and sign-off's ``slack`` check of the routed slice
       (setup +59.2 ps, run ``final_signoff``)
   * - R28
     - With ``scan_en`` held at 1 in the flow, clock gates pass no edge in the
       timer, so gated flops get no shift hold repair although sign-off times
       them.
     - Minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - Sign-off's ``slack`` check in both modes, shift included, which passes
       at every level (run ``final_signoff``)
   * - R29
     - A 0.75% share for each partition is generous, while the top's M9 fed every
       50 um is the larger risk.
     - Minor
     - 2.5% for the top and 0.5% for each partition.
     - Sign-off's ``ir`` check, which passes at every level, each partition
       under 0.5% (run ``top_signoff_closure``) and the top under its 2.5% fed
       only at the bump pads that *Integration notes* (section Supply) states,
       2.46% on VDD and 2.39% on VSS (run ``h-supply-ir3``,
       ``runs/top_supply_feed.rst``)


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
       (run ``top_closure``)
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
     - Closed with a lower vector partition, a core of 266.54 x 115.56 um
       that stands 20.5 um lower than the slices (*Design specification*,
       section Vector partition).
     - Own utilization check of the routed vector partition, 53.4% against
       52% (run ``top_signoff_closure``). CI runs the floorplan check on the
       slice only
   * - O2
     - M6 and M8 are both horizontal in ASAP7, so top M8 straps never cross the
       partitions' M6 pins and leave no via site.
     - Serious
     - The top joins each partition's M6 supply pins from the vertical M9 straps
       that cross it, with stacked vias.
     - Sign-off's ``ir`` check, which passes at every level with the
       partitions' current drawn through the stacks, and its ``drc`` check of
       the top, which passes at the stacks since the M7.W.2 fix (run
       ``top_signoff_closure``). The unconnected-supply check of the CI flow
       sees only the slice's placement, not the top's joins
   * - O3
     - The power estimate of 150 mW predates synthesis. At the synthesized cell
       count it is about 270 mW, and about 300 mW routed.
     - Serious
     - The estimate is restated at the synthesized count and the current per
       supply point with it, until the workload's activity gives the figure.
     - Sign-off's ``power`` check, which reads the workload's activity, and
       its ``ir`` check, which passes at every level (run
       ``top_signoff_closure``). Run ``final_signoff`` gave 216.1 mW for the
       whole block
   * - O4
     - With 400 um of repeated wire at 1 ps/um, 5% OCV on the wire and on the
       unshared clock branch, only about 8 ps of the top's 459 ps is left for
       skew between partitions.
     - Minor
     - The budget is restated with derates and a measured wire delay of about
       0.8 ps/um, which leaves about 90 ps. The clock trunk is shared to
       mid-strip, and the register-stage fallback stays.
     - Own flat timing check of the routed top, which passes setup at SS, and
       own clock balance check, with the levels' mean register clock arrival
       within 50 ps at SS and FF (run ``top_signoff_closure``)
   * - O5
     - The plan gives no topology, insertion delay or skew for a tree of about
       850 um. Padding a near branch with delay cells skews it against wire-heavy
       far branches at FF, on hold paths between partitions.
     - Minor
     - A wire trunk to a split at mid-strip, symmetric branches padded with wire,
       a skew target at SS and FF, and a hold check between partitions at FF
       before the tree is frozen.
     - Own clock balance check, with the levels' mean register clock arrival
       within 50 ps at SS and FF, and own flat timing check, which passes hold
       at FF (run ``top_signoff_closure``). The flow pads each partition's
       clock pin with buffers, not with wire
   * - O6
     - The slice's first placement filled 47.0% of its free area, so with the
       remaining growth it routes at 48 to 51%, short of 54%.
     - Minor
     - Closed by narrowing the slice to a core of 118.26 x 136.08 um.
     - Own utilization check of the routed slice, 54.7% against 54% (run
       ``top_signoff_closure``)
   * - O7
     - Rows in the 8.1 um channels between partitions would be under 14 um and
       get no taps.
     - Minor
     - Row pieces under 14 um are removed, so the channels carry routing only.
     - Top placement in run ``strip_outline_and_placement``, where the
       legality check refused taps in the top's channel rows until the flow
       dropped row pieces under 14 um. CI does not cover it, because the
       floorplan check's channel rule needs detailed placement and CI runs the
       check on the slice's global placement
   * - O8
     - About 277 return and weight pins sit on the vector partition's south
       edge, which the stores cover except for the five channels, so their port
       registers are far from the pins.
     - Minor
     - Not needed. The pins stay where the pin placer puts them along the
       south edge, and each port that meets logic directly has a buffer beside
       its pin.
     - Sign-off's ``slack`` and ``electrical`` checks of the routed vector
       partition, which pass (setup +54.1 ps, hold +3.0 ps, run
       ``final_signoff``)


Revision C0
===========

C0 mutes every port whose PA limit is 0 (*Interface specification*, section
Muted ports). Its plan was read across the change, in operation, at limits,
errors and mode changes, and against the ECO's budgets, and the plan carries
each fix below. The bench cases are the C0 model's, which the bench reads from
the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Muting at the normalizer leaves the live ports without zero-forcing
       weights. With n = 8, lambda 0 and ``PA[0] = 0``, zeroing port 0's weights
       after a QR over all 32 ports leaves cross terms of about 1/32 of the
       diagonal. An arithmetic check over 2,000 random channel sets gave a median
       SIR of 22 dB a layer (12.7 dB at 1%), and 14 dB with four ports muted,
       against the block's own accuracy of -57 dB.
     - Serious
     - The stacker zeroes the muted ports' elements of every vector it feeds, so
       the QR solves over the live ports, and the normalizer's rule for ports
       without power does the rest.
     - Bench run ``numerics`` on cases ``mute_one``, ``mute_headroom``,
       ``mute_several``, ``mute_all``, ``mute_lone_port``, ``mute_most`` and the
       regenerated ``power_limits``, and bench run ``config`` on cases
       ``mute_commit`` and ``mute_dropped``, bit for bit against the C0 model.
       Case ``mute_most`` mutes the 24 ports that ``mute_several`` leaves live,
       so every port is muted with power on it beside live ports, and the bench
       fails when any one port's mute bit is ignored by the feed. The weight
       error of muted jobs over the live ports, -52.5 dB worst and -70.6 dB median
       (*Arithmetic*, section Accuracy). The bench check of every level's C0
       sign-off passes (run ``c0_signoff``)
   * - C2
     - Sign-off and the bench would never read the patched copy. The common
       configurations name the released design descriptions, which an including
       file cannot set again, the bench reads ``tests/cases`` by a fixed path,
       and the top's description lists the released normalizer, so the released
       cases expect an all-zero job where the C0 netlist gives weights.
     - Serious
     - C0 design descriptions that list the copy's RTL, bench and cases, written
       as real files, the design key moved out of the common configurations, a
       C0 bench that reads the copy's cases, a reference netlist from synthesis
       (A0's, with the patch's own synthesis joined as the ECO joins it, since a
       fresh flat synthesis leaves the equivalence check undecided in the
       unchanged multipliers), and a C0 top configuration that runs the whole
       sign-off on the C0 vector partition.
     - C0 sign-off of every level from one clean build (run ``c0_signoff``)
   * - C3
     - New cells placed by the buffer path would pull 512 PA register nets across
       the partition, and the plan had no repair round. Each zero detect taps 16
       register outputs that also feed scan inputs, the vector partition's B0
       hold margin is +2.1 ps at FF and its worst data slew 105.3 ps against 110,
       and in B0 rerouting 60 nets put nine hold ends under the margin.
     - Serious
     - Zero detects beside the PA registers, so that only 32 mute bits travel,
       then B0's repair loop (slew with 5% in hand, hold with a 4 ps margin, route
       and extract until clean), with the repair cells inside the 1,000-cell cap
       and the rerouted nets counted.
     - The ECO record of the vector partition (run ``c0_eco``: 318 patch cells
       and 61 repair cells, 1,057 nets routed again) and its timing in the C0
       sign-off (run ``c0_signoff``: hold +1.6 ps at FF, worst data slew
       103.3 ps)


Revisions D0 and D1
===================

D0 adds groups of spare cells to every level, and D1 is a metal-only ECO on
D0's layout (*Design specification*, section Revisions D0 and D1). Their plan
was read across the change, in operation, at limits, errors and mode changes,
and against the budgets, and the plan carries each fix below. Both revisions
have been signed off level by level and in the release run of 1.2 (run
``signoff_full_1.2``, *Release 1.2* record).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop joined to a clock leaf breaks the metal-only masks. The top
       routes its clock nets on M4 to M7 (flow setup), so a leaf that serves
       several rows already has V4 vias and M5 wires. A new sink makes it a
       changed net, routing it again redraws or deletes those shapes, and the
       layers check of V4 and M5 fails. Every flop on that leaf also gets a new
       arrival against +2.3 ps of hold at FF.
     - Serious
     - The idle flag shares a standing register whose value is unused for
       non-decision words, so the clock tree is untouched. The nets that the
       patch joins are chosen on D0's DEF so that none needs new wiring on V4
       or above.
     - D1 sign-off of the top, run ``d1_signoff``: frozen base layers and
       layers V4 to Pad pass, 0 cells added or moved, 22 nets rewired on M1 to
       M4. Own check ``metal_only`` passes on run ``d1_eco_branch``: all 7
       branched nets keep their D0 wiring (``runs/d1_idle_word.rst``)
   * - S2
     - At the top, a spare cap of 5% cannot give every cell a group within
       20 um. The top's cells sit in a 16.2 um south band along the 777 um
       core, 12.15 um north bands over the slices and a 32.7 x 268 um area
       above the vector partition. The 20 um reach needs about 71 groups of 13
       cells (923 cells, 5.9% of 15,584), while 5% allows 60 groups.
     - Serious
     - The top's cap is 8% of its own cells.
     - Own check ``spare_reach`` in run ``d0_own``: 85 groups, 7.09% of the
       top's cells, worst reach 19.2 um; 1.57% and 1.67% in the partitions
   * - S3
     - The partitions' D1 sign-off cannot run. Their D1 layouts are their D0
       files, and sign-off refuses a frozen start that is the final layout
       itself. A netlist start allows only logical keeps, so ``base_layers``
       and ``layers`` cannot be judged.
     - Serious
     - The partitions have no D1 configuration. The top's D1 sign-off reads
       their D0 views and reports.
     - D1 sign-off of the top on the partitions' D0 views and runs (run
       ``d1_signoff``, levels check passed)
   * - S4
     - A spare flop used as the idle flag would sit outside every scan chain.
       Shift never loads it, so ``packet_open`` and ``cfg_discard`` capture an
       unknown in any pattern with a valid non-payload word, and the idle logic
       goes untested while the scan check lists the flop as an unused spare.
     - Serious
     - The idle flag is the standing register of S1, a scan flop already in
       its chain.
     - Scan shift on the D1 netlist, 44 chains (run ``d1_own``), and case
       ``idle_decisions`` of bench run ``decisions``, in which a failing
       decision and an idle word follow each other in both orders
   * - S5
     - Running sign-off runs in parallel cannot keep ``make signoff`` within
       five hours. A whole run takes up to 36 GB on a machine of 47 GB, and at
       the 67 minutes a revision of run ``signoff_full``, five revisions take
       5.3 to 5.6 hours.
     - Serious
     - A layout that is file for file one already signed off is not signed off
       again (the partitions in D1). The record gives the wall time with each
       run's length and memory peak.
     - ``make signoff`` records each step's time and summed memory peak; the
       release run of 1.2 (run ``signoff_full_1.2``) built and signed off
       A0 to D1 in 205 minutes, each whole run 9 to 20 minutes with a
       summed memory peak of 17.3 to 23.8 GB, one after another. Runs
       ``d0_signoff`` and ``d1_signoff`` took 16 to 32 minutes each
