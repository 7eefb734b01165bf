=================
Integration notes
=================

Ricaurte-BFW is a hard block with a core of 777.38 x 165.51 um that serves
one 50 MHz carrier, and the radio ASIC places two of them. Each instance sits
between the fronthaul processor on its north side and the beamformer on its south
side. This page lists what the chip must provide and what it gets. The ports and
their behaviour are in *Interface specification*, and the outline and budgets
are derived in *Design specification*.


Clocks and resets
=================

The block needs two clocks, ``core_clk`` at 850 MHz and ``fh_clk`` at
491.52 MHz, asynchronous to each other. Both clocks must run while either reset
is asserted. While neither reset is asserted, either clock may stop and restart,
and the block finishes its jobs and loses nothing. Each reset clears the input FIFOs by a handshake between the two
clock domains, and a reset applied with one clock stopped leaves entries that can
be read twice once the clock returns.

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block. The two resets may be asserted and released in
any order. Each must be held for at least its minimum length, which covers the
FIFO clear's round trip between the clock domains (*Interface specification*,
section Resets):

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Applied alone
   * - ``fh_rst_n``
     - 14.9 ns (8 ``fh_clk`` cycles)
     - Clears the input FIFOs and the CSI vector count. Stored vectors,
       tables and jobs are kept, and a weight output in progress continues.
   * - ``core_rst_n``
     - 14.0 ns (12 ``core_clk`` cycles)
     - Clears the FIFOs, tables and jobs. ``wgt_valid`` falls at once, and a
       subband in the middle of its output ends without its last beat.

``csi_ready`` and ``grp_ready`` rise at most 12 ``fh_clk`` cycles after the
later of the two reset pins rises.

The block's clocks reach its registers late, and the chip's tree must balance
the block's interface registers against the insertion delays below. They are
the mean arrival at the registers of the block's ports, which the port budgets
count from, and the block's Liberty views carry them as each clock pin's
insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - SS, 0.63 V, 100 C
     - FF, 0.77 V, 0 C
   * - ``core_clk``
     - 701 ps
     - 427 ps
   * - ``fh_clk``
     - 266 ps
     - 163 ps

These are A0's figures from run ``a0_b0_signoff`` (sign-off's clock arrival at
the port registers). The top's own register arrivals are the same in the
release build, run ``a0_b0_final``, whose clock tree differs only at the vector
partition's pin. B0 keeps A0's clock tree, so its figures are the same.

When ``test_mode`` falls, both resets must be applied before the block is used,
because the synchronizers, FIFO pointers and every other flop hold scan data. The
contents of every SRAM are undefined after test mode, and the fronthaul processor
must send the CSI vectors and configuration again.

A core reset during a weight output stops the output part-way through a
subband. The beamformer sees fewer than 64 beats and no beat with ``last`` set,
and must discard that subband. A fronthaul reset alone keeps the subbands in
flight, and their weights continue to the beamformer.


Supply
======

The block carries its power on M8 and M9, and uses M1 to M7 for signals. The
block's static IR budget of 3% on each rail is shared as 2.5% for the top's grid
and 0.5% inside each partition. The top's M9 carries a VSS and VDD pair every
12.5 um, and across the middle of each partition a group of fourteen narrow
straps, VDD and VSS in turn. M8 straps over the partitions join the M9 straps of
each net.

The chip's supply reaches the top's M9 straps through flip-chip bump pads placed
directly on the block. The top needs the following arrangement, a staggered array
of the fine pitch that copper-pillar bumps offer at this node.

.. list-table:: Bump pads over the block
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Pitch
     - 50 um between pads of one net, in x and in y
   * - Stagger
     - The VSS pads sit 25 um from the VDD pads in both x and y, so that
       neighbouring pads of the two nets are 35.4 um apart
   * - Pad
     - 20 x 20 um, joined to every M9 strap of its own net that it covers
   * - Position
     - VDD pad centres at x = 26.73 + 50i um and y = 37 + 50j um, VSS pad
       centres at x = 51.73 + 50i um and y = 12 + 50j um, in block coordinates
   * - Count
     - 45 VDD and 45 VSS pads lie wholly inside the block

