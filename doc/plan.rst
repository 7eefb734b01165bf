====================
Design specification
====================

Ricaurte-BFW computes regularized zero-forcing beamforming weights for one
50 MHz carrier of the 32-port FDD radio unit, and the radio ASIC carries two
instances. It takes reconstructed Type II precoding vectors and group decisions
from the fronthaul processor, and hands normalized weights to the beamformer. It
replaces the weight engine that ran on an FPGA in the previous radio. We build it
in ASAP7 at 850 MHz as a strip-shaped top that holds one vector partition and
four copies of one QR slice partition.

The ports, formats and ordering rules are in *Interface specification*. The
number formats, rounding and the exact arithmetic of every step are in
*Arithmetic* and in the reference model. The placement, supply and timing
requirements that the chip must meet are in *Integration notes*.


Function
========

The zero-forcing problem
------------------------

For each subband a group decision names n UE-layers, n from 1 to 8. Let V be the
32 x n matrix whose column ``l`` is the precoding vector of the UE-layer in slot
``l``, and let Lambda be the diagonal matrix of the layers' regularizations
``lambda_l`` from the table. The weights are

.. math::

   W = V \, (V^H V + \Lambda)^{-1}

a 32 x n matrix, one column for each layer and one row for each port.

The augmented matrix
--------------------

The vector partition builds a 40 x 8 matrix A for the subband. Rows 0 to 7 are
the regularization rows and start as the identity. Rows 8 to 39 hold the chosen
vectors, column ``l`` holding ``v_l``. Columns n to 7 are zero and give zero
weights.

A QR slice runs modified Gram-Schmidt on A with an inner product that weights
regularization row ``l`` by ``lambda_l`` and every vector row by 1:

.. math::

   \langle x, y \rangle = \sum_{r=0}^{7} \lambda_r \, x_r^* \, y_r
                        + \sum_{r=8}^{39} x_r^* \, y_r

The Gram matrix of A under this product is exactly ``V^H V + Lambda``. With
``A = QR``, the regularization block of Q is ``R^-1`` and the vector block is
``V R^-1``, so

.. math::

   Q_{vec} \, Q_{reg}^H = V R^{-1} R^{-H} = V \, (V^H V + \Lambda)^{-1} = W

for every ``lambda >= 0``, and no back-substitution is needed. Because the
regularization rows start as the identity rather than as ``sqrt(lambda_l)``, the
precision is the same at every lambda, and ``lambda = 0`` (plain zero forcing) is
allowed.

Unnormalized columns
--------------------

The slice does not normalize columns during the loop. Step ``k`` takes the
column ``a_k``, its norm and ``c_k = 1/||a_k||^2``, and for each later column
``j``

.. math::

   r_{kj} = \langle a_k, a_j \rangle, \qquad
   a_j \leftarrow a_j - c_k \, r_{kj} \, a_k

``c_k`` comes from the slice's shared reciprocal square root, squared. A column
whose norm counts as zero (a zero vector, or ``lambda = 0`` with dependent
vectors) gets ``c_k = 0``. Its weights are zero and the return header flags it.
The norm counts as zero at or below a small fraction of the column's fed peak
squared, so that rounding noise left by a dependent vector is not amplified
(*Arithmetic*, section QR slice).

Block floating point
--------------------

Mantissas are 16-bit I and Q in memory. Every column has two block exponents,
one for its eight regularization rows and one for its 32 vector rows. Before each
update pass, both exponents of the column that is updated are raised by the
growth bound, which is computed in full from ``r_kj``, ``c_k`` and the column
maxima. The bound has no cap, and the shifter covers the whole range that it can
take. Mantissas are renormalized on the next read.

Regularization rows need their own exponent because they can grow far beyond
the vector rows. As an example, take ``lambda = 0``, ``v_0 = 1/64`` on all 32
ports, and ``v_1 = +1`` on 24 ports and -1 on 8. Then ``r_01 = 1/4`` and
``c_0 = 128``, so regularization row 0 of column 1 moves from 0 to -32 in one
update while the column's largest vector element stays at 1. That is five bits of
growth. With one exponent per column the vector rows would lose those five bits.

Accumulators of inner products and norms are at least 38 bits wide, and use a
prefix or carry-save adder so that a projection's complex accumulation closes in
one cycle. A complex multiply takes at most three pipeline stages. *Arithmetic*,
section QR slice, defines the growth bound, the renormalization and every rounding point exactly.

Weight product
--------------

The weights are summed directly from the orthogonal columns:

.. math::

   W[p][l] = \sum_{k \ge l} c_k \; a_{vec,k}[p] \; a_{reg,k}[l]^*

The sum starts at ``k = l`` because the regularization block is upper
triangular. For n = 8 this is 36 terms for each port. The slice returns W as
16-bit I/Q mantissas with one exponent for each column.

Normalization
-------------

The vector partition normalizes the returned weights in two steps. First each
column ``l`` is scaled to the layer power ``P_l`` of its UE-layer, and a zero
column stays zero. Then the whole subband is scaled by

.. math::

   s = \min\Bigl(1, \; \min_p \sqrt{PA_p \, / \, \textstyle\sum_l |w_{pl}|^2}\Bigr)

so that no port exceeds its PA limit. Ports whose power is zero are left out of
the minimum, and in C0 that includes every muted port. The layer power is limited
to just below full scale and the factor ``s`` never exceeds 1, so no output
weight clips for any table contents.
*Arithmetic*, section Normalizer, gives both steps and the proof.


Levels and units
================

The design has three levels. The top contains one vector partition and four QR
slices, and every partition is hardened once and placed as a block.

.. list-table::
   :header-rows: 1
   :widths: 18 14 40 28

   * - Level
     - Instances
     - Units
     - Cells at synthesis
   * - ``bfw_top``
     - 1
     - CSI and group asynchronous FIFOs, ``cfg_decoder``, ``dispatcher``,
       ``output_merge``, reset synchronizers, bus repeaters
     - About 7,000
   * - ``vector_partition``
     - ``u_vector``
     - ``vector_store``, ``stacker``, ``job_table``, ``table_regs``,
       ``normalizer``, feed and return interfaces
     - About 34,000
   * - ``qr_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``qr_lane`` (``MAC_LANES`` copies), ``qr_rsqrt``, ``qr_sequencer``,
       ``qr_matrix_store``, ``qr_feed_rx``, ``qr_return_tx``
     - About 42,400 each

