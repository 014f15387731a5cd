==================================
Whole sign-off of the final layout
==================================

The whole sign-off ran in one piece on the final layout of commit f864016 (RTL of 973a021, ``make final``
on 6 threads), from a checkout of fc6a50b, whose design, constraints and layout scripts are those of
f864016::

  signoff run signoff/mcr.toml -j 13 --record

It took 16,656 s (4.6 hours) on 15 cores, with a peak of about 27 GB in use. Its figures are in
``signoff.csv``.

Verdict
=======

Every check passed in substance. The run ended with SIGNOFF FAIL only because four rows of
``signoff/pending`` listed gate simulation, power, IR drop and the record as open, and nothing failed
under them any more. Those rows were removed after the run, and no run has been made since with the
pending list as it now stands.

.. code-block:: text

   PASS  lock         2 of 2      PASS  rtl          7 of 7
   PASS  size         2 of 2      PASS  electrical   13 of 13
   PASS  design       14 of 14    PASS  parasitics   3 of 3
   PASS  placement    4 of 4      PASS  slack        48 of 48
   PASS  structure    7 of 7      PASS  corners      11 of 11
   PASS  grid         7 of 7      PASS  exceptions   3 of 3
   PASS  bench        17 of 17    PASS  clocks       22 of 22
   PASS  coverage     7 of 7      PASS  constrained  19 of 19
   PASS  crossings    6 of 6      PASS  sdc          22 of 22
   PASS  macros       7 of 7      PASS  drc          3 of 3
   PASS  lvs          7 of 7      PASS  routing      6 of 6
   PASS  equiv        6 of 6      PASS  mutants      2 of 2
   PASS  goals        1 of 1
   FAIL  power        5 of 6 items passed
           fail pending/*: nothing fails under the pending row mcr:power: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mcr:ir: remove the row
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row mcr:gatesim: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row mcr:record: remove the row
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mcr (not signed off): 25 passed; failed: gatesim, power, ir, record

Key figures
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - sign-off of final-4
     - +8.5 (func, SS)
     - 0
     - +22.7 (SS), +9.3 (FF), both modes
     - 0
     - 0 beyond the stock rules
     - 54,379 placed; die 76,187

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +8.5
     - +22.7
   * - func
     - TT
     - +136.2
     - +15.8
   * - func
     - FF
     - +187.6
     - +9.3
   * - shift
     - SS
     - +2,203.3
     - +22.7
   * - shift
     - TT
     - +2,303.7
     - +15.8
   * - shift
     - FF
     - +2,357.3
     - +9.3

Power and IR drop
-----------------

Power is that of the workload run (2.71 ms, one full 1,024 x 1,024 frame and its overlay of 1,024 tiles)
on the final netlist, in the functional mode at TT, with 100% of 595,032 pins annotated:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - total
     - 286.1
   * - SRAM macros, their Liberty power (175.4 mW) and the specification's 1.5 mW each (67.5 mW)
     - 242.9
   * - sequential
     - 26.5
   * - clock
     - 14.2
   * - combinational
     - 2.4
   * - leakage, within the groups above
     - 6.0

The activity comes from a run without cell delays, so glitch power is left out. Static IR drop, with
the supplies taken as ideal at the M7 pin shapes (19 for VDD, 18 for VSS):

.. code-block:: text

   PASS  drop/VDD 1.2316 % (at most 3), 8.62 mV at clkbuf_leaf_142_core_clk (110.16, 141.21)
   PASS  drop/VSS 1.5263 % (at most 3), 10.7 mV at u_warp.u_buffers.g_buffer[1].g_bank[2].u_sram.u_macro

Gate simulation
---------------

Each of the twelve runs passed on the synthesized and on the final netlist, from three random starts and
from all ones, 96 simulations in all. On the final netlist the simulator ran at about 420 ns of
simulated time a second (about 600 core cycles), so the four workload runs took 6,251 to 6,511 s each,
and the workload run of the power check, which also counts every net's toggles, took about 3.6 hours.
The bench note reads: "the runs took 520 s in all; over 40 s makes gatesim and mutants slow".

DRC
---

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 73979 markers lie in 15 rules that stock blocks break too, and are not judged

The block is one flat level, so there is no flat timing across a hierarchy to join, and the levels check
has no hardened block to judge. Sign-off counts 112,976 synthesized cells, where the flow's report gives
113,021; both are above the requirements' figure of about 80,000 (``signoff/pending``).
