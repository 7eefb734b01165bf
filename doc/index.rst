============
Ricaurte-BFW
============

Ricaurte-BFW is the multi-user zero-forcing beamforming-weight engine of the
32-port FDD radio unit ASIC. For each subband it takes the precoding vectors of
the UE-layers that the scheduler grouped, solves the regularized zero-forcing
problem by a QR factorization, and returns weights normalized to the layer powers
and the PA limits. One instance serves one 50 MHz carrier. It is built in ASAP7
at 850 MHz as a top strip with one vector partition and four QR slices.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - *Design specification*
     - Function, units, pipeline, memories, data flow and cycle budget, clocks,
       resets, scan, floorplan, power grid, timing budgets and the B0 change
   * - *Interface specification*
     - Every port and port-visible register, the stream formats, ordering rules
       and reset behaviour that the testbench checks
   * - *Arithmetic*
     - Number formats, rounding and the exact arithmetic of the slice and the
       normalizer
   * - *Design review*
     - Findings of the plan review with their fixes and the runs that cover them
   * - *Integration notes*
     - What the radio ASIC must provide, pin sides, port budgets, scan ports and
       the delivered views