The design has 27 SRAMs. The cell counts are those of the frozen RTL, about
210,000 cells at synthesis and 267,000 once placed and routed (see `Size of the
frozen RTL`_). They replace the first estimates of 26,000 cells for a slice,
19,000 for the vector partition and 9,000 for the top (132,000 in all), which
the RTL never came near. ``MAC_LANES`` in the package ``bfw_pkg`` is 2, the only
value that this RTL builds (see `Open items and limitations`_), and no partition
is instantiated with a parameter override. Every SRAM, clock gate and
synchronizer sits behind its own wrapper (``sram_sp_256x128``,
``sram_sp_64x256``, ``sram_2p_128x64``, ``clock_gate``, ``sync_cell``).

Size of the frozen RTL
----------------------

The figures come from run ``top_signoff_closure`` (commit 184c1e6, the RTL frozen
at 24b44bb), which built every level from a clean checkout. Synthesis counts
standard cells with the registers as written, and the routed count is the
logic of the final database without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - At synthesis
     - Registers
     - Routed
     - First estimate
   * - ``qr_slice``, each
     - 42,421
     - 10,046
     - 51,449
     - 26,000
   * - ``vector_partition``
     - 33,687
     - 9,353
     - 46,390
     - 19,000
   * - ``bfw_top``, own cells
     - 7,038
     - 3,361
     - 15,063
     - 9,000
   * - Whole design
     - 210,409
     - 52,898
     - 267,249
     - 132,000

The top's routed count is twice its synthesis because the long feed and return
buses are repeated and the hold repair lands there. The synthesized netlists are
flat, and most of their combinational cells carry no unit name. We counted each
such cell with the unit whose named cells or registers its output reaches first
(ties go to the majority of its loads), so the split below is close but not
exact.

.. list-table:: Where the cells of a slice go (42,421)
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Registers
   * - Two MAC lanes
     - 13,312
     - 1,742
   * - Exact scalar steps: coefficient and growth bound (5,528), weight scales
       (4,103), shared scalar multiplier (2,071), combine (1,779), reciprocal
       square root (1,680), weighted pivot (1,655)
     - 16,816
     - 2,835
   * - Sequencer control, column state, projection buffer, term and lambda
       registers
     - 7,303
     - 3,649
   * - Feed receiver and return sender
     - 4,296
     - 1,819
   * - Reset and scan at the slice's ports
     - 694
     - 1

.. list-table:: Where the cells of the vector partition go (33,687)
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Registers
   * - ``normalizer``: four multiply lanes (10,078), the factor core and its
       wide multiplier (4,543), buffers, schedule and output (5,760)
     - 20,381
     - 3,045
   * - ``table_regs``, active and staged tables
     - 3,651
     - 2,137
   * - ``vector_store``, assembly, complete bits and macro port
     - 3,334
     - 1,519
   * - ``job_table``
     - 2,516
     - 1,251
   * - ``stacker``
     - 2,395
     - 767
   * - CSI skid buffer (``csi_rx``)
     - 825
     - 633
   * - Reset and scan at the partition's ports
     - 585
     - 1

In the top, the CSI FIFO and its head register take 2,643 cells, the output
merge with the weight skid buffer 1,674, the group FIFO and its head 1,035, and
the decoder and dispatcher about 1,000 together. The slice is large because every
scalar step of the block floating point is exact and has its own unit (only the
multiplier is shared), and the normalizer because it scales four weights a cycle
at full width. *Sizing*, the run record of the cell counts, gives how the slice
came down from 61,595 cells at its first synthesis.

Top units
---------

Each input FIFO holds eight entries, with a head register on the core side. The
CSI FIFO carries the 128-bit beat with its tag and the 16-bit count of group
words accepted before it. The group FIFO carries each 64-bit word with the 16-bit
vector count at its acceptance. The two
counts order the streams against each other, as below. ``cfg_decoder`` reads the group FIFO, drops malformed decisions,
assembles configuration packets and holds a complete packet until no job is in
flight. ``dispatcher`` keeps the pool of 18 job ids and a count of free matrix
banks for each slice, and grants each feed request to the slice with the most
free banks, the lowest index on a tie. ``output_merge`` grants whole returns
onto the merged return bus, one at a time and only against a normalizer buffer
credit, and holds the weight output's skid buffer of at least six entries.

Vector partition units
----------------------

``vector_store`` assembles CSI beats into vectors, writes each vector to its
subband pair's macro in eight consecutive cycles, and keeps the complete bits and
``retired_count``. ``job_table`` holds the jobs in order and decides when the
head job is ready. ``stacker`` reads the job's n vectors, adds the regularization
rows and the lambdas, and drives the feed bus. ``table_regs`` holds the active
tables and the staging copy. In C0 ``table_regs`` also detects each active PA
entry of 0, and ``stacker`` feeds zero for the element of every port so muted
(*Interface specification*, section Muted ports). ``normalizer`` takes each
return into one of its two buffers, computes the column and port scales and
sends the weights.

QR slice units
--------------

``qr_feed_rx`` writes the feed into the loading bank. ``qr_sequencer`` runs the
steps of the loop over the computing bank. Each ``qr_lane`` does one complex MAC
a cycle, for projections, norms, updates and the weight product. ``qr_rsqrt`` is
shared by the lanes and gives ``c_k`` for each column. ``qr_return_tx`` requests
a return grant and sends the header and the 64 weight beats.


Slice pipeline
==============

A slice holds two subbands, one in each bank. While one bank computes, the other
is loaded by the next feed or sends its return. A computing bank runs the steps
``k = 0`` to ``n - 1``. Each step weights the pivot's regularization rows by the
lambdas, sums the pivot's norm and takes ``c_k`` from the reciprocal square root.
It then projects every later column onto the pivot, computes its coefficient and
growth bound, and updates it. After the last step the lanes sum the weight
product into the return. *Arithmetic*, section QR slice, gives each step bit
for bit.

The column that is being projected is held in a register buffer. It is captured
as its last update is written, so projections read only the other column from
the bank. The sequencer updates the columns of step ``k`` from 7 down to
``k + 1``, so the last update of each step is the next step's column and the
buffer never holds a mixture of two columns. (A doubled buffer with ascending
order would serve equally.)

Orthogonalization loop
----------------------

