=======================
Interface specification
=======================

Ricaurte-BFW takes two streams from the fronthaul processor on ``fh_clk`` and
returns one stream to the beamformer on ``core_clk``. The CSI stream carries the
reconstructed precoding vectors of up to 16 UE-layers in 18 subbands. The group
stream carries the group decisions, one for each subband that is to be computed,
and the configuration packets that load the regularization and power tables. For
every accepted decision the block returns 64 beats of normalized weights.

This document gives what is seen at the ports of the top and of the two
partitions, and the registers whose contents decide what is seen there. The
number formats of the vectors, the table entries and the weights, and the
arithmetic that connects them, are defined in *Arithmetic* and in the reference
model. The function and the budgets are in *Design specification*.

The block is delivered in revisions A0, B0, C0, D0, D1 and E0. A rule that is
given for one revision holds in every later one: C0's port muting in D0, D1 and
E0, and D1's idle word in E0. E0 differs from D1 in three places only: a
decision that waits for a job id at a fronthaul reset (section Resets), and two
roundings of the slice (*Arithmetic*, section Step k, step 5, and section
Weight product).


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``fh_clk``
     - in
     - 1
     -
     - Fronthaul clock, 491.52 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fh_rst_n``
     - in
     - 1
     - async
     - Fronthaul reset, active low
   * - ``csi_valid``
     - in
     - 1
     - ``fh_clk``
     - A CSI beat is offered
   * - ``csi_data``
     - in
     - 128
     - ``fh_clk``
     - Four elements of one vector
   * - ``csi_tag``
     - in
     - 12
     - ``fh_clk``
     - Subband, UE-layer and word of the beat
   * - ``csi_ready``
     - out
     - 1
     - ``fh_clk``
     - The CSI FIFO takes a beat
   * - ``grp_valid``
     - in
     - 1
     - ``fh_clk``
     - A group word is offered
   * - ``grp_data``
     - in
     - 64
     - ``fh_clk``
     - Group decision or configuration word
   * - ``grp_ready``
     - out
     - 1
     - ``fh_clk``
     - The group FIFO takes a word
   * - ``wgt_valid``
     - out
     - 1
     - ``core_clk``
     - A weight beat is offered
   * - ``wgt_data``
     - out
     - 128
     - ``core_clk``
     - Four weights of one port
   * - ``wgt_header``
     - out
     - 12
     - ``core_clk``
     - Subband, beat number and last flag
   * - ``wgt_ready``
     - in
     - 1
     - ``core_clk``
     - The beamformer takes a beat
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 44
     - chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 44
     - chain
     - Scan chain outputs

The flops that drive ``csi_ready`` and ``grp_ready`` are cleared asynchronously
by either reset port, and the flop that drives ``wgt_valid`` by ``core_rst_n``
alone. Pin sides and timing budgets are given in
*Integration notes*.

Handshakes
----------

All three streams use valid and ready. A beat is transferred at a rising edge
of its clock where both are high. The block never relies on a sender holding
``csi_valid`` or ``grp_valid``, and it takes exactly the beats for which both
signals were high. ``csi_ready`` and ``grp_ready`` may fall and rise at any time.
They fall when their FIFO is full and while either reset is in effect. Each FIFO
holds eight entries, with one more in a head register on the core side, and the
decoder holds one more group word. A clear drops the head registers' entries
with the FIFO's.

Once ``wgt_valid`` is high, ``wgt_data`` and ``wgt_header`` hold their value
until the beat is transferred, and ``wgt_valid`` stays high. The only exception is
a reset, which clears ``wgt_valid`` at once (see `Resets`_). ``wgt_ready`` may
change in any cycle, and the block loses no beat when it does.


CSI vectors
===========

A vector is one UE-layer's precoding vector for one subband, 32 ports of one
complex element each. It is sent as eight beats, ``word`` 0 to 7 in order. Each
beat carries four ports.

.. list-table:: ``csi_tag``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [11:7]
     - subband
     - 0 to 17. Higher values are dropped.
   * - [6:3]
     - ue_layer
     - 0 to 15
   * - [2:0]
     - word
     - Word ``w`` carries ports 4w to 4w+3

