==============================
Testbench run times on the RTL
==============================

The twelve runs of the top-level testbench were run by sign-off's bench check
(``signoff run signoff/mcr.toml --only design,bench -j 3``) on commit 2b51872,
three runs side by side. Every run passed. The times are wall seconds under
Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - regs
     - 0.05
   * - track
     - 61.6
   * - size
     - 26.8
   * - untracked
     - 52.7
   * - warp
     - 30.2
   * - warp_steep
     - 29.6
   * - resets
     - 32.4
   * - reset_min, seed 2
     - 35.8
   * - midframe
     - 23.5
   * - scale
     - 18.5
   * - overlap
     - 26.0
   * - workload
     - 109.9

The runs took 447 s together, far over the 40 s guide for a bench that
gate simulation and mutants repeat. The workload streams a full 1024 x 1024
frame and scores eight templates, about 3.8 million core cycles, and prints
``FIGURE loop_ns 1027620``. The small runs are long because every scoring
job takes 160,026 cycles at L = 16.

The clock gates on the SRAM wrappers' registers slowed the RTL simulation by
about 2.7 times (the size run took 13 s with the gates replaced by wires and
36 s with them). The four-state simulator ran the same runs 3 to 6 times
faster than Verilator.

The first mutant run (``--only mutants -j 6``, commit 753637c, nine runs at
the time) took 2,935 s. ``design.json`` sets the bench's patience to 450 s
from these figures. The workload has not been run on a netlist yet, so its
gate-level time is not known.