The loop runs from a column's last update to the first projection that uses it
as the next unit column. It is at most 13 cycles, and the accumulator of each
projection closes in one cycle. The table shows one allocation that fits, with
two cycles to spare. The weighted pivot is formed while the vector rows of the
first projection run, so it stays out of the loop. The slice may arrange its
stages differently as long as the loop stays within 13 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Update multiply ``t a_k``
     - 3
   * - Align, subtract and round to 16 bits
     - 1
   * - Write to the bank and capture into the projection buffer
     - 1
   * - Read of the other column and renormalization shift
     - 2
   * - Projection multiply
     - 3
   * - Accumulate
     - 1
   * - Total
     - 11

Cycles of a subband
-------------------

A lane does one complex MAC a cycle. For n = 8 the QR needs 28 column pairs of 40
projection and 40 update MACs (2,240), the norms need 8 x 40 (320), and the
weight product needs 32 ports x 36 terms (1,152). At two lanes that is about
1,860 busy cycles. The loop adds up to 13 cycles at each of the 8 steps, and the
plan budgets the slice at 2,400 cycles a subband (see `Cycle budget`_). The
requirement estimates about 2,000 cycles at three lanes.

The slice runs its projections three columns ahead of the updates and sweeps the
next weight column's scale beside the current product pass, and one scalar
multiplier serves the reciprocal square root, the coefficients, the pivot
weighting and the weight scales, which never run at once. Its unit testbench
(run over the model's cases) measures about 2,100 cycles from feed start to
return end for an eight-layer subband at two lanes, within the 2,400 budget. The
workload run of the top-level testbench (``+test=workload``, seed 1) measured
2,211 cycles a subband at the top, against the requirement's 2,800.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 19 8 42 15

   * - Use
     - ASAP7 macro
     - Count
     - Organization
     - Power (given)
   * - Vector store
     - ``fakeram_256x128``
     - 9
     - One per subband pair, 16 UE-layers x 8 words of 128 bits for each
       subband
     - 3.0 mW each
   * - Weight buffers
     - ``fakeram7_64x256``
     - 2
     - Ping-pong, one subband each, one port's four layers in each 256-bit
       word
     - 2.5 mW each
   * - Working matrix
     - ``fakeregfile_128x64``
     - 4 per slice
     - Two banks of two macros, one bank loads while the other computes
     - 1.5 mW each

Vector store
------------

Subband ``s`` lives in macro ``s >> 1`` at address
``{s[0], ue_layer[3:0], word[2:0]}``, so each macro holds its pair of subbands
in 256 words. The macro is single-ported. A vector is written in eight
consecutive cycles once its eight words are held, and between vector writes the
port belongs to the stacker, which reads one macro at a time. A vector for the
subband that a job is about to use waits until the job is stacked, in the
partition's skid buffer and then in the CSI FIFO.

Working matrix
--------------

A working word holds two complex elements of adjacent rows of one column. A feed
beat of four rows is two words, written to the two macros of the loading bank in
the same cycle, so the row pairs of a column alternate between the bank's two
macros and each column takes 10 words in each. With two lanes, each cycle needs
one read and one write of the bank. With three lanes the row pairs are read from
both macros in turn, and a small realignment buffer feeds three elements a
cycle.

Simulation models
-----------------

None of the shipped SRAM simulation models is usable. The ``fakeram_256x128``
model ORs each write into the old word, and the other two have no model or the
wrong ports. The project writes its own model for each wrapper with the LEF's
pins. All three macros have typical timing views only, so their cells take a
derate of 10% at the slow and fast corners, and every timing figure through
them is an estimate.


Data flow
=========

Vectors arrive on the CSI port, tagged by subband, UE-layer and word, and pass
through the CSI FIFO into ``vector_store``. Decisions and configuration words
arrive on the group port, are stamped with the vector count, and pass through the
group FIFO to ``cfg_decoder``. Every accepted decision gets a job id and enters
``job_table``.

The two streams are independent, so the block orders them by counting at the
fronthaul side. A decision is stamped with the number of vectors that ended
before it, and its job waits until that many have been retired. A CSI beat is
stamped with the number of group words before it, and its vector is retired only
after the decoder has finished those words. So a job is built from exactly the
vectors that preceded its decision, whether the decision or the vectors were
held up on the way.

A job becomes ready when every vector that ended before its decision has been
retired and no earlier job for its subband is still in the table. The stacker
then requests a slice, and the dispatcher grants one. The stacker sends the
82-beat feed (header, lambdas and the 80 matrix beats) on the feed bus, which has
no ready, because a slice is fed only into a bank that it has announced free.

When the slice has finished, it requests a return. ``output_merge`` grants it once
a normalizer buffer is free, and the slice sends its 65 beats on the return bus,
again without a ready. The normalizer scales the weights and sends them through
the top's skid buffer to the weight port. The last weight beat frees the job id.

Every other valid and ready that crosses a registered partition boundary has a
skid buffer or credits sized from the counted round trip. The exact rules are in
*Interface specification*.

Cycle budget
------------

The requirement is that all 18 subbands finish within 14,000 cycles (16.5 us) of
the last group decision, and that a slice takes at most 2,800 cycles a subband.
With 18 subbands on four slices, two slices run five subbands, and five at 2,800
would leave nothing for the feed and the tail. The plan therefore budgets the
slice at 2,400 cycles a subband.

The worst slice is ``u_slice1``. It gets five subbands, like ``u_slice0``, but its
first feed follows ``u_slice0``'s on the shared feed bus. Later feeds load the
idle bank while the other computes, so they cost nothing. At the end, the
normalizer handles the last subbands of ``u_slice0`` and ``u_slice1`` one after
the other, at 345 cycles each.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - FIFO, decoder and dispatch of the first decision
     - 30
   * - Feeds of ``u_slice0`` and then ``u_slice1``, 82 beats each
     - 164
   * - Five subbands on ``u_slice1`` at 2,400
     - 12,000
   * - Last return, 65 beats
     - 65
   * - Normalization of the last two subbands, 345 each
     - 690
   * - Total
     - 12,949

The total of about 12,950 cycles leaves a margin of about 1,050 against 14,000.
These are the plan's estimates. The workload run of the top-level testbench
(``+test=workload``, seed 1) measured 11,913 cycles for the burst, a margin of
2,087, because the slices finish well inside their 2,400-cycle budget.

The normalizer has no budget of its own. The burst and the time a slice takes
for a subband are the limits that bind, and the normalizer's share of them is
fixed by its schedule. It sums the column powers as the return arrives, and then
runs the same 344 cycles for every subband whatever n: eight column ratios, one
pass over the 256 weights for the column scaling and the port powers, one ratio
for the port factor with the eight final column factors, and the output pass of
64 beats, whose first beat leaves at cycle 276 (*Arithmetic*, section
Normalizer). It starts the next full buffer one cycle after it ends one, so it
takes a subband every 345 cycles. A subband whose return ends just after the one
before waits for that one's work, and sends its last beat about 620 cycles after
its own last return beat. *Interface specification*, section Latency and rate,
gives the figures that a user sees.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 32 28

   * - Name
     - Kind
     - Value
     - Reaches
   * - ``core_clk``
     - Clock port
     - 1.176 ns (850 MHz)
     - Everything but the FIFO write sides
   * - ``fh_clk``
     - Clock port
     - 2.034 ns (491.52 MHz), asynchronous
     - Input registers and FIFO write sides
   * - ``core_rst_n``
     - Reset port, active low
     -
     - Core domain
   * - ``fh_rst_n``
     - Reset port, active low
     -
     - Fronthaul domain
   * - func
     - Mode
     - ``scan_en = 0``, ``test_mode = 0``
     -
   * - shift
     - Mode
     - Both clocks at 10 ns, ``scan_en = 1``, ``test_mode = 1``
     -

The two clocks are asynchronous in both modes. The design has full scan and clock
gating.

ASAP7's scan flops (SDFH) have no asynchronous reset, so every scan flop has a
synchronous reset or none. Each reset port drives a synchronizer in its own
domain. The synchronized core reset is pipelined through registers to every
partition, where it arrives as a synchronous reset. In test mode the
synchronizers are bypassed. The synchronizers and the flops that drive
``csi_ready`` and ``grp_ready`` are non-scan flops that either reset port clears
asynchronously, so no input port takes a transfer from the moment a reset pin is
asserted. The ``wgt_valid`` flop is a non-scan flop that the core reset pin
alone clears asynchronously: the weight port and everything behind it run on
``core_clk``, so a fronthaul reset alone leaves the weight stream running, and a
beat is never withdrawn without a transfer (case S4 of *Design review*). Every hand-instantiated clock gate is enabled
during reset, so that the flops behind it see the reset. The gates in front of
the input FIFO entries are the exception. They open during the FIFO clear, from
the acknowledgement on, rather than for the whole reset, because the entries
have no reset and loading them while the read side can still read them would
corrupt an entry on its way out.

Either reset clears both sides of both input FIFOs by request and acknowledge,
and the read side stays empty until it sees the cleared write pointer. Both clocks
must therefore run during a reset. A fronthaul reset alone drops a partly received
vector or configuration packet and keeps the rest of the core's state. After
``test_mode`` falls, both resets must be applied, and the SRAM contents are
undefined. *Interface specification* gives what each reset does at the ports and
each reset's minimum length.


Scan
====

Every flop except the synchronizers and the asynchronously cleared handshake flops
is a scan flop. Chains stay within one clock domain and one level and hold at
most 1,600 flops. No chain ends on a synchronizer's first stage. Each partition
brings its chains to its ports and the top wires them to its own scan ports. There
are eight chains in each partition and two for each clock in the top, 44 in all,
so the 9,600 to 9,900 flops of a partition come to about 1,240 a chain. ASAP7's SDFH has only an inverted output, so chains invert, and
the shift simulation expects each chain's parity.

Clock gates are ICG cells with SE tied to ``scan_en``. ``scan_en`` is a buffered
tree and is never registered. The flow's constraints leave ``scan_en`` and
``test_mode`` free, so that shift paths behind clock gates get hold repair, and
the sign-off modes hold them by case analysis.


Floorplan
=========

The top is a strip between the fronthaul processor on the north side and the
beamformer on the south side. From west to east it holds ``u_slice0``,
``u_slice1``, ``u_vector``, ``u_slice2`` and ``u_slice3`` in one row of equal
height, with channels of 8.1 um between them (12 um at most). A band of top-level
logic runs along the north edge and another along the south edge. The vector
partition sits mid-strip because every feed starts there and every return ends
there, which halves the longest bus.

The outlines follow from synthesis. Its figures are well above the plan's cell
estimates, so the sizes below replace the plan's (slice 80 x 100 um, vector
partition 260 x 100 um, strip 630 x 125 um). They were derived a second time
once the slice's adders became Sklansky trees and the slice shrank from 61,600 to
42,000 cells (run ``strip_outline_and_placement``).

