Sign-off of every level from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit d907cdb, with an empty build
folder, at eight threads. It synthesized, placed and routed every level, streamed each GDS, wrote the
partitions' views, ran the whole sign-off in both modes on the slice, the vector partition and the top,
one after another, and then the project's own checks. It took 57.5 minutes. The figures are in
``runs/signoff.csv``.

The RTL is that of 24b44bb, the last commit that changed ``rtl/``.

Sign-off
--------

============ ================================================================================================
Level        Verdict
============ ================================================================================================
qr_slice     SIGNOFF PASS, 27 checks passed
vector       SIGNOFF PASS, 27 checks passed
bfw_top      SIGNOFF FAIL, 26 passed; drc and electrical failed; mutants open (``signoff/pending``)
============ ================================================================================================

============ ============ ============ ========== ========= ============ ============
Level        setup (ps)   hold (ps)    power (mW) cells     cell area    die (um2)
============ ============ ============ ========== ========= ============ ============
qr_slice     +59.2        +3.5         36.5       42,421    7,984 um2    18,828
vector       +54.1        +3.0         67.6       33,687    7,094 um2    36,707
bfw_top      +43.1        +4.2         216.1      6,988     2,245 um2    141,631
============ ============ ============ ========== ========= ============ ============

The top's failures and its open item::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst remap4862/A1 0.1794 ns (at most 0.16)
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 498 of 'Max. horizontal width of M7 : 640nm' at (355.54, 163.05) in bfw_top,
              (330.54, 163.05) in bfw_top, (333.14, 163.44) in bfw_top and 495 more
    mutants   fail all: 76.667 % (at least 85), 23 of 30 caught [open]

The slew miss is one data pin, over the limit at every corner. The M7 faults lie 25 um apart along the
north band at the M9 straps, where the supply via stacks leave M7 pads wider than the rule allows; the
first run had 455 of them. Neither was traced further in this session. Drop, LVS, crossings, the RTL and
equivalence checks, which failed in the first run (``runs/first_signoff.rst``), now pass at the top.

Own checks
----------

======================== ========================================================================= =======
Check                    Figures                                                                   Verdict
======================== ========================================================================= =======
Flat timing of the top   setup -26.5 ps at SS in func, hold +5.4 ps SS, +5.0 ps FF                 FAIL
Clock slew, 80 ps        slice 62.4, vector 65.5, top 79.3 ps at SS                                 PASS
Clock insertion and skew slice 180 to 255 ps, vector 255 to 349 ps, top 670 to 907 ps at SS       PASS
Utilization              slice 46.8% of 54%, vector 37.5% of 52%                                   FAIL
SLVT share, 25%          slice 1.5%, vector 2.8%, top 6.6% of cells                                 PASS
Hold-buffer share        slice 0.98%, vector 3.73%, top 6.63% of cell area                          PASS
IR split                 top 1.18% of 2.5%, slice 0.32% and vector 0.42% of 0.5%                    PASS
Scan shift               every chain of every level, 44 chains and 52,851 flops through the top    PASS
Reset from X             21 control outputs known on the RTL and on the synthesized netlists       PASS
======================== ========================================================================= =======

The top's skew of 236 ps at SS counts the partitions' SRAM clock pins and their registers behind their
clock pins; no own limit judges it. Flat timing now misses setup on a slice scan output, which the top's
own timing and sign-off pass (``scan_out[9]``, launched in ``u_slice1``). It is the same port reference
effect as in ``runs/top_closure.rst``, and wider since the grid change.
