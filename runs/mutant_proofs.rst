Mutant proofs: survivors that change no output
==============================================

Sign-off replaces a surviving mutant when its own proof shows that the mutant changes no output, but at
the top's size that proof gets 20 s of CPU time and decides none of the survivors. We therefore prove the
survivors ourselves, each at the smallest scope that contains the mutation and whose outputs it cannot
change.

How a proof runs
----------------

``make mutant-proofs`` takes each line of ``tests/mutants/proofs.txt``: a mutant number of the top's
mutants check, a scope (a module of the RTL), a patch and the units cut out, if any. The patch applies
exactly that mutation to a copy of ``rtl/`` under ``build/checks/mutant_proofs/NUMBER/``. Both copies are elaborated by Yosys at the
scope and flattened, and a harness drives them from the same inputs and compares every output in every
cycle, valid or not. ABC then has to show that the comparison never fails, first with ``dprove`` for half
of the 1,800 s budget and then with ``pdr``. Each mutant gives one line, PROVED or NOT PROVED with its
time. A counterexample, an undecided engine, a time-out or a failed step is NOT PROVED, and the target
fails.

The proofs use these models:

- Start state: every register of both copies is 0, as in sign-off's own proof. The reset and every other
  input are free in every cycle, so all states that a reset reaches from that start are covered.
- Test pins: ``scan_en`` and ``test_mode`` are held at 0 (functional mode), as the mutants check holds
  the clock gates' test pins.
- Clock gates: each kit clock gate is removed, and the registers behind it become registers on its input
  clock with its enable (``ENA`` or ``SE``), which is what the latch in the cell samples while the clock
  is low.
- SRAMs: the macros of the two copies are taken out and joined in pairs. Where both copies read one
  address in the same cycle, both get the same free word, and every other read gets a free word of its
  own. A write cycle leaves the same free word in both outputs. The harness also fails when the copies'
  writes differ in enable, address or data, so the contents stay equal. This needs no memory array and
  allows more behaviour than the real SRAMs, so a proof with it holds for them.
- Units cut out: a unit that the mutation does not touch can be taken out of both copies. Its outputs then
  become free inputs shared by the copies, and its inputs become outputs that are compared. As long as
  its inputs agree, the real unit gives both copies the same outputs, so this too only adds behaviour.
- x in the RTL is taken as 0 in both copies.

Results
-------

Run on commit c0262f8 with ``make mutant-proofs`` (10.5 min) and on the other lists, one process at a time:

========= ============================ ======================================== ======== ============ ==============
Mutant    Place                        Scope                                    Flops    Engine       Result
========= ============================ ======================================== ======== ============ ==============
6         ``qr_rsqrt.sv:228``          ``qr_rsqrt``                             650      dprove       PROVED, 3 s
12        ``stacker.sv:280``           ``vector_partition`` with ``csi_rx``,    6,873    dprove       PROVED, 629 s
                                       ``job_table``, ``table_regs`` and
                                       ``normalizer`` cut out
12        ``stacker.sv:280``           ``vector_partition`` whole               18,498   dprove, pdr  undecided,
                                                                                                      1,800 s
29        ``clock_gate.sv:9``          ``qr_sequencer`` with lanes, multiplier, 7,208    dprove       NOT PROVED,
                                       rsqrt, coefficient, combine and weight                         differs in
                                       scale cut out                                                  frame 54, 60 s
29        ``clock_gate.sv:9``          ``qr_sequencer`` whole                   16,028   dprove, pdr  undecided,
                                                                                                      900 s
15        ``qr_pivot_weight.sv:59``    ``qr_sequencer`` whole                   16,028   dprove, pdr  undecided,
                                                                                                      900 s
15        ``qr_pivot_weight.sv:59``    ``qr_sequencer`` with lanes, rsqrt,      7,504    dprove, pdr  undecided,
                                       coefficient, combine and weight scale                          900 s
                                       cut out
8         ``qr_weight_scale.sv:252``   ``qr_sequencer`` whole                   16,028   dprove, pdr  undecided,
                                                                                                      900 s
8         ``qr_weight_scale.sv:252``   ``qr_sequencer`` with lanes, multiplier, 7,850    dprove, pdr  undecided,
                                       rsqrt, coefficient, combine and pivot                          900 s
                                       weight cut out
17        ``csi_rx.sv:86``             ``csi_rx`` (bad input)                   1,108    dprove       NOT PROVED,
                                                                                                      differs in
                                                                                                      frame 0, 1 s
========= ============================ ======================================== ======== ============ ==============

