D0 and D1 sign-off
==================

Run ``d0_signoff`` is ``signoff run signoff/LEVEL.d0.toml --record -j 8`` for the vector partition, the slice
and the top, one after another, and run ``d1_signoff`` the same for ``signoff/bfw_top.d1.toml``. They read the
layouts of runs ``d0_eco`` and ``d1_eco`` in the build of run ``signoff_full``, whose A0, B0 and C0 files were
left as they were, at the commits below; the configurations, constraints and layouts did not change between
them. Each was timed with ``/usr/bin/time -v``, whose memory figure is the largest single process of the run,
not the sum of its processes (``make signoff`` now records the sum, see below).

=================== ========= ====================== ========== =================== ====================
Configuration       Commit    Verdict                Wall time  Largest process     Bench runs (12)
=================== ========= ====================== ========== =================== ====================
vector_partition.d0 5b37c96   SIGNOFF PASS, 29       17 min 26  8.6 GB              34.7 s
qr_slice.d0         7cf818e   SIGNOFF PASS, 29       16 min 8   8.6 GB              37.2 s
bfw_top.d0          3824a22   SIGNOFF FAIL (mutants) 32 min 9   8.9 GB              42.2 s
bfw_top.d0, again   64ad935   SIGNOFF OPEN (mutants) 30 min 6   8.9 GB              33.7 s
bfw_top.d1          8a7e745   SIGNOFF OPEN (mutants) 30 min 27  9.6 GB              36.5 s
=================== ========= ====================== ========== =================== ====================

The top's D0 run failed on its mutant score alone: its row in ``signoff/pending`` was written while the run
was going, and sign-off reads that file as it starts. Repeated with the row in place, it gave SIGNOFF OPEN
on the same layout, with the same 25 of 30 mutants and every other check passed, and wrote the same figures to
``runs/signoff.csv``. An
earlier slice run without ``--record`` passed every check but ``record``, which wants the configuration's
figures in ``runs/signoff.csv``.

Figures
-------

=============================================== ============== ============== ============== ==============
Figure (sign-off's own)                         qr_slice.d0    vector.d0      bfw_top.d0     bfw_top.d1
=============================================== ============== ============== ============== ==============
Setup slack at SS, B0 constraints               +62.6 ps       +48.9 ps       +105.4 ps      +105.4 ps
Hold slack, worst corner, 10 ps uncertainty     +1.2 ps        +1.6 ps        +2.2 ps        +2.2 ps
Static IR drop                                  0.33%          0.28%          2.46%          2.46%
DRC on the sampled windows, router violations   0, 0           0, 0           0, 0           0, 0
Cells added against the start                   819 (1.57%)    806 (1.67%)    1,105          0
Cells moved, removed, resized                   0              0              0              0
Nets whose wiring changed                       169            145            503            22
Mutants caught                                  90.0%          86.7%          83.3%          83.3%
Lines and branches covered                      98.1%, 96.6%   99.5%, 98.6%   98.8%, 97.6%   98.8%, 97.6%
Burst of 18 subbands, cycles                    11,913         11,913         11,913         11,855
=============================================== ============== ============== ============== ==============

Every figure of the partitions is their C0 figure, the spares aside. The frozen check keeps placement, clock
tree, pins, pin order, outline and logic against C0's DEF with ``spare_*`` excepted, and passed at every level.
It counts more nets with changed wiring than the ECO's tie nets (63, 62 and 85), because the router also
adjusted the wiring of standing nets beside the new groups; no standing cell moved.
In D1 the frozen check keeps base layers (every cell and fill cell in place), ports, pins, pin order, outline
and clock tree against D0's DEF, and every layer from V4 up, and passed with 0 cells added, removed or moved
and 22 nets rewired. The D1 bench's burst replays the group words with two idle words ahead of each.

The survivors of the top's mutants are those of C0 in both runs: ``qr_rsqrt.sv:228``,
``qr_weight_scale.sv:252``, ``stacker.sv:286``, ``qr_pivot_weight.sv:59`` and ``cfg_decoder.sv:190`` (line
199 in the D1 copy), 25 of 30. Rows ``bfw_top.d0:mutants`` and ``bfw_top.d1:mutants`` in ``signoff/pending``.

Own checks
----------

``make signoff-own REV=d0`` (run ``d0_own``, after the sign-off runs): 34 passed, 0 failed. ``make
signoff-own REV=d1`` (run ``d1_own``, at commit cab7643): 32 passed and 1 failed, the metal-only check, which
passes since run ``d1_eco_branch`` (``runs/d1_idle_word.rst``). It
gives D0's figures for the levels that D1 does not change, and for the top (the first line is what ``make
LEVEL=bfw_top d1-equivalence`` printed when it last ran the proofs; in this run the proofs were up to date):

::

   D1 EQUIVALENCE PASS bfw_top: layout against the synthesis of the patched RTL, EQUIVALENT, 3384 registers
   paired, the 85 spare flops of the candidate alone unpaired; 7908 compare points
   SPARE REACH PASS bfw_top: 85 groups, 1105 spare cells (9 driving nets); 7.09% of 15584 standing cells
   SCAN SHIFT PASS bfw_top: 44 chains, 52860 flops, every bit out after its chain length; 210 spare flops
   outside every chain (spare flop: inputs tied, not in any chain)
   METAL ONLY FAIL bfw_top: standing net _01627_ lost 7 of its wires, though it only gained pins; ...

The scan shift on the D1 netlist passes through every chain, the idle flag's register included (finding S4
of the review), and the reset from X passes on the D1 RTL and netlists. Flat timing gave setup +40.3 ps and
hold +2.8 ps at SS and FF in both modes for D0 and D1, and clock balance 15.7 ps at SS and 19.7 ps at FF. The
flat timing counts 5,122 drivers without parasitics against C0's 334: the spare outputs, which drive nothing.

Release bars on the partitions
------------------------------

Run ``d0_release`` is ``signoff run signoff/LEVEL.d0.toml --release -j 8 --out build/signoff_release/LEVEL.d0``
on both partitions at commit 57cef4a, in the same build, after the runs above: ``qr_slice.d0`` SIGNOFF PASS
(30 passed, the record check among them, 15 min 53, largest process 7.2 GB) and ``vector_partition.d0``
SIGNOFF PASS (30 passed, 15 min 5, largest process 9.0 GB). This was not yet the release of 1.2, which came from a clean checkout since
(``runs/release_1.2.rst``).

Not run here
------------

- One ``make signoff`` of A0, B0, C0, D0 and D1 from a clean checkout and the release bars on its
  configurations: run since as the release run of 1.2 (``runs/release_1.2.rst``).
- Sign-off's DRC on every window: it samples 36 of 168, 65 of 324 and 266 of 1,326.

CI (``.ci/run``) from a clean clone with an empty HOME passed at commit b3f9c51 in 19 min 14 (run
``ci_final``): the D1 cases check, the decoder's unit bench and sign-off's bench on the D1 copy, and the spare,
netlist-proof and metal-only checks on their fixtures are part of it.
