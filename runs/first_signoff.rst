First whole sign-off of every level
===================================

The sign-off command ran whole, in both modes (func and shift), on each level of the routed build of
commit 2fb268f, with the configurations of a540739 and ``--record`` (figures in ``runs/signoff.csv``).
The runs were made from a separate checkout with a copy of the build, so the lock check had nothing to
compare there (N/A). Run times at eight to sixteen threads: slice 14.5 min, vector partition 17.5 min,
top 24.6 min.

============ ====== ====== =============================================================================
Level        Passed Failed Failed checks
============ ====== ====== =============================================================================
qr_slice     25     1      ir
vector       22     4      mutants, equiv, rtl, structure
bfw_top      18     10     mutants, equiv, rtl, structure, crossings, ir, drc, lvs, slack, levels
============ ====== ====== =============================================================================

Figures:

============ ============ ============ ========== ========= ============ ============
Level        setup (ps)   hold (ps)    power (mW) cells     cell area    die (um2)
============ ============ ============ ========== ========= ============ ============
qr_slice     +50.2        +3.2         36.5       42,421    7,948 um2    18,828
vector       +55.8        +3.0         67.6       33,687    7,164 um2    36,707
bfw_top      +60.4        -3.1         216.2      6,988     2,253 um2    141,631
============ ============ ============ ========== ========= ============ ============

The top's power counts its own cells and the partitions' runs. Coverage, bench, gate simulation, DRC
(slice and vector partition), LVS (slice and vector partition), clocks, routing, electrical and the
constraint checks pass at every level where they ran.

What failed, with the lines of the reports
------------------------------------------

**Slice, ir.** The drop is just over the partition's share at the east bank's SRAMs::

    fail drop/VDD: 0.51257 % (at most 0.5), 3.59 mV at u_matrix_store.g_bank[1].g_macro[0].u_sram.u_macro
    fail drop/VSS: 0.51586 % (at most 0.5), 3.61 mV at u_matrix_store.g_bank[1].g_macro[0].u_sram.u_macro

**Port nets (vector partition and top: equiv, rtl, structure).** A port buffer drove the port from a net
with another name, while the logic kept a net with the port's name. The netlist that sign-off writes from
the DEF then joins both under the port's name, which reads as a loop and two drivers::

    fail loops: only in the final netlist: the loop through csi_ready
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": csi_ready

The flow now gives the port's net the port's name (``runs/top_closure.rst``).

**Mutants.** The vector partition caught 23 of 30 (76.7%, at least 85%) and the top 22 of 30 (73.3%).
The slice passes.

**Top, crossings.** The top's configuration listed no crossings. It now lists the synchronized Gray
pointers and clear handshake, the FIFO words that they qualify, and the reset pins, and the check passes
on this build. The 16 group-word bits that no word type uses (47 to 32) are allowed as unread inputs.

**Top, slack.** Hold at FF missed by 3.1 ps on 19 endpoints from ``u_vector/wgt_data``, closed since
(``runs/top_closure.rst``).

**Top, ir.** The top's drop is over its 2.5% share, at the vector partition::

    fail drop/VDD: 4.0749 % (at most 2.5), 28.5 mV at u_vector (425.076, 85.689)
    fail drop/VSS: 3.283 % (at most 2.5), 23 mV at u_vector (425.076, 85.305)
    note: static, with ideal supplies: VDD over its 39 pin shapes on M9

**Top, lvs and drc.** The merged GDS draws both partitions otherwise than their own libraries, and the
deck finds spacing, width and area faults clustered in the south band below the vector partition::

    fail gds/cells: 2 cells differ between the GDS and the database: vector_partition is not drawn as in
      its library, qr_slice is not drawn as in its library
    fail rule/M5.S.2: 26308 of 'Min. vertical spacing between M5 : 40nm' at (523.79, 19.40) in bfw_top

**Top, levels.** Fails because the partitions' own runs fail.

What was not run
----------------

The project's own sign-off scripts were not run on this build (``runs/own_checks.rst`` has an earlier
one). The top's mutants were drawn from the whole design, the partitions' from their own modules.