The position matters. Sign-off feeds each partition at the middle of its M6
supply pins, so both nets must come down to the top within a few microns of
each partition's middle. The array above puts every partition's middle between
a VDD column and a VSS column, and the pads of both nets then land on straps of
the middle group. For example, the vector partition's middle (x = 389.22 um)
lies 12.5 um from the VDD column at 376.73 um and the VSS column at 401.73 um,
whose pads cover the group's VDD straps from 377.416 to 384.680 um and its VSS
straps from 393.760 to 401.024 um. With the array moved by half a column
(12.5 um in x), a VDD column stands on the vector partition's middle and the VSS
columns 25 um away, and its VSS drop rose to 3.01% on a first build of this grid
(run ``h-supply-ir2``), against 2.27% at the stated position. The
chip's bump grid must therefore keep the block at the position above.

Each column of pads lands on the same M9 straps at every row. The table gives
the strap centres in x (um).

.. list-table:: M9 straps under each column of pads
   :header-rows: 1
   :widths: 14 10 18 58

   * - Column x
     - Net
     - Rows y
     - Straps
   * - 26.73
     - VDD
     - 37, 87, 137
     - 20.64, 33.14
   * - 51.73
     - VSS
     - 12, 62, 112
     - 43.04, 50.222, 53.854, 57.486, 61.118
   * - 76.73
     - VDD
     - 37, 87, 137
     - 70.198, 83.14
   * - 101.73
     - VSS
     - 12, 62, 112
     - 93.04, 105.54
   * - 126.73
     - VDD
     - 37, 87, 137
     - 120.64, 133.14
   * - 151.73
     - VSS
     - 12, 62, 112
     - 143.04, 155.54
   * - 176.73
     - VDD
     - 37, 87, 137
     - 170.64, 175.846, 179.478, 183.11
   * - 201.73
     - VSS
     - 12, 62, 112
     - 192.19, 195.822, 199.454, 205.54
   * - 226.73
     - VDD
     - 37, 87, 137
     - 220.64, 233.14
   * - 251.73
     - VSS
     - 12, 62, 112
     - 243.04, 255.54
   * - 276.73
     - VDD
     - 37, 87, 137
     - 270.64, 283.14
   * - 301.73
     - VSS
     - 12, 62, 112
     - 293.04, 305.54
   * - 326.73
     - VDD
     - 37, 87, 137
     - 320.64, 333.14
   * - 351.73
     - VSS
     - 12, 62, 112
     - 343.04, 355.54
   * - 376.73
     - VDD
     - 37, 87, 137
     - 370.64, 377.416, 381.048, 384.68
   * - 401.73
     - VSS
     - 12, 62, 112
     - 393.76, 397.392, 401.024, 405.54
   * - 426.73
     - VDD
     - 37, 87, 137
     - 420.64, 433.14
   * - 451.73
     - VSS
     - 12, 62, 112
     - 443.04, 455.54
   * - 476.73
     - VDD
     - 37, 87, 137
     - 470.64, 483.14
   * - 501.73
     - VSS
     - 12, 62, 112
     - 493.04, 505.54
   * - 526.73
     - VDD
     - 37, 87, 137
     - 520.64, 533.14, and 526.196 under the pads at y = 37 and 87 um
   * - 551.73
     - VSS
     - 12, 62, 112
     - 543.04, 555.54
   * - 576.73
     - VDD
     - 37, 87, 137
     - 570.64, 579.034, 582.666, 586.298
   * - 601.73
     - VSS
     - 12, 62, 112
     - 595.378, 599.01, 602.642, 605.54
   * - 626.73
     - VDD
     - 37, 87, 137
     - 620.64, 633.14
   * - 651.73
     - VSS
     - 12, 62, 112
     - 643.04, 655.54
   * - 676.73
     - VDD
     - 37, 87, 137
     - 670.64, 683.14
   * - 701.73
     - VSS
     - 12, 62, 112
     - 693.04, 708.242
   * - 726.73
     - VDD
     - 37, 87, 137
     - 717.322, 720.954, 724.586, 728.218
   * - 751.73
     - VSS
     - 12, 62, 112
     - 743.04, 755.54