Flops are those of the whole miter, both copies and the SRAM pairs. Runs of 1,800 s on 29 and 15 at the
whole sequencer, before the test pins were held, were undecided as well. Lines of the reports::

   mutant 6 at qr_rsqrt: PROVED by dprove from zero in 3.0 s
   mutant 12 at vector_partition (csi_rx job_table table_regs normalizer cut out): PROVED by dprove from zero in 628.9 s
   MUTANT PROOFS PASS: 2 of 2 proved

Run ``mutant_proofs_final`` repeated ``make mutant-proofs`` on commit ba82e3f, the commit of the release build
``a0_b0_final`` (9.7 min, nothing else running)::

   mutant 6 at qr_rsqrt: PROVED by dprove from zero in 3.6 s
   mutant 12 at vector_partition (csi_rx job_table table_regs normalizer cut out): PROVED by dprove from zero in 580.0 s
   MUTANT PROOFS PASS: 2 of 2 proved

Run ``mutant_proofs_errata`` added mutant 20 (``cfg_decoder.sv:190``, ``~commit_wait`` held at 1 in the
discard of a packet that meets a payload-less word), which a clean check of the release commit left as a
survivor (``runs/release_1.0_errata.rst``), and ran ``make mutant-proofs`` on the commit that added it
(01ef476, 10.7 min, beside other work)::

   mutant 6 at qr_rsqrt: PROVED by dprove from zero in 3.4 s
   mutant 12 at vector_partition (csi_rx job_table table_regs normalizer cut out): PROVED by dprove from zero in 636.6 s
   mutant 20 at cfg_decoder: PROVED by dprove from zero in 0.8 s
   MUTANT PROOFS PASS: 3 of 3 proved

These proofs stand in for sign-off's own proofs of the top's survivors, whose CPU limit of 20 s its
``patience`` setting does not raise (``signoff/pending``, rows ``bfw_top:mutants`` and ``bfw_top.b0:mutants``).

Mutant 20 drops ``~commit_wait`` from one term of ``cfg_discard``. ``packet_done`` clears ``packet_open`` and
sets ``commit_wait`` in the same cycle, and no header is taken while ``commit_wait`` is set, so
``packet_open`` is 0 whenever ``commit_wait`` is 1 and the term never depends on it. The proof at
``cfg_decoder`` closes at once because that invariant holds from the zero start.

Mutant 6 sets ``zero`` in product steps 2 and 5, where it is already set from the idle state, and the
module's own outputs do not change. Mutant 12 reads an SRAM on every feed beat instead of on vector beats
only. The stacker's ``read_req`` and the SRAM outputs change, so the scope is the vector partition. The
proof needs only the stacker, the vector store and the nine SRAM pairs. The whole partition, with the
normalizer's two buffers as pairs as well, was undecided after 1,800 s.

Failures seen
-------------

The first run of mutant 12 let ``scan_en`` move freely and failed in frame 29: with ``scan_en`` high, the
SRAM enable is off, a vector beat finds the output of the last read, and in the mutant that is one of the
extra reads. This needs scan shift during functional traffic, which the mutants check also excludes, so the
proofs now hold the test pins low.

Mutants 29 and 15 both touch the Q part of regularization row 7 of the weighted pivot, and at
``qr_sequencer`` that value does reach the lanes. In the counterexample of mutant 29, lane 1 gets
``0x8000`` as the imaginary part of ``u`` in the original and ``0`` in the mutant, in frame 54. Their
survival rests on the data: row 7 of a pivot is non-zero only in column 7, where it is the real diagonal
that the stacker's regularization rows start from. A slice or a sequencer with free inputs does not have
that property, so these two can only be proved at the top, which we did not try. Mutant 8 needs the term
sweep to reload term 6 before the product pass reads it, and the proof at ``qr_sequencer`` did not close
in 900 s, with or without the cut. The three patches stay in ``tests/mutants`` with
``tests/mutants/open.txt``, and ``make mutant-proofs MUTANT_PROOFS=tests/mutants/open.txt`` repeats them.

``make signoff-selftest`` runs mutant 17 (``count_q[0]`` of ``csi_rx`` held at 1, caught by the bench) at
``csi_rx`` and expects it to fail::

   mutant 17 at csi_rx: NOT PROVED, outputs differ in frame 0 (dprove, 0.9 s)
   MUTANT PROOFS FAIL: 1 of 1 not proved

What was not checked
--------------------

- Only an all-zero start. A register without reset that powers up non-zero is not covered.
- Scan shift (``scan_en`` high) and test mode.
- An x of the RTL with a value other than 0, where the two copies might choose differently.
- Mutants 8, 15 and 29, which stay survivors of the mutants check.