Element ``i`` (0 to 3) of a beat is ``csi_data[32i+31:32i]`` and belongs to port
``4*word + i``. An element is ``{I[15:0], Q[15:0]}`` with I in the upper half,
both two's complement. The fixed-point format of I and Q is given in
*Arithmetic*, section Number formats. For example, the beat with
``csi_tag = {5'd4, 4'd3, 3'd2}`` carries ports 8 to 11 of UE-layer 3 in
subband 4, with port 8 in bits [31:0].

Vector assembly
---------------

The block assembles vectors from the beats in the order they are accepted.

* A beat with ``word = 0`` opens a vector. A vector that was open is dropped.
* A beat that continues the open vector (next word, same subband and UE-layer)
  is added to it.
* A beat that does not continue the open vector drops the open vector. The
  beat itself is dropped too, unless its word is 0, in which case it opens a new
  vector.
* The beat with ``word = 7`` completes the vector. A complete vector with a
  subband above 17 is dropped, and any other complete vector is stored.

A stored vector replaces the UE-layer's previous vector for that subband, and
all eight words are written together, so a subband is never built from a
mixture of two reports. A dropped vector leaves the stored one unchanged.

Vector counts
-------------

The fronthaul side counts every accepted beat with ``word = 7``, whether its
vector is stored or dropped. This 16-bit count wraps and is called the vector
count. The vector partition counts the same beats as it retires them (stores or
drops them), in ``retired_count``. Both counts start at 0 after every FIFO clear.
The decision stamp in `Jobs`_ compares the two.

The order also runs the other way. Every CSI beat carries through the CSI FIFO
the number of group words accepted at the fronthaul side in cycles before its
own (``csi_order``, 16 bits, wrapping). The decoder pulses ``grp_done`` once for
every group word that it has finished, and the vector partition counts these
pulses in ``done_count``. A vector is retired only when every group word accepted
before its ``word = 7`` beat has been finished, that is when
``order - done_count`` is zero or negative as a signed 16-bit difference. A group
word is finished as follows:

* a decision in the cycle of its ``job_valid`` or later,
* a dropped decision, a configuration word, an idle word or an ignored word
  when it is discarded or applied,
* the word that completes a configuration packet when the packet is committed.

Both ``csi_order`` and ``done_count`` start at 0 after every FIFO clear.
``grp_done`` counts only group words accepted since the last clear, so a word
that the decoder read before a fronthaul clear is either finished before that
clear's ``csi_flush`` or gives no ``grp_done``. For example, a complete packet
kept across a fronthaul reset commits later without a ``grp_done``.

Complete bits
-------------

The vector partition keeps one complete bit for each subband and UE-layer
(18 x 16 bits). A bit is set when that vector is stored. Only a core reset
clears the bits. A decision that names a UE-layer whose bit is clear is dropped
(see `Jobs`_).


Group and configuration words
=============================

Every ``grp_data`` word carries its type in bits [63:60]. A word of one type can
never be taken for another, which keeps the decoder in step after a dropped word
or a reset.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Type
     - Word
     - Fields
   * - 4'h1
     - Group decision
     - [59:55] subband, [54:51] n, [31:0] layer slots. Slot ``i`` is
       [4i+3:4i] and holds a UE-layer. Slots ``i >= n`` are ignored.
   * - 4'h2
     - Configuration header
     - [6:0] count of payload words that follow, 1 to 64
   * - 4'h3
     - Configuration payload
     - [53:48] table index, [15:0] value
   * - 4'hF
     - Idle word
     - None. Discarded. In D1 and E0 it leaves an open packet open (see
       `Configuration packets`_).
   * - any other
     - none
     - Discarded

Bits not listed are ignored. As an example, ``64'h1220_0000_0000_7250``
is a decision for subband 4 with n = 4 and slots 0 to 3 holding UE-layers 0, 5,
2 and 7.

Group decisions
---------------

A decision asks for the weights of n UE-layers (1 to 8) in one subband. Slot
``l`` of the decision becomes layer ``l`` of the weights. A decision is dropped if
its subband is above 17, if n is 0 or above 8, or if two of its first n slots
name the same UE-layer. A dropped decision gives no output, takes no job and
never stalls the block. Every other decision is accepted, stamped with the vector
count at the fronthaul clock edge that accepted it, and queued as a job. A
``word = 7`` beat accepted at the same edge is included in the stamp.

Configuration packets
---------------------

A configuration packet is a header followed by ``count`` payload words, each of
which writes one table entry. The decoder follows these rules:

* A header opens a packet. A packet that was open is dropped.
* A header with a count of 0 or above 64 opens no packet.
* A payload word while no packet is open is discarded.
* Any word other than a payload word (a decision, a header or a word of another
  type) drops an open packet and is then handled as if no packet had been open.
  In D1 and E0 the idle word is the one exception.
* In D1 and E0 an idle word is discarded and leaves an open packet open. It is not
  counted among the packet's ``count`` payload words.
* When ``count`` payload words have arrived, the packet is complete. The
  decoder stops reading the group FIFO until no job is in flight, and then
  commits the packet in one cycle.
* A fronthaul reset drops an open packet, whatever word the decoder holds. The
  decoder holds a header for one ``core_clk`` cycle after reading it. A header
  that it handles in the cycle of the clear opens a packet that outlives the
  clear when its count is 1 to 64. A header handled earlier opens a packet that
  the clear drops.

D1 differs from the earlier revisions in the idle word alone. In A0 to D0 an
idle word is a word of another type, so it drops an open packet. The fronthaul
processor sends idle words to keep the link busy, also between the payload words
of a packet, and D1 keeps such a packet. An idle word outside a packet is
discarded in every revision, and every latency and rate is the same in D1 as in
C0.

The table gives what the word that the decoder holds does to an open packet.
Every word gives one ``grp_done`` when it is finished, at the times given in
`Vector counts`_, an idle word included.

.. list-table:: Words held while a packet is open
   :header-rows: 1
   :widths: 22 30 30 18

   * - Word held
     - A0 to D0
     - D1 and E0
     - ``grp_done``
   * - 4'h1 decision
     - Packet dropped, then the decision is handled
     - As A0 to D0
     - One
   * - 4'h2 header
     - Packet dropped, and a count of 1 to 64 opens a new one
     - As A0 to D0
     - One
   * - 4'h3 payload
     - Entry staged and counted. The last one completes the packet.
     - As A0 to D0
     - One
   * - 4'hF idle
     - Packet dropped, word discarded
     - Packet kept open, word discarded and not counted
     - One
   * - 4'h0, 4'h4 to 4'hE
     - Packet dropped, word discarded
     - As A0 to D0
     - One
   * - Any word, at the clear of a fronthaul reset
     - Packet dropped. A header handled in the cycle of the clear still opens a
       new one. A header handled earlier opens one that the clear drops.
     - As A0 to D0
     - None for a word read before the clear

A commit changes only the entries that the packet wrote. If a packet writes one
index twice, the later value is kept. A dropped packet changes no entry, neither
at once nor at a later commit. Because a packet commits only while no job is in
flight, every job uses one set of tables from its decision to its last weight
beat. Jobs accepted before the packet's last payload word use the old tables,
and jobs accepted after it use the new ones.

While the decoder waits to commit, words collect in the group FIFO and
``grp_ready`` falls once it is full.

Configuration tables
--------------------

The tables hold 64 entries of 16 bits, each unsigned, and every value is legal.
The value format, the range and the reset value of each table are given in
*Arithmetic*, section Configuration tables. No output weight clips for any table
contents.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Index
     - Entry
     - Meaning
   * - 0 to 15
     - ``lambda[u]``
     - Regularization of UE-layer ``u``
   * - 16 to 31
     - ``P[u]``
     - Layer power of UE-layer ``u``
   * - 32 to 63
     - ``PA[p]``
     - PA limit of port ``p``. In C0 a limit of 0 mutes the port.

A core reset loads the reset values into the active tables and discards every
staged entry. A fronthaul reset leaves the active tables unchanged, and discards
the staged entries only of a packet that is still open.

Muted ports
-----------

In A0 and B0 a PA limit of 0 is a limit like any other. If that port has any
power in a job's weights, the normalizer's port factor is 0 and the whole job
leaves as zero weights.

In C0 a port whose ``PA[p]`` is 0 in the active tables is muted. The job is
computed as if the port were absent: the stacker feeds the slice zero in place
of the port's element of every vector, the port's weights come out zero, and the
other ports get the zero-forcing weights over the live ports (see `Weights
out`_). Muting follows the active tables only, so it changes only when a packet
that writes the port's entry commits. A commit waits until no job is in flight,
so a job keeps the mute state of the table set that it uses from its decision to
its last weight beat. Staged entries, a dropped packet and a payload word outside
a packet mute nothing, and a limit of 1 or more is an ordinary limit.


Jobs
====

The top's dispatcher gives every accepted decision a job id from a pool of 18
(0 to 17). When no id is free, the decoder stops reading the group FIFO. An id
returns to the pool when the job's last weight beat is transferred at the top's
``wgt_`` port, or when the job is dropped. A job is *in flight* for that whole
time.

The job table in the vector partition holds every job with its id, subband, n,
layer slots and stamp. Jobs are stacked in the order they were accepted. The job
at the head of the table becomes ready for stacking when both of these hold:

* ``retired_count - stamp`` is zero or positive, taken as a signed 16-bit
  difference, so every vector that ended before the decision has been retired.
* No earlier job for the same subband is still in the table, so the earlier job
  has sent its last weight beat or been dropped.

When it becomes ready, the complete bits of its n UE-layers are checked. If one
is clear, the job is dropped (``job_drop``) and gives no output. Otherwise the
stacker reads its vectors and feeds them to a slice.

.. list-table:: Job table entry
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - id
     - 5
     - Job id, 0 to 17
   * - subband
     - 5
     - 0 to 17
   * - n
     - 4
     - Layers, 1 to 8
   * - layers
     - 32
     - Layer slots as in the decision
   * - stamp
     - 16
     - Vector count at acceptance
   * - state
     -
     - Waiting, stacked, or returned

After a core reset the table is empty and all 18 ids are free.


Weights out
===========

A job's weights leave as 64 beats, two for each port. Beat ``2p`` carries layers
0 to 3 of port ``p`` and beat ``2p+1`` carries layers 4 to 7. Weight ``i`` of a
beat is ``wgt_data[32i+31:32i]``, as ``{I[15:0], Q[15:0]}``. Layers at or above n
are zero. No exponent leaves the block, and the weights are at the fixed output
scale given in *Arithmetic*, section Number formats.

.. list-table:: ``wgt_header``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [11:7]
     - subband
     - Subband of the job
   * - [6:1]
     - beat
     - 0 to 63
   * - [0]
     - last
     - 1 on beat 63

The 64 beats of a job leave in beat order, and no beat of another job comes
between them. ``wgt_valid`` may be low between two beats of a job. Jobs leave in
the order in which they finish, which is not the order of their decisions. A
job with n = 2 can overtake an earlier job with n = 8. Two jobs for the same
subband never overtake each other (see `Requests that meet`_).

Each weight column ``l`` is first scaled to the layer power ``P`` of the UE-layer
in slot ``l``, and a zero column stays zero. The whole job is then scaled by one
factor so that no port exceeds its PA limit, and ports whose weights are all zero
are left out of that step. *Arithmetic*, section Normalizer, defines both steps
exactly.

A muted port's weights are zero in every layer. In C0 the weights of the live
ports are the zero-forcing solution over the live ports alone,
``V_L (V_L^H V_L + Lambda)^-1``, where ``V_L`` holds the job's vectors with the
muted ports' elements set to zero, and they are scaled by the same two steps. A
muted port has no power, so it never sets the port factor. In A0 and B0 the same
tables give a job of zeros whenever a port with a PA limit of 0 has power. In
every revision a job leaves as 64 beats. Its timing is the same in every revision
unless a column's norm counts as zero, as when C0 and later mute every port of a
job at lambda 0 (see `Latency and rate`_).

As an example, take n = 2 with lambda 0 and the reset layer powers, ``v_0`` at
0.125 (I = 4096, Q = 0) on every port, and ``v_1`` at 0.125 on ports 0 to 15 and
at -0.125 on ports 16 to 31. With no port muted, both layers get 2048 on every
port, negated for layer 1 on ports 16 to 31. With ``PA[0] = 0``, C0 gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Layer 0
     - Layer 1
   * - 0
     - 0
     - 0
   * - 1 to 15
     - 2149
     - 2149
   * - 16 to 31
     - 2015
     - -2015

Over the 31 live ports the two vectors are no longer orthogonal, and the weights
of ports 1 to 15 are 16/15 of those of ports 16 to 31, so that layer 0's weights
still put nothing on ``v_1`` (15 x 2149 - 16 x 2015 = -5, which is rounding).
B0 gives the same job as 64 beats of zeros.


Latency and rate
================

A subband passes the dispatcher, one feed to a slice, the slice's computation, a
return to the normalizer and the normalizer's schedule. The normalizer's schedule
is fixed. The slice's schedule depends on n, and it is shorter for each column
whose norm counts as zero (*Arithmetic*, section Step k), because the slice then
skips the 23 cycles of that column's Newton steps. The figures below are those of
subbands without such a column. A one-layer subband of a zero vector at lambda 0,
for example, sends its first beat 728 cycles after its decision on an idle
engine. The figures hold with ``wgt_ready`` high. They count
``core_clk`` cycles from the ``fh_clk`` edge that accepts the decision to the
``core_clk`` edge that transfers the beat, so a latency of 751 means the 751st
core edge after that fronthaul edge. The clocks are asynchronous, so a check
allows one cycle more on the first two figures (752 and 815). The figures are the
same in every revision and whatever ports are muted, as long as no column's norm
counts as zero. In C0 and later, muting every port gives such columns wherever
lambda is 0.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Figure
     - Cycles
     - Set by
   * - One-layer subband on an idle engine, decision to first weight beat
     - 751
     - The stages in the next table
   * - The same, decision to last weight beat
     - 814
     - 63 beats after the first
   * - One-layer subbands back to back, first beat of one subband to the first
       beat of the next
     - 345
     - The normalizer, 344 cycles a subband and one to start the next buffer
   * - One-layer subband on a free slice with no earlier feed waiting, decision
       to the cycle in which its bank is free again
     - 466
     - The stages in the next table, up to the last return beat
   * - Eight-layer subbands in a burst of 18, first beat of subband k to the
       first beat of subband k + 4, which the dispatcher gives the same slice
     - 2,211
     - The slice's computation, against the requirement's 2,800 cycles a
       subband per slice

An idle engine has no job in flight. Its latency is the sum of these stages.
They were read at the partition ports in a simulation of the testbench's
``slices`` run, and the testbench checks the totals at the top's ports.

.. list-table:: One-layer subband on an idle engine
   :header-rows: 1
   :widths: 64 18 18

   * - Stage
     - Cycles
     - Total
   * - Group FIFO, decoder and dispatcher, to ``job_valid`` at the vector
       partition
     - 6
     - 6
   * - Job table and feed request, to ``feed_grant``
     - 15
     - 21
   * - Stacker's first read, to the first feed beat at the slice
     - 6
     - 27
   * - Feed, 82 beats
     - 82
     - 109
   * - Computation of one layer, the return's prefetch, ``ret_req`` and
       ``ret_grant``
     - 289
     - 398
   * - Grant to the first return beat, then 65 return beats
     - 68
     - 466
   * - Normalizer to its first weight beat at the port (its output pass starts
       at cycle 276 of its schedule)
     - 285
     - 751
   * - 63 more weight beats
     - 63
     - 814

Four slices compute one-layer subbands side by side in 289 cycles each, but the
normalizer works on one buffer at a time for 344 cycles, whatever n, and starts
the next full buffer one cycle after it ends one. For one-layer subbands back to
back the normalizer therefore sets the rate. Subband ``k`` of a burst (from 0)
sends its first beat 751 + 345k cycles after the first decision, which is 2.46
million subbands a second at 850 MHz. A subband whose return ends just after the
one before waits for that one's normalization, and sends its last beat about
620 cycles after its own last return beat. For eight-layer subbands the slices
set the rate (*Design specification*, Cycle budget).

A slice holds a subband in one bank from its feed grant until its last return
beat, and ``feed_free`` pulses in the next cycle. The dispatcher gives a job to
a slice with both banks free whenever there is one (see `Partition ports`_), and
that job is computed at once. It has the idle-engine latency as long as the
normalizer has finished the earlier subbands by the time its return ends. As an
example, let a six-layer job hold each of ``u_slice0``, ``u_slice2`` and
``u_slice3`` while a one-layer job runs alone on ``u_slice1``, decided after the
six-layer jobs' feeds have been sent, so that no earlier feed is waiting. That
slice is free 466 cycles after the one-layer decision. A second one-layer job whose feed
grant comes later (decided at least 447 cycles after the first, because a grant
takes 21) goes to ``u_slice1`` and sends its first beat 751 cycles after its
decision. One whose grant comes earlier finds one free bank in every slice, goes
to ``u_slice0`` and waits there for the six-layer job.

A return that frees its bank late moves the fourth figure, and in the example
it sends the second job behind the six-layer one. It leaves the first three as
they are, because the slice's next subband waits in any case for the normalizer,
which spends 345 cycles on the subband just returned.


Partition ports
===============

Every functional partition port is registered inside its partition. The clock,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered. A
partition's ``core_rst_n`` is a synchronous, active-low reset that the top has
already synchronized and pipelined, and no partition has an asynchronous reset.

QR slice (``u_slice0`` to ``u_slice3``)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains (``SLICE_SCAN_CHAINS``)
   * - ``feed_valid``
     - in
     - 1
     - A feed beat is on ``feed_data``
   * - ``feed_data``
     - in
     - 128
     - Feed beat
   * - ``feed_free``
     - out
     - 1
     - One-cycle pulse: a matrix bank has become free
   * - ``ret_req``
     - out
     - 1
     - Level: a finished job waits for a return grant
   * - ``ret_grant``
     - in
     - 1
     - One-cycle pulse from ``output_merge``
   * - ``ret_valid``
     - out
     - 1
     - A return beat is on ``ret_data``
   * - ``ret_data``
     - out
     - 128
     - Return beat

A slice has two matrix banks and starts with both free. The dispatcher counts
free banks and feeds a slice only when it has one, so the feed has no ready. A
feed is 82 beats. Gaps (``feed_valid`` low) may occur between beats, but the
beats of two jobs never interleave.

.. list-table:: Feed beats
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents
   * - 0
     - Header: [4:0] job, [12:8] subband, [19:16] n, other bits 0
   * - 1
     - Lambda of slots 0 to 7, slot ``l`` in [16l+15:16l], 0 for ``l >= n``
   * - 2 to 81
     - The 40 x 8 matrix, column-major. Matrix beat ``b = beat - 2`` holds
       column ``b / 10``, rows ``4*(b % 10)`` to ``4*(b % 10) + 3``, row
       ``4*(b % 10) + i`` in [32i+31:32i]

Rows 0 to 7 are the regularization rows. They carry I = 16'h4000 on the diagonal
(row equal to column) and zero elsewhere, with a regularization exponent of +1,
so the diagonal element is 1.0. Rows 8 to 39 carry port ``row - 8`` of the vector
of slot ``c`` with exponent 0. Columns at or above n are all zero. In C0 the
row of a muted port (see `Muted ports`_) is zero in every column, and the rest of
the feed is as in B0.

A slice raises ``ret_req`` when a job has finished and holds it until
``ret_grant``. The return then follows as 65 contiguous beats (``ret_valid`` high
for 65 cycles), starting 1 to 4 cycles after ``ret_grant`` reaches the slice's
input register. After the return, the job's bank is free and ``feed_free`` pulses
once, in the cycle after the last return beat.

.. list-table:: Return beats
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents
   * - 0
     - Header: [4:0] job, [12:8] subband, [19:16] n, [31:24] zero-column flags
       (bit ``k`` set when the norm of column ``k`` counted as zero, see
       *Arithmetic*, section QR slice), and in [32+8l+7:32+8l]
       the signed exponent of weight column ``l``
   * - 1 to 64
     - Weight beat ``q = beat - 1``: port ``q / 2``, layers ``4*(q % 2)`` to
       ``4*(q % 2) + 3``, layer ``4*(q % 2) + i`` in [32i+31:32i]

A returned weight is its 16-bit mantissa times 2^(exp - 15), where exp is its
column's exponent.

Vector partition (``u_vector``)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains (``VECTOR_SCAN_CHAINS``)
   * - ``csi_valid``
     - in
     - 1
     - A beat from the CSI FIFO's read side
   * - ``csi_data``
     - in
     - 128
     - CSI beat
   * - ``csi_tag``
     - in
     - 12
     - CSI tag
   * - ``csi_order``
     - in
     - 16
     - Group words accepted before the beat
   * - ``csi_ready``
     - out
     - 1
     - Registered. Every beat popped while it was high fits the skid buffer.
   * - ``csi_flush``
     - in
     - 1
     - Pulse: the CSI FIFO was cleared by a fronthaul reset
   * - ``grp_done``
     - in
     - 1
     - Pulse: the decoder has finished one group word
   * - ``cfg_valid``
     - in
     - 1
     - Staging write of one table entry
   * - ``cfg_index``
     - in
     - 6
     - Table index
   * - ``cfg_value``
     - in
     - 16
     - Table value
   * - ``cfg_commit``
     - in
     - 1
     - Pulse: staged entries become active
   * - ``cfg_discard``
     - in
     - 1
     - Pulse: every staged entry is discarded
   * - ``job_valid``
     - in
     - 1
     - A new job (no ready)
   * - ``job_id``
     - in
     - 5
     - Job id
   * - ``job_subband``
     - in
     - 5
     - Subband
   * - ``job_n``
     - in
     - 4
     - n
   * - ``job_layers``
     - in
     - 32
     - Layer slots
   * - ``job_stamp``
     - in
     - 16
     - Stamp
   * - ``job_drop``
     - out
     - 1
     - Pulse: the job in ``job_drop_id`` was dropped
   * - ``job_drop_id``
     - out
     - 5
     - Dropped job id
   * - ``feed_req``
     - out
     - 1
     - Pulse: the head job is ready and wants a slice
   * - ``feed_grant``
     - in
     - 1
     - Pulse: slice ``feed_grant_slice`` is granted
   * - ``feed_grant_slice``
     - in
     - 2
     - Granted slice
   * - ``feed_valid``
     - out
     - 4
     - One bit for each slice
   * - ``feed_data``
     - out
     - 128
     - Feed beat, shared by the four slices
   * - ``ret_valid``
     - in
     - 1
     - A beat of the merged return bus
   * - ``ret_data``
     - in
     - 128
     - Return beat
   * - ``ret_free``
     - out
     - 1
     - Pulse: a normalizer buffer has become free
   * - ``wgt_valid``
     - out
     - 1
     - A normalized weight beat is offered
   * - ``wgt_data``
     - out
     - 128
     - Weight beat
   * - ``wgt_header``
     - out
     - 12
     - As at the top
   * - ``wgt_job``
     - out
     - 5
     - Job id of the beat
   * - ``wgt_ready``
     - in
     - 1
     - From the top's output skid buffer

The decoder pulses ``cfg_discard`` at every configuration header, at every word
that drops an open packet, and when a fronthaul reset drops one. A commit
therefore makes active only the entries of its own packet.

The dispatcher counts ``feed_req`` pulses and answers each with one
``feed_grant`` for the slice with the most free banks. On a tie it picks the
lowest index, so a burst of four jobs starts all four slices. A bank counts as
free from the cycle after its ``feed_free`` pulse. ``output_merge``
starts with two credits, one for each normalizer buffer. It grants a return only
while it holds a credit, takes one at the grant, and gets one back with each
``ret_free`` pulse. Among the slices that request a return, it grants in
round-robin order, one whole return at a time.

The top's weight output has a skid buffer of six entries ahead of the port
register. Three beats can be on their way to it (the top's ready flop and the
partition's input and output flops), so the buffer lowers the partition's
``wgt_ready`` once more than three entries are taken. Every beat sent while
``wgt_ready`` was seen high then has a place.


Requests that meet
==================

The cases below are those in which two requests can meet on one address or
resource. Each gives the outcome, or states that the order is free.

CSI write and stacker read on one macro
   A vector store macro is single-ported and holds a subband pair. A vector is
   written in eight consecutive cycles once all its words are held, and no
   stacker read falls inside a vector write. Between two vector writes the port
   belongs to the stacker. A vector that the job being stacked does not use
   (another subband, including the other subband of the pair) may be written
   between the stacker's reads, and the feed then has a gap. The order of such a
   write and the reads is free, and the results do not depend on it. A vector
   that waits holds the CSI path behind it, and ``csi_ready`` falls when the
   skid buffer and the CSI FIFO are full.

A decision and the CSI before it
   A job uses exactly the vectors whose ``word = 7`` beat was accepted at the
   same ``fh_clk`` edge as the decision or earlier, with the latest of them for
   each UE-layer. A vector of the job's subband that ends later waits, while
   the job is ready but not yet stacked, and is stored after the stacker has
   read the subband. Vectors for other subbands are not held back by the job.

A decision still in the group FIFO
   A decision can wait in the group FIFO behind a packet that waits to commit,
   for a free job id, or only because the two FIFOs' pointers cross a cycle
   apart. A CSI vector that ends after such a decision is not retired until the
   decoder has finished the decision, so the job never sees it. While a complete
   packet waits for its commit, every vector that ends after the packet waits
   too, and the CSI FIFO fills. This cannot deadlock, because a vector waits
   only for group words before it, and those wait only for jobs whose vectors
   came earlier still.

A decision in the middle of a vector of its own subband
   For example, words 0 to 2 of UE-layer 3 in subband 4 are accepted, then a
   decision for subband 4, then words 3 to 7. The stamp does not count the open
   vector, so the job uses the UE-layer's previous vector, or is dropped if
   there is none. The new vector is stored after the job is stacked. The block
   does not stall.

A configuration packet and jobs in flight
   A complete packet waits until no job is in flight and then commits in one
   cycle (see `Configuration packets`_). A job never sees two table sets.

Two slices returning at once
   ``output_merge`` grants one whole return at a time, in round-robin order
   among the requesting slices. Weights leave in the order of the grants. The
   testbench does not predict which of two jobs finishes first, so at the top
   ports the order of two such jobs is free.

The two normalizer buffers
   One buffer takes a return while the other is normalized and sent. A return
   is granted only into a free buffer (credit), so a buffer is never written
   before its previous job's last weight beat has left it. Jobs leave the
   partition in the order of their returns.

Duplicate or out-of-range decisions
   A decision with a subband above 17, n of 0 or above 8, or a repeated
   UE-layer in its first n slots is dropped as described in
   `Group decisions`_. A decision naming a UE-layer without a stored vector is
   dropped when it becomes ready. Neither stalls the block or changes a later
   job.

Two decisions for one subband
   Both are computed, in the order of their decisions. The later job is not
   stacked until the earlier one has sent its last weight beat, so the later
   job's 64 beats always leave after the earlier job's, and the beamformer keeps
   the latest. Meanwhile the later job and the jobs behind it wait in the job
   table, and CSI for the subband that ends after the later stamp waits in the
   CSI FIFO.


Resets
======

Each reset port goes to a reset synchronizer in its own clock domain. The
synchronized core reset is pipelined to every partition. Both clocks must run
while either reset is asserted, because the FIFO clear needs edges of both.
While neither reset is asserted, either clock may stop and restart, and the
block then finishes its jobs and loses nothing.

Either reset clears both sides of both input FIFOs by request and acknowledge.
The read side stays empty until it has seen the cleared write pointer, so no
entry is read twice and no stale entry is read. Each clear also zeroes the
vector count on the fronthaul side.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - ``core_rst_n`` alone
     - ``fh_rst_n`` alone
   * - FIFO contents, vector count and ``csi_order``
     - Cleared
     - Cleared
   * - Partly assembled vector
     - Dropped
     - Dropped (``csi_flush``)
   * - Stored vectors and complete bits
     - Bits cleared, so stored vectors are never used
     - Kept
   * - ``retired_count`` and ``done_count``
     - Zeroed
     - Zeroed (``csi_flush``)
   * - Open configuration packet
     - Dropped
     - Dropped
   * - Complete packet waiting to commit
     - Dropped
     - Kept, commits as usual
   * - Active tables
     - Reset values
     - Kept
   * - Jobs in the table and in slices
     - Dropped without output
     - Kept. Waiting stamps are marked satisfied.
   * - Job in the middle of its weight output
     - Stops without its last beat
     - Continues, see below

A core reset ends every job at once. If it arrives during a job's weight output,
the beamformer sees fewer than 64 beats and no beat with ``last`` set, and must
discard that subband.

A fronthaul reset alone keeps the core's work. Because its FIFO clear also
erases CSI beats that were accepted but not yet retired, every job that is still
waiting for its stamp is marked as satisfied. It is then stacked from the vectors
already stored, or dropped if one is missing. A decision that the decoder has
read before the clear reaches the job table no later than the ``csi_flush`` of
that clear, so the flush covers it. The one exception is a decision that still
waits for a free job id. It is sent later with a stamp of 0, which is met at
once. Until it has been dispatched, the decoder keeps every CSI beat sent after
the reset in the CSI FIFO, so ``csi_ready`` can fall meanwhile. Once its job is
in the job table, later vectors of its subband wait for the job as usual, so it
uses the vectors stored before the reset and its outcome is the same. This is
E0's behaviour. In A0 to D1 the CSI is not held, so a vector of the decision's
subband that was sent after the reset can be stored before the decision is
dispatched and be used by its job. New decisions are stamped with the restarted
vector count and so wait only for CSI sent after the reset.

Ports during and after reset
----------------------------

No port accepts or offers a transfer while the logic behind it is in reset.
``csi_ready`` and ``grp_ready`` fall as soon as either reset port is asserted,
and rise again only after both resets have ended and the FIFO clear has
finished. ``wgt_valid`` falls as soon as ``core_rst_n`` is asserted. A fronthaul
reset alone does not touch the weight port: an offered beat stays offered, and
the weight stream goes on through the reset. A sender that holds
``csi_valid`` or ``grp_valid`` high through a reset has its beat accepted once,
at the first edge where ready is high again.

Minimum reset lengths
---------------------

Each reset must stay asserted until the FIFO clear has made its full round trip.
The domain in reset holds its clear request while its synchronized reset is
asserted, and the other domain acknowledges once it has cleared its side. A
two-stage synchronizer takes up to three edges of the receiving clock (one of
them for the unknown phase), and one more edge registers the answer. Both clocks
must run throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - Path that it must clear
     - Minimum
   * - ``fh_rst_n``
     - 1 ``fh_clk`` edge to raise the request, 3 ``core_clk`` edges to
       synchronize it, 1 to acknowledge, clear the read pointers and pulse
       ``csi_flush``, 3 ``fh_clk`` edges to synchronize the acknowledgement, 1 to
       clear the write pointers and the two counts
     - 5 x 2.034 + 4 x 1.176 = 14.9 ns, that is 8 ``fh_clk`` or 13 ``core_clk``
       cycles
   * - ``core_rst_n``
     - 1 ``core_clk`` edge to raise the request, 3 ``fh_clk`` edges to
       synchronize it, 1 to acknowledge and clear the write side, 3 ``core_clk``
       edges to synchronize the acknowledgement, 1 to clear the read pointers
     - 5 x 1.176 + 4 x 2.034 = 14.0 ns, that is 7 ``fh_clk`` or 12 ``core_clk``
       cycles

The partitions need less. The core reset reaches them through the synchronizer
and two pipeline registers, so they are in reset from the second ``core_clk``
edge after the pin falls until four or five edges after it rises. A pulse shorter
than the minimum still leaves no stale entry, because the synchronizers assert at
once and hold the request for two edges after the release, but part of the clear
then runs after the release. The testbench applies each reset for 16 ``fh_clk``
cycles (32.5 ns), which covers both, and also tests each at its minimum.

After the release, the second half of the handshake runs. ``csi_ready`` and
``grp_ready`` rise at most 12 ``fh_clk`` cycles after the later of the two pins
rises.


Test mode and scan
==================

In test mode the reset synchronizers are bypassed. The SRAM chip enables are
held low during scan shift. When ``test_mode`` falls, both resets must be
applied before functional use, and the contents of every SRAM are undefined.

.. list-table:: Scan chains at the top ports
   :header-rows: 1
   :widths: 30 20 50

   * - Bits of ``scan_in``, ``scan_out``
     - Clock
     - Chains of
   * - [7:0]
     - ``core_clk``
     - ``u_slice0``
   * - [15:8]
     - ``core_clk``
     - ``u_slice1``
   * - [23:16]
     - ``core_clk``
     - ``u_slice2``
   * - [31:24]
     - ``core_clk``
     - ``u_slice3``
   * - [39:32]
     - ``core_clk``
     - ``u_vector``
   * - [41:40]
     - ``core_clk``
     - Top
   * - [43:42]
     - ``fh_clk``
     - Top

A chain stays within one clock domain and one level and holds at most 1,600
flops. ASAP7's scan flop has only an inverted output, so a chain inverts its
data an odd or even number of times, and the shift test expects each chain's own
parity.
