===========================================
First synthesis and the choice of ``LANES``
===========================================

The whole RTL was synthesized at SS with the LVT cells, registers kept as
written and stored upright, as the flow's synthesis script does, for each
allowed lane count near the plan. Each count includes the 45 SRAM macros and
the inverter that every QN-only scan-capable flop needs on its output.

.. list-table:: Whole block, commit 08e59a0, synthesis script of the flow, 714 ps
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um²)
   * - 16
     - 113,021
     - 27,515
     - 48,081
   * - 32
     - 127,878
     - 30,068
     - 50,172
   * - 48
     - 136,778
     - 31,627
     - 51,485

A lane costs about 790 cells, so the correlation array is not what puts the
block above the planned 80,000. The count is set by registers: 27,500 at
L = 16, each a flop and an output inverter, against the plan's estimate of
roughly 92,000 cells in all at L = 48. ``LANES`` = 16 is the allowed value
nearest the planned size, and it keeps the loop time at about half the 2 ms
limit, so it was chosen (commit a1bc67e). The choice was made on an earlier
sweep of the same kind (108,000, 120,000 and 130,000 cells at L = 16, 32 and
48, enables still as multiplexers), and the sweep above repeats it on the
current RTL.

Cells by unit
=============

The units were kept apart in one synthesis at L = 16 (commit aae81ac, module
boundaries kept, so the sum is above the flat count by the logic that
crosses them).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - pixel input
     - 2,263
     - 2,500
   * - pre-filter (8 line buffers)
     - 16,072
     - 8,000
   * - search store (29 macros)
     - 26,431
     - 7,000
   * - correlation array, L = 16
     - 26,643
     - 42,000 at L = 48
   * - fit unit and phase table
     - 14,855
     - 11,000
   * - warp engine (8 tile buffers)
     - 23,794
     - 14,000
   * - registers and events
     - 3,690
     - 5,000

The SRAM wrappers' registers (about 140 a macro) and the search store's
capture and banking are the largest departures from the plan. Clock-gating
the wrapper and pixel FIFO registers (commit aae81ac) took the kept-hierarchy
total from 128,270 to 113,800 cells.

The count is above the plan's 80,000 and close to the 110,000 synthesized
cells at which the sign-off runs are known to fit this machine's memory. This
is open in ``signoff/pending``.
