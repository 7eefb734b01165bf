QR slice: first synthesis, outline and placement
================================================

The first synthesis of the slice RTL gave about 61,000 cells and 9,800 flops, 2.4 times the plan's
estimate of 26,000 cells. The plan's outline of about 80 x 100 um holds only about a third of that, so the
outline was derived again from the netlist (see *Design specification*, Floorplan).

=================================== =====================
Figure                              Value
=================================== =====================
synthesized cells                   61,595
flops                               9,885
cell area, synthesized              8,471 um2
cell area, scan netlist             9,192 um2
free area at 54% after +24%         21,100 um2 (needed), 21,500 um2 (given)
core, SRAMs and halos included      156.17 x 146.07 um
=================================== =====================

The height of 146 um is the partition row of the strip, chosen so that the top stays about 5:1 with the
larger partitions. A first try at 150.01 um width left 20,601 um2 free, which the RTL outgrew within the
hour (55% at the upper growth), so the core was widened by 6 um. The four SRAMs stand as two columns of two
at mid-height, flush with the west and east core edges, pins towards the lanes.

Placement at SS with scan flops, 5% OCV and 35 ps uncertainty, ideal clocks:

=========================== ========= ========= ========= ========== ===========
Stage                       WNS (ps)  TNS (ps)  hold (ps) cells      utilization
=========================== ========= ========= ========= ========== ===========
global placement            +7.5      0         +28.0     73,950
detailed placement          +53.6     0         +33.8     72,899     47.0%
=========================== ========= ========= ========= ========== ===========

The trial global route after detailed placement has no overflow (27% of the tracks in use). The worst
path after detailed placement runs from ``u_sequencer.stage[7][11]`` to
``u_sequencer.u_combine.s1_vec_length[3]``. SLVT is 4.5% of the cells; ``scan_en`` reaches the SE pins
through a buffer tree only.

What failed or went unchecked:

- The six scan chains hold up to 1,648 flops each, over the limit of 1,600. The RTL needs seven chains
  (or about 290 fewer flops); the floorplan check fails on this until the chain count changes.
- ``core_rst_n`` is not registered at the slice's input, unlike every other functional port. Its path to
  ``u_sequencer.state`` was the worst one at the 150 um width.
- Hold is judged with ideal clocks only; the clock tree comes in the next stage of the flow.
- The RTL was still changing during the run, so these figures belong to the sources of about 22:55 UTC.
