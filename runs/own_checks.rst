Own sign-off checks on the routed levels
========================================

These are the first figures of the project's own sign-off scripts (``make signoff`` runs them after the
sign-off command, see ``signoff.mk``). The scripts ran at commit ``ff84a4f``, and the flat timing
again at ``b74c6e9``, which adds its count of nets read without parasitics. Both ran on the routed
build whose final DEFs have these SHA-256 prefixes: slice ``d3fce758c3b1``, vector partition
``9df4560c5701``, top ``4f58b291703f``. Each target was run by hand (``make TARGET LEVEL=...``), not
through a whole ``make signoff``, so the sign-off command's own runs and the scan shift and reset checks
are not part of this record.

Results
-------

=================  ==================================  =================================  ==================================  =======
Check              qr_slice                            vector_partition                   bfw_top                             Verdict
=================  ==================================  =================================  ==================================  =======
Flat timing        (in the top)                        (in the top)                       setup +13.6 ps, hold -15.6 ps SS     FAIL
Clock slew         62.4 ps SS, 46.4 ps FF              65.1 ps SS, 54.4 ps FF             85.6 ps SS, 64.3 ps FF               FAIL
Clock latency      179.0 to 254.2 ps SS, skew 75.2     234.3 to 330.2 ps SS, skew 95.8    core_clk 628.6 to 777.8 ps SS,       PASS
                                                                                          skew 149.2; fh_clk skew 51.8
Utilization        46.9% (target 54%)                  38.3% (target 52%)                 not a target                         FAIL
SLVT share         1.6% of 51,223 cells                3.2% of 46,825 cells               3.0% of 14,558 cells                 PASS
Hold-buffer share  1.65% (limit 8%)                    5.55% (limit 10%)                  7.16% (limit 8%)                     PASS
IR split           no figure                           0.47% (share 0.5%)                 no report                            FAIL
=================  ==================================  =================================  ==================================  =======

The clock figures are the same in both modes. Skew is the spread of the latest late arrival over the
earliest early one at register and macro clock pins, derates included, so the partitions' SRAMs, which
we clock about 30 ps ahead of their launching registers, count into it.

Flat timing
-----------

The top's netlist links the partitions' routed netlists, one copy per instance, and each level's SPEF is
read under its instance. Setup holds in both modes at both corners (worst +13.6 ps SS, func), and hold
holds at FF (+4.1 ps). At SS, one path misses hold in both modes::

  Startpoint: wgt_ready (input port clocked by core_clk)
  Endpoint: u_output_merge.u_weight_buffer.job_done_id[0]$_DFFE_PP_
   648.5  648.5   clock network delay (propagated)
   770.4  770.4   clock network delay (propagated)
          -15.6   slack (VIOLATED)

The cause is the port reference. The SDC counts port budgets from the mean clock arrival at the
registers, and the SDC takes the register nearest that mean as the reference. Timed flat, the mean
takes in the partitions' registers and the reference arrives at 648.5 ps, while the top's own timing,
with the partitions as timing views, finds 673.0 ps and gives the same path +9.0 ps.
The weight buffer's flops are clocked about 120 ps after the flat mean, so a ready input with no minimum
delay reaches them too early. A hold buffer on ``wgt_ready`` in the top, or an earlier tap for the
weight buffer's flops, could close it.

The check also fails on parasitics. 333 drivers have none, and 328 of them are unconnected full-adder
carry outputs (``CON``), as in each level alone, and one a tie cell. The other four drive loads:

=====================================  =========================
Driver                                 Net in the routed netlist
=====================================  =========================
``_07750_/Y``                          ``net_csi_ready``
``_07751_/Y``                          ``net_grp_ready``
``rebuffer3013/Y``                     ``net_wgt_header_0_``
``u_vector/_38116_/Y``                 ``u_vector/net_csi_ready``
=====================================  =========================

Each of these nets has a port's name in the database and the SPEF (``csi_ready``), but the netlist
writer renames it (``net_csi_ready``) to keep it apart from the port, so its wires are not read in a
netlist-based session. The levels' own sessions read the database and are not affected. The final stage
must write a netlist and a SPEF that name these nets alike before the flat figures are complete.

Clock slew
----------

The slice and the vector partition meet 80 ps at every tree pin. The top has one pin over at SS in both
modes, the input of ``clkbuf_9_1_0_core_clk`` at 85.6 ps. The timer's own ``report_check_types
-max_slew`` against the SDC's clock path limit lists the same pin with the same slew, so the figure does
not depend on our script. The tree builder must be held to the clock slew at SS, as the requirements ask.

Utilization
-----------

Both partitions are below their targets. The free area is the core less the macros, their 1.08 um
halos and placement blockages (none are left in the routed databases). The vector partition's miss is
already an open item, and the slice's (46.9%, with 8,065 um\ :sup:`2` of cells and taps on
17,185 um\ :sup:`2`) is new.

What could not run
------------------

The IR split needs each level's whole sign-off report. The top's whole run had not been made. The slice's
run gave no drop figure, because its ir check stopped at its workload bench, which did not build for lack
of the ``fakeram7_64x256`` model (since then given to each partition's configuration). The vector
partition's run gives 0.47% against its share of 0.5%.

Bad inputs
----------

``make signoff-selftest`` runs each script on its fixture in ``tests/fixtures``, and each failed with the
expected finding:

================  ==============================================================
Fixture           Finding
================  ==============================================================
flat_timing       hold -85.3 ps across two partition instances, seen only flat
clock_slew        1 pin over 80 ps (105.4 ps) with the slice's clock port driven weakly
clock_latency     latency line not understood
utilization       1.0% under the target of 54%
hold_share        17.53% over 8%
vt_share          SLVT share 50.0% over 25%
ir_split          top 2.70% over its share of 2.5%, and a report without the ir check
================  ==============================================================