Fed at these pads, the top drops 2.46% on VDD and 2.39% on VSS, both worst at
the vector partition's middle (run ``h-supply-ir3``), and the partitions drop
0.33% (slice) and 0.28% (vector partition) inside (run ``top_signoff_closure``).
The top's sign-off configuration feeds its drop analysis at exactly these pads,
each as points tiling the covered length of every strap under it, and
``make supply-points`` writes those points from the routed layout.

The block draws 217 mW on the workload (sign-off's power check, run
``top_signoff_closure``), of which the slices take 36.6 mW each and the vector
partition 68.0 mW, or about 0.34 A at 0.63 V.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - North
     - ``csi_valid``, ``csi_data``, ``csi_tag``, ``csi_ready``, ``grp_valid``,
       ``grp_data``, ``grp_ready``, clustered above the input FIFOs at mid-strip,
       and ``core_rst_n`` and ``fh_rst_n`` beside their synchronizers
   * - South
     - ``wgt_valid``, ``wgt_data``, ``wgt_header``, ``wgt_ready``, clustered above
       the output merge at mid-strip
   * - West
     - ``core_clk``, ``fh_clk``, ``scan_en``, ``test_mode``, and ``scan_in`` and
       ``scan_out`` bits 0 to 15 and 32 to 43
   * - East
     - ``scan_in`` and ``scan_out`` bits 16 to 31 (the chains of ``u_slice2`` and
       ``u_slice3``)

The short edges carry only clock and test ports. The input pins sit within
120 um of the middle of the north edge and the weight pins within 80 um of the
middle of the south edge. The exact pin positions are in the block's LEF.


Port budgets
============

The budgets are external delays counted from the mean arrival of the clock at
the block's port registers, not from the clock pin. The block's Liberty view gives
that insertion delay for each clock, and the chip's clock tree must balance the
fronthaul processor's and the beamformer's registers on these interfaces against
it. Every input is assumed to be driven by a BUFx2 and every output to drive 10 fF, in both
modes. Each ready output takes the same external budget as the inputs of its
interface.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``csi_valid``, ``csi_data``, ``csi_tag``
     - ``fh_clk``
     - 0.900
     -
   * - ``csi_ready``
     - ``fh_clk``
     -
     - 0.900
   * - ``grp_valid``, ``grp_data``
     - ``fh_clk``
     - 0.810
     -
   * - ``grp_ready``
     - ``fh_clk``
     -
     - 0.810
   * - ``wgt_valid``, ``wgt_data``, ``wgt_header``
     - ``core_clk``
     -
     - 0.590
   * - ``wgt_ready``
     - ``core_clk``
     - 0.530
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - chain's clock
     - 40% of the period
     - 40% of the period

The minimum external delay is zero on every port. ``test_mode`` is held low in
functional mode. In shift mode both clocks run
at 10 ns (100 MHz), ``scan_en`` and ``test_mode`` are high, and every port takes
40% of the period. The resets are asynchronous and need no budget at the chip
level. Inside the block their paths to the synchronizers are bounded like the
clock domain crossings.


Scan
====

The block has full scan and 44 chains, brought out on ``scan_in[43:0]`` and
``scan_out[43:0]``. Chains 0 to 41 are on ``core_clk`` and chains 42 and 43 on
``fh_clk``. Each chain holds at most 1,600 flops, and a chain may invert its
data, because ASAP7's scan flop has only an inverted output. ``scan_en`` is
not registered inside the block and must reach it as a level. In shift mode the
block holds its SRAM chip enables low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Chains of
   * - [31:0]
     - ``u_slice0`` to ``u_slice3``, eight each, in that order
   * - [39:32]
     - ``u_vector``
   * - [41:40]
     - Top, ``core_clk``
   * - [43:42]
     - Top, ``fh_clk``


Delivered views
===============