.. list-table:: Synthesis of the current RTL (registers as written, LVT and SLVT at SS)
   :header-rows: 1
   :widths: 22 14 12 16 18 18

   * - Level
     - Cells
     - Flops
     - Cell area (um^2)
     - Scan netlist (um^2)
     - Plan's estimate (cells)
   * - ``qr_slice``
     - 42,421
     - 10,046
     - 6,567
     - 7,300
     - 26,000
   * - ``vector_partition``
     - 33,687
     - 9,353
     - 5,450
     - 6,133
     - 19,000

The slice's outline was derived from the netlist of that time (42,018 cells,
9,622 flops, 7,133 um^2 as a scan netlist).

The scan netlist adds 0.073 um^2 for each flop, the difference between the scan
flop (SDFH) and the plain flop.

.. list-table:: Outlines in use
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Core (um)
     - Die (um)
     - Set by
   * - ``qr_slice``
     - 118.26 x 136.08
     - 119.34 x 137.16
     - Routed cells at 54% of the free area, row height of the strip
   * - ``vector_partition``
     - 266.54 x 115.56
     - 267.62 x 116.64
     - Macro packing for the width, routed cells at 52% for the height
   * - ``bfw_top``
     - 777.38 x 165.51
     - 778.46 x 166.59
     - Five partitions, channels, north and south bands

Sizing rule
-----------

Cell area grows by 8 to 24% from the scan netlist to the routed database
(buffers, hold repair, resizing). We size for the upper end, so the free area of
a partition (core less macros, their halos and placement blockages) must be at
least the scan netlist area times 1.24 divided by the utilization target. Every
die adds a margin of two rows (0.54 um) on each side of its core.

Utilization is standard-cell area (taps included, fill and decap excluded) over
that free area, measured on the routed database.

QR slice
--------

The slice needs 7,133 x 1.24 / 0.54 = 16,380 um^2 of free area. With 2% for RTL
still to come, the four ``fakeregfile_128x64`` macros and their halos on top, that
is a core 132.3 um wide at the row height of 136.08 um (504 rows). The width was
raised to 136.19 um (2,522 sites) so that the west and east edges, which carry
the clock and test pins, stay the short ones. The routed slice grew less than the
rule allows and filled only 46.5% of its free area (run ``routed_levels``), so
the outline was cut to the width that the routed cell area implies (section RTL
freeze and outlines). At 118.26 um (2,190 sites) the routed slice fills 54.7%
(run ``top_signoff_closure``). Its clock and test pins stay on the west and east
edges, which face along the strip towards the top's own clock and test edges,
although these are now the slice's longer edges.

The macros stand as two columns of two, one bank in each column, 67.2 um tall.
One column stands at the west edge (mirrored) and one at the east edge, each at
mid-height with its pins facing the lanes, so that feed logic sits above them and
return logic below. A 5 um strip along each pin edge is held at half density to
leave room for hold buffers on the macro inputs.

Vector partition
----------------

The width of the vector partition is set by its macros, not by its area. The nine
``fakeram_256x128`` macros (16.72 x 84 um) stand upright along the south edge.
The first stands alone at the west edge with its pins facing east, and the other
eight form back-to-back pairs, so that each channel is shared by two pin edges.
The two ``fakeram7_64x256`` buffers (33.25 x 46.8 um) stand stacked against the
east edge with their pins facing the normalizer. A channel in which cells sit
must hold at least 14 um of rows between the 1.08 um halos and the row end caps,
because narrower rows beside a macro get no taps, so each of the five channels
is 16.56 um wide. The width is 9 x 16.72 + 33.25 + 5 x 16.56 = 266.54 um
(4,936 sites).

The height was first the slices' 136.08 um, which left a band of about 51 um above the
stores for most of the logic, with the stacker's mux groups in the channels near
the macro pins. A 4 um strip along each store's pin edge is held at half density
for hold buffers.

At that height the routed partition filled 37.8% of its free area, below the 52%
target (run ``routed_levels``). The width cannot shrink without channels under
14 um, so the partition was made lower instead. At 115.56 um (428 rows) it fills
53.4% (run ``top_signoff_closure``) and leaves a band of about 30 um above the
stores. The strip's row then has unequal heights. The vector partition sits on
the same south edge as the slices, and the top's rows continue above it.

Row height and the strip
------------------------

The requirement keeps the strip at about 5:1. The strip is
W = 4 w_slice + w_vector + 4 x 8.1 wide and H = h_partition + 12.15 + 16.2 tall
(the two bands). The strip core is 4 x 119.34 + 267.62 + 32.4 = 777.38 um wide
and 137.16 + 28.35 = 165.51 um tall (4.7:1), with the slices setting the height.
Each channel between two partitions stops at the lower one, so the area above
the vector partition holds top rows.

The north band (12.15 um) holds the FIFOs, ``cfg_decoder`` and ``dispatcher``
above the vector partition, and the feed bus with its repeaters out to the
slices. The south band (16.2 um) holds ``output_merge`` below the vector
partition and the return buses. The south band is the wider one because it
carries the return wires of two slices on each side of ``output_merge``, about
290 wires. On the horizontal layers M4 and M6 a 16 um band has about 330 + 250
tracks, of which the band's own grid takes about a fifth, so the return wires
fill about 60%. A 12 um band would be filled to about 80%.

The outer slices are about 400 um from the vector partition's centre, where the
plan had 250 um, so the longest feed and return wires are about 400 um long.

Pins
----

Input pins cluster on the north edge within 120 um of the middle, above the
FIFOs, and weight pins on the south edge within 80 um of the middle, above
``output_merge``. Feed pins of the partitions face the north band and return
pins the south band. The slices west of the vector partition are mirrored so
that their pins sit nearest it. Clocks, ``scan_en`` and ``test_mode`` are on the
west edge, the scan chains of ``u_slice2`` and ``u_slice3`` leave on the east
edge and all others on the west edge, and the resets are on the north edge beside
their synchronizers.

Layers and power grid
---------------------

Partitions route on M1 to M6 and bring their power pins up on M6. The top routes
signals up to M7 and carries power on M8 and M9, joined to the partitions' M6
pins. Each band has its own rails and straps up to M9.

The top's M9 carries a VSS and VDD pair every 12.5 um. M6 and M8 are both
horizontal, so the partitions' M6 pins are joined by via stacks from the M9
straps that cross them. The M7 landing of such a stack is a horizontal piece,
and M7 may be at most 640 nm wide, so each stack has two columns of cuts
0.336 um apart (a 0.624 um landing) where the grid generator would put four. The
drop analysis feeds a partition at the middle of each of its M6 pins, and an M6
pin has about 1.3 ohm a micron, so a group of fourteen narrower M9 straps
(0.816 um wide, VDD and VSS in turn 1.816 um apart) stands across the middle of
every partition in place of the nearest pairs. Over the partitions, M8 straps
1.6 um wide run between the rows of M6 pin pairs, one every 5.4 um with the nets in
turn, and join the M9 straps of their net, so that the current of a partition's
middle can reach a bump pad of either net beside it.

Static IR drop is limited to 3% on each rail. The drops of the levels add,
because a cell in a slice sees the drop of the top's grid at its partition's pins
plus the drop inside the partition. We give 2.5% to the top and 0.5% to each partition. The
top takes the larger share because its M9 carries the current of every level
from the chip's bump pads, while a partition's own drop has been about 0.2%
on blocks of this kind. *Integration notes* (section Supply) states the bump
pads, their pitch, size and position, as a requirement on the chip.

The plan estimated 150 mW, of which 56 mW is the given SRAM power
(9 x 3.0 + 2 x 2.5 + 16 x 1.5), so about 0.71 uW for each of its 132,000 cells.
At the first synthesis's count of about 298,500 cells (four slices, the vector
partition and the top's estimate) the same figure gives about 212 mW of logic and
270 mW in all, and about 300 mW once routing has added its buffers and hold
cells. At 0.63 V that is about 0.48 A. The top's M9 straps stand 25 um apart for
each net, so with supply every 50 um along a strap one supply point serves about
1,250 um^2 and carries about 4 mA. These are estimates. The power run on the
workload's activity will replace them, and the grid is sized at this current.


Timing
======