Every level is delivered in six revisions: A0 on the base targets, B0 after
the hold and transition ECO, C0 after the port-muting ECO on B0, D0 with spare
cells added to C0, D1, the idle word as a metal-only change of the top on D0,
and E0, three repairs laid out anew on every level. The chip uses the top's
views. The partitions' views
are delivered for flat timing and for debug. The README names each file of the
hand-off folder.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Layout of the level, with the partitions merged in for the top
   * - LEF
     - Abstract with pins, obstructions and the M9 straps
   * - Liberty
     - Timing model at the slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C)
       and fast (FF, 0.77 V, 0 C) corners
   * - Netlist
     - Verilog netlist after the ECO of its revision, with scan
   * - SPEF
     - Extracted parasitics. ASAP7 has one set of RC rules, so one file serves
       every corner
   * - SDC
     - Constraints for the functional and shift modes, written out as the timer
       reads them on the routed level

The views are rebuilt from a clean checkout by the project's Makefile. The SRAM
macros have typical timing views only, so every timing figure through them is an
estimate with a 10% derate at the slow and fast corners.

A0 and B0
---------

B0 is A0's routed layout after one ECO on each level, which only inserts buffers
and resizes cells (*Design specification*, Late change B0). Its logic, clock
tree, macros, pins and outline are A0's, so B0 drops into the same place in the
chip with the same abstract. What differs is below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0
     - B0
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Setup uncertainty
     - 35 ps
     - 35 ps
   * - Maximum transition on data nets
     - 160 ps (110 ps on the top's own nets)
     - 110 ps
   * - Maximum transition on clock nets
     - 80 ps
     - 80 ps
   * - LEF
     - from the routed level
     - A0's
   * - Liberty
     - pins limited to 160 ps
     - pins limited to 110 ps, arcs from the B0 layout
   * - GDS, netlist, SPEF
     - from the routed level
     - from the B0 layout (hold buffers and resized cells)
   * - SDC
     - base figures
     - A0's with the hold uncertainty and data transition above

C0
--

C0 is B0's routed layout with one functional change in the vector partition: a
port whose PA limit is 0 is muted, and the weights are the zero-forcing solution
over the other ports (*Interface specification*, section Muted ports;
*Design specification*, Late change C0). No port, pin, latency or rate changes,
so C0 drops into B0's place in the chip with the same abstract. The slices'
views are B0's, copied.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - B0
     - C0
   * - Behaviour at a PA limit of 0
     - the subband's weights are all zero
     - the port is muted, the other ports are served
   * - Constraints, uncertainties and transitions
     - as above
     - B0's
   * - LEF
     - A0's
     - A0's
   * - Vector partition: Liberty, GDS, netlist, SPEF
     - from the B0 layout
     - from the C0 layout (zero detects, nine row registers, the feed's masking
       gates and their repair)
   * - Slices: every view
     - from the B0 layout
     - B0's
   * - Top: GDS and Liberty
     - on the partitions' B0 views
     - B0's layout with the vector partition's C0 GDS, and Liberty written on
       the partitions' C0 views
   * - Scan
     - A0's chains
     - A0's chains, with the nine row registers added to one chain of the
       vector partition


D0 and D1
---------

D0 is C0's routed layout with groups of spare cells in free sites of every
level (*Design specification*, section Revisions D0 and D1). No standing cell
moves and the logic is C0's, so D0 drops into C0's place with the same abstract.
Each spare group is tied low by its own TIELOx1, its outputs are open, and its
flop has its clock tied and is in no chain, so a chip-level scan or X check
sees the spare flops as unknown registers that drive nothing. Names begin with
``spare_``.

D1 is D0's top with one change of behaviour: a group word of type 4'hF is an
idle word, discarded without dropping an open configuration packet
(*Interface specification*, section Configuration packets). It is built from
nine spare cells beside the decoder and changes the masks of M1 to M4 and V1 to
V3 alone. The partitions' D1 views are their D0 views.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - D0
     - D1
   * - Behaviour
     - C0's
     - idle words keep an open packet open
   * - Constraints, uncertainties and transitions
     - B0's
     - B0's
   * - LEF
     - A0's
     - A0's
   * - Partitions: every view
     - from the D0 layouts (spare groups added)
     - D0's
   * - Top: GDS, netlist, SPEF, Liberty
     - from the D0 layout, on the partitions' D0 views
     - from the D1 layout, on the partitions' D0 views
   * - Scan
     - C0's chains, spare flops in none
     - D0's


E0
--

E0 is D1's behaviour with three repairs, two in the slice and one in the top's
decoder (*Design specification*, section Revision E0). Every level is laid out
anew by the routed flow, then B0's hold and transition ECO and D0's spare
groups, so every view and every mask of every level changes. Every port of
every level is placed exactly where A0 places it and the outlines are A0's, so
E0 drops into D1's place in the chip with the same pins. The vector
partition's logic is C0's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - D1
     - E0
   * - Decision that waits for a job id at a fronthaul reset
     - can be stacked from a vector of its subband sent after the reset
     - uses the vectors accepted before it. The CSI sent after the reset
       waits in the CSI FIFO until the decision is dispatched, so
       ``csi_ready`` can fall meanwhile.
   * - Weight product, a negative term shifted by more than 43 bits
     - rounded to -1, at most one output ulp off
     - rounded to 0
   * - Coefficient within 2^32 of 2^47 in a QR step
     - wraps to the wrong sign
     - exact rounding
   * - Latency and rate
     - C0's
     - C0's
   * - Constraints, uncertainties and transitions
     - B0's
     - B0's
   * - LEF
     - A0's
     - from the E0 layout, with A0's pins and outline
   * - Every other view of every level
     - D0's, and the top's from the D1 layout
     - from the E0 layouts
   * - Scan
     - D0's chains
     - 44 chains on A0's scan ports, stitched again on the E0 layouts, spare
       flops in none


Timing views
------------

Each Liberty file is a timing model of the routed level at one corner. It is
written from the level's extracted parasitics with the clock propagated through
the routed tree, in a session of its own, because with several corners loaded
every model would get the slow corner's clock-to-output. The model assumes the
following:

* The setup, hold, minimum period and pulse width constraints include the OCV
  derate inside the level, 5% early and late on cells and wires and 10% on the
  SRAMs. The clock-to-output arcs and the clock insertion delay
  (``min_clock_tree_path``, ``max_clock_tree_path``) carry no derate, so the
  chip applies its own OCV to them.
* No clock uncertainty is included. The chip's SDC sets it, in B0 with the
  10 ps of hold uncertainty above.
* The inputs are written without a driving cell, because a driver would add
  its delay to every arc. The chip's own drivers are timed at the chip level.
* ``scan_en`` and ``test_mode`` are left free, so one model serves both modes.

For example, the slice's fast model from run ``top_signoff_closure`` gives
``core_rst_n`` a setup constraint of -71.4 ps and a hold constraint of 103.0 ps
against ``core_clk``. Written again from the same layout without the derate, it
gives -79.7 ps and 94.5 ps, while the clock-to-output of ``feed_free`` stays at
227.9 ps. Written with 10 ps of hold uncertainty in place of 5 ps, the model does
not change.

The top's typical model is written on its partitions' typical models, as its
slow and fast models are on theirs. The slow and fast models are the ones to
time the chip with.

Open items for integration
==========================

* The top is not signed off. It passes every sign-off check in A0 and B0 but
  its mutant score (24 to 25 of 30 caught against 26 over the clean runs of
  the release commit, as sign-off's set-aside proof depends on the
  machine's speed), which concerns the testbench, not the delivered views.
* In C0, D0, D1 and E0 the top is likewise not signed off on its mutant score
  (25 of 30).
  The vector partition's C0 netlist is proved equal to its reference netlist
  by sign-off and to the patched RTL by the equivalence tool.
* The top's drop at the stated bump pads is 2.46% on VDD against its 2.5%
  share. A bump plan that moves the pads off the columns given above, or
  leaves some out, must be checked with the block's grid.
* The SRAM macros have typical timing views only, and the timing through them
  at SS and FF is an estimate with a 10% derate.
* Sign-off's DRC ran on a sample of the windows of each die (266 of 1,326 on
  the top), so the chip's own full DRC run is the first on the whole block.