Setup is signed off at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV. Setup
uncertainty is 35 ps and hold uncertainty 5 ps in A0 (10 ps in B0). Maximum
transition is 160 ps on data nets in A0 (110 ps in B0) and 80 ps on clock nets.
At most 25% of cells are SLVT.

Partition boundaries
--------------------

Every functional partition port is registered inside its partition, so a path
between two partitions runs from an output register to an input register across
the top's wires. The 1,176 ps period less 35 ps of uncertainty is shared as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the path
     - Budget (ps)
     - Constraint
   * - Sending partition, clock pin to output port
     - 341
     - Output delay 800
   * - Top wires and repeaters, including skew between partitions
     - 459
     -
   * - Receiving partition, input port to register setup
     - 341
     - Input delay 800

The longest top wires are the feed and return buses to the outer slices, up to
about 400 um along a band. The table shares out the top's 459 ps for such a wire,
with the derates that sign-off applies.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part of the top's share
     - ps
   * - Repeated wire of 400 um at about 0.8 ps/um (BUFx4 on M4 at SS, estimate)
     - 320
   * - 5% late derate on the wire
     - 16
   * - 5% on the two unshared clock paths (the branch to the outer slice and
       both partitions' insertion, about 620 ps together)
     - 31
   * - Left for skew between the two partitions' registers
     - 92
   * - Total
     - 459

At the plan's round figure of 1 ps/um only about 8 ps would be left, so the wire
delay must be measured on the placed top. The clock tree shares its trunk up to
mid-strip, so that the derate on the trunk cancels between launch and capture. If
the routed top still misses, the fallback is a register stage on these buses in
the band, at the cost of one cycle of latency on every feed and return. The
project's flat timing script checks the paths across the hierarchy.

The other known long paths are the projection accumulator, and the stacker mux
from nine macros, with about 250 ps of SRAM clock-to-output before the first mux
group.

Clock tree
----------

``core_clk`` enters on the west edge and runs as a trunk of wire along the band
to a split point at mid-strip, above the vector partition. From there the tree
feeds the vector partition and the top's own registers, and two branches of
equal shape run west and east. Each branch splits once more to the inner and the
outer slice, and the inner slice's leg is padded with wire to match the outer
one. Padding is done with wire rather than with delay cells, because wire delay
shrinks less than cell delay from SS to FF (to about 0.68 against 0.57 of its SS
value), so a branch balanced with cells at SS skews against a wire-heavy branch
at FF, where it counts on hold between partitions. A branch with about 330 ps of
cell padding near the west edge would skew by about 37 ps at FF.

The tree balances every partition's clock pin against that partition's own
insertion delay, and keeps the skew between the registers of any two levels
within 50 ps at both SS and FF, inside the 92 ps above. In the layout the tree
builder does not see the partitions' insertion delay, and it left the west
slices' registers about 90 ps behind the others at SS. The flow therefore pads
each partition's clock pin with buffers after the tree is built, until the
partition's registers (the pin's arrival plus the mean insertion delay from the
partition's own routed run) meet the latest level. This uses cells rather than
wire, but the spread that it removes was itself mostly cells (95 ps at SS, 55 ps
at FF), and the project's clock balance check measures both corners on the
flat netlist. Hold between partitions
is checked at FF before the tree is frozen, since B0 cannot change it. The port
registers of each clock sit together near the split, so their arrivals stay
within the sign-off's window of their mean (see `Port registers`_). Clock nets
keep their transition under 80 ps at every corner, and under 60 ps at the
registers' clock pins at the typical corner, as sign-off requires for ASAP7.

``fh_clk`` reaches only the input registers and the FIFO write sides, all within
about 120 um of the middle of the north band. Its tree is a wire trunk from the
west edge to that cluster and a small balanced tree there.

The insertion delay of each clock at SS and FF, and the skew, are reported from
the routed A0 database of the top, and the Liberty view carries the insertion
delay for the chip.

Clock domain crossings
----------------------

Paths between ``core_clk`` and ``fh_clk``, and from the reset inputs, are bounded
by a maximum delay of 0.588 ns, half the core period, so that the bits of a
Gray-coded pointer never skew by a whole period.

Port registers
--------------

The clock ports are on the west edge and the port registers sit mid-strip in the
bands, about 460 um away, and the balanced core tree reaches ``u_slice3`` at
the far end of the strip. Measured from the clock pin, that latency would use up the
weight output's 551 ps (1,176 - 590 - 35) and turn the zero minimum input delay
into a hold problem of several hundred picoseconds. The port budgets are
therefore counted from the mean clock arrival at the port registers, and the
chip balances its own clock against that insertion delay, which the Liberty view
gives. For this to hold, the port registers of each clock stay within the
sign-off's skew window of their mean arrival, 5% of the period or 30 ps in ASAP7.
The top keeps them on one branch of its tree, the weight output and
``wgt_ready`` registers together below the vector partition and the input
registers together above it. *Integration notes* states the chip's side.


Late change B0
==============

Silicon correlation on the previous 7 nm radio ASIC showed fast-corner hold
fallout and slew-sensitive delay, so the B0 stepping takes 10 ps of hold
uncertainty and a maximum transition of 110 ps on data nets. A0 signs off on the
base figures and both are delivered.

B0 is one ECO script for each level on the routed A0 database. It uses buffers and
resizing only, with no logic change. The clock tree, macros, pins and outlines are
frozen. The ECOs run the partitions first, then the top with the partitions' B0
views, then flat timing. Setup at 850 MHz must still close within the SLVT cap.

.. list-table:: B0 caps
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Cells
     - Added at most
     - Moved at most
   * - ``qr_slice``
     - 61,595 (first synthesis)
     - 4%, 2,464
     - 3%, 1,848
   * - ``vector_partition``
     - 43,115 (first synthesis)
     - 4%, 1,725
     - 3%, 1,293
   * - ``bfw_top``
     - 9,000 (plan's estimate)
     - 10%, 900
     - 3%, 270

The caps scale with the routed cell counts, which will be higher still.

Hold buffers stay at most 8% of cell area at every level after the ECO (10% in
the vector partition).

What A0 does for B0
-------------------

The SRAM inputs are the largest hold risk at FF. The vector partition has
9 x 138 + 2 x 264 = 1,770 of them and a slice 4 x 144 = 576. If A0 repaired them
to zero slack, about half would fail B0's extra 5 ps, some 885 cells in the
vector partition. Against the plan's cap of 760 cells that did not fit. At the
first synthesis's size the cap is about 1,725, but the SRAM inputs do not grow
with the logic, and we keep the measures below because they cost little. A0
does the following:

* The SRAMs are clocked about 30 ps ahead of their launching registers, with their
  clock pins on the register tree rather than on a tree of their own.
* A0's hold repair keeps a margin of 5 ps, and may use HB delay cells.
* Write data that goes to several SRAMs comes from one register, with any hold
  delay on the shared trunk.
* The top's long buses are repeated for 110 ps slew in A0. A BUFx4 on M4 meets
  160 ps at about 137 um spacing and 110 ps at about 109 um, and one repeater more
  on each of several hundred long wires would take most of the top's 900 cells.
  The flow holds every top data net to 110 ps and repeats wires over 50 um, and
  the project's top slew check measures every data pin of the routed top at SS.
* A0 keeps hold buffers under 5% of cell area and placement density under 70% in
  every bin, so that the ECO has room.


Late change C0
==============

C0 mutes a port whose PA limit is 0, so that the radio can switch one transmit
branch off and still serve the other 31 ports. The rule is given in the
*Interface specification*, sections Muted ports and Weights out, and
its arithmetic in *Arithmetic*, section Normalizer. The logic is a functional
ECO on each level's routed B0 database, and RTL, model, bench and cases change
only as patches in ``eco/c0/`` that ``make c0-source`` applies to a copy under
``build/c0/src``. The released files stay as they are, so make still rebuilds
A0 and B0.

Only the vector partition's logic changes:

* ``port_mute`` in ``table_regs`` compares each of the 32 active PA limits with
  zero. The active table changes only at a commit, and a packet commits only
  while no job is in flight, so the 32 mute bits hold for a job's whole life
  and need no register.
* The stacker carries the row of each beat along its three-stage read pipeline
  next to the beat's token (``row_a_q`` to ``row_c_q``). Synthesis keeps bits
  0 to 2, because a vector beat's word index is the row less 2, so the ECO adds
  nine flops.
* ``feed_mute`` sits between the stacker's beat mux and the 128 feed
  registers. In a vector beat of word w it zeroes element e when port 4w + e is
  muted. Header, lambda, regularization and zero beats pass unchanged.

No cycle is added, so every latency and rate of the interface stays as in B0.
The slices, the normalizer and the top's own RTL do not change.

The ECO takes its cells from a synthesis of the two new modules alone, joined
to the database at standing nets: the PA registers' outputs, the token's kind
registers, the new row registers, and each feed register's present data net.
Copying the changed registers' whole fan-in cones from the flat synthesis of
the patched RTL would have replaced the standing read-data mux, which that
synthesis restructures, and so broken both the cell cap and the rule that every
standing cell is kept. Sign-off's reference netlist is built the same way: A0's
synthesis with the patch's gates joined at the same nets. A fresh flat synthesis
of the patched RTL builds the normalizer's multipliers, which C0 does not touch,
differently from A0, and no equivalence check closes across that difference in
the time it has. Sign-off compares the layout with the reference netlist and,
separately, with the patched RTL.

.. list-table:: C0 caps, repair cells included
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Start
     - Added at most
     - Moved at most
   * - ``qr_slice``
     - B0 layout
     - none
     - none
   * - ``vector_partition``
     - B0 layout
     - 1,000 cells
     - 1%
   * - ``bfw_top``
     - B0 layout
     - 1%
     - 1%

Macros, pins, pin order and outlines are frozen, and so is the clock tree but
for the nine new sinks, which take the clock leaf of the standing register
beside them. Every B0 target holds on C0. The vector partition's B0 margins are
small (hold +2.1 ps at FF, worst data slew 105.3 ps against 110 ps), so B0's
repair loop runs again after the logic is placed.


Revisions D0 and D1
===================

A production base carries spare cells, so that a fix found once the base masks
exist costs metal masks only. D0 adds them to every level as an ECO on the
routed C0 database, and D1 is the first metal-only change on D0: the top's
decoder learns the idle word (*Interface specification*, sections Group and
configuration words and Configuration packets).

A spare group holds one SDFHx1 scan flop, two NAND2x1, two NOR2x1, two INVx1,
a BUFx2, an AOI22x1, an OAI22x1, an XOR2x1 and an HB1xp67 delay cell, the sizes
and the LVT flavour that the design itself uses, and a TIELOx1 of its own that
holds every input low. Outputs are open and every spare cell is dont_touch.
The flop's clock pin is tied as well, so the clock tree does not change, and it
joins no scan chain. Names run ``spare_gNNN_KIND`` and the tie net
``spare_gNNN_lo``.

Every standing cell must have a whole group within 20 um, Manhattan distance
between cell centres. The sites are chosen on the C0 DEF at a reach of 17.5 um,
and again at 12.5 um over the control logic, where late changes are likeliest:
the top's decoder, dispatcher and output merge, the vector partition's job
table and stacker control, and the slice sequencer's state and counters. The
2.5 um left covers a group's own extent, which is laid out 1.7 um wide. The
groups go into free sites with every standing cell locked, and only the tie
nets are routed.

.. list-table:: D0 caps
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Spare cells at most
     - Repair cells at most
     - Moved
   * - ``qr_slice``
     - 2% of its cells
     - 0.2%
     - none
   * - ``vector_partition``
     - 2% of its cells
     - 0.2%
     - none
   * - ``bfw_top``
     - 8% of its own cells
     - 0.2%
     - none

The top's cap is higher because its cells sit in bands 12 to 16 um tall along
a 777 um core, where the 20 um reach alone needs about 6% of its cells. Spares
that drive nothing are left out of the utilization, hold-buffer and SLVT
figures, which are given with and without them. Each level's D0 netlist is
proved equal to its C0 netlist.

D1 adds no register. The idle flag shares ``word_decision_ok``, which is read
only for a decision, so for any other word it holds "type is 4'hF", decoded as
the word is loaded. A spare flop would need a new sink on a ``core_clk`` leaf,
whose M4 to M7 wiring would have to change, and a place in a scan chain. D1
uses spare cells only, adds, removes and moves no cell, keeps the fill, and
holds every layer from V4 up, so it costs the masks of M1 to M4 and V1 to V3.
The nets that it joins are chosen on D0's DEF so that none needs wiring above
M4. Only the top changes: the partitions' D1 files are their D0 files, which are
not signed off again, and the top's D1 sign-off reads their D0 views and runs.


Revision E0
===========

E0 mends three faults of A0 to D1 that tests at the top's ports found.

* A decision that the decoder has read before a fronthaul clear, and that still
  waits for a free job id, could be stacked from a vector of its subband sent
  after the reset. The clear zeroes the group count that orders the CSI behind
  the decision, and the job table's hold on later vectors covers only the jobs
  that are already in it. In E0 the decoder keeps the CSI sent after the reset
  in the CSI FIFO until that decision is dispatched (*Interface
  specification*, section Resets). This adds one register to the top's decoder.
* The slice's weight product rounded a negative term ``G_kl`` to -1 where its
  shift is above 43, because the shift saturates at 44 and the half is then 0.
  E0 rounds such a term to 0, as *Arithmetic*, section Weight product, defines.
  The error was at most one output ulp, in jobs whose terms differ in scale by
  2^44 or more. The other round-half-up steps of the slice and the normalizer
  were checked for the same fault: none clamps its shift where a legal value
  would need more.
* That check found a third fault. The coefficient ``t = round16(R * C_k)``
  adds its rounding half in 48 bits, so a positive product within 2^32 of
  2^47 wrapped to the wrong sign. A three-layer job of legal vectors at lambda
  values of 1.0 and 2.94 reaches it in step 1, and the slice then updates the
  next column with ``t = -16384`` where the model gives +16384. E0 adds one guard
  bit. Random jobs rarely come near it: over 2,000 of them the largest product
  reached about 80% of the threshold.

The vector partition's logic is C0's. The new register needs a clock sink and a
place in a scan chain, so the top's repair does not fit a metal-only change, and
E0 is laid out anew. Every level runs the routed flow on the E0 copy of the RTL
(the released RTL with the C0, D1 and E0 patches), then B0's hold and transition
ECO with B0's caps, then D0's spare groups with D0's caps, so E0 meets B0's
targets and carries spares as D0 does. Floorplans, constraints and settings are
those of every revision before. The pin placer would place the ports afresh on
a changed netlist, so E0 places every port of every level exactly where A0's
routed DEF places it, scan ports included, and the top keeps A0's pins for the
chip. The flow runs in a work tree of its own under ``build/e0``, and the
delivered files are copied to ``build/LEVEL/e0``.


RTL freeze and outlines
=======================

The RTL is frozen at commit 24b44bb, the last commit that changed ``rtl/``. Every
level was rebuilt from a clean checkout at that RTL and run through the whole
sign-off in both modes (run ``final_signoff``). After the freeze an RTL change
needs a reason from a report, a review or a failing test.

The outlines that the utilization targets imply were first derived from the
routed databases of run ``final_signoff`` (cells and taps as routed, the area
under macros and their halos as placed): a slice core of 119.18 x 136.08 um and a
vector partition core of 266.54 x 115.56 um. Both partitions were then routed at
these outlines, the slice rounded down to 2,190 sites to leave room for the repair
and hold cells that a denser slice takes (run ``top_signoff_closure``, commit
184c1e6). The routed figures are:

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 14 18 18

   * - Level
     - Cells and taps (um^2)
     - Under macros (um^2)
     - Utilization (target)
     - Core (um)
     - Die (um) and area (um^2)
   * - ``qr_slice``
     - 8,063
     - 1,311
     - 54.7% (54%)
     - 118.26 x 136.08
     - 119.34 x 137.16, 16,369
   * - ``vector_partition``
     - 7,358
     - 16,920
     - 53.3% (52%)
     - 266.54 x 115.56
     - 267.62 x 116.64, 31,216
   * - ``bfw_top``
     - own cells only
     - partitions
     - none
     - 777.38 x 165.51
     - 778.46 x 166.59, 129,684

The slice keeps the strip's row height (504 rows). The first derivation asked for
8,047 / 0.54 = 14,902 um^2 of free area, a core (14,902 + 1,311) / 136.08 =
119.14 um wide. The vector partition keeps the width that its macros set and
needs 7,225 / 0.52 = 13,894 um^2 of free area, so its core is
(13,894 + 16,920) / 266.54 = 115.6 um tall, 428 rows, 20.5 um lower than the
slices. The top follows from the partitions: 4 x 119.34 + 267.62 + 4 x 8.1 +
1.08 = 778.46 um wide and as tall as before, 4.7:1. These die areas are the
outlines to lock as the goal on ``die_area_um2``.


Open items and limitations
==========================

Three MAC lanes
---------------

The requirement accepts two or three MAC lanes a slice, and this build supports
two. The sequencer gives each lane one element of the working word that it reads
in a cycle (the two rows of a row pair), and its lane results are two wide, so
``MAC_LANES = 3`` is not supported by this RTL. The realignment buffer that would
feed three elements a cycle (see `Working matrix`_) is not built either. A
three-lane slice would take at least 48,420 cells, the two-lane slice of the RTL
owner's last count (42,425) and one more ``qr_lane`` synthesized alone (5,995),
before the realignment buffer and the third lane's operand selection are counted
(*Sizing*, section Lane count). Two lanes meet both cycle limits (see `Cycle
budget`_), so the missing option costs no function.

Logic that never changes a result
---------------------------------

Two parts of the frozen slice do work whose result is never used. Sign-off's
mutants found them, because a change to either leaves every output as it was.
They are area to recover in a later revision. Neither is worth an RTL change
after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Logic
     - Why the result does not change
   * - ``qr_pivot_weight``: the last product (count 25), which weights the Q
       part of regularization row 7, and the 16-bit register that holds its
       rounded value
     - Row 7 of a pivot is non-zero only in the pivot of step 7, where it is the
       diagonal. It starts as the real 1.0 of the feed, and no earlier step
       changes it because every earlier pivot is zero in row 7, so its Q part and
       the weighted value are always zero. The mutants at
       ``qr_pivot_weight.sv:59`` (product left out) and ``clock_gate.sv:9`` (that
       register's clock enable inverted) survive for this reason.
   * - ``qr_weight_scale``: the ``sweep == 1`` term in the load enables of the
       term registers
     - Only reads granted in the first and second sweeps reach stage 7, and both
       sweeps read the same terms k = l to n - 1. A term that the first sweep
       loads early is therefore loaded again by the second before it is read,
       since the third sweep issues no reads and the sequencer copies the terms
       only when the unit is done. The mutant at ``qr_weight_scale.sv:252``
       (term 6's real part loaded in every sweep) survives for this reason.
