===================================
Testbench run times on the netlists
===================================

Sign-off's gate simulation check ran the bench on the synthesized netlist and on the final netlist of
commit e1e1588 (``signoff run signoff/mcr.toml -j 6``, whole run, 6 runs side by side on 15 cores with
a layout flow beside it). Cells come from Liberty with no delay, under Verilator. The run was stopped
after 58 minutes, with the ``track`` runs of the final netlist still going, because the whole gate
simulation would not have ended within the working day. The times below are wall seconds of the runs
that ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - RTL (s)
     - Synthesized netlist (s)
     - Final netlist (s)
   * - regs
     - 1,319
     - 0.05
     - 0.3 and 1.1
     - 1.9 and 4.9
   * - track
     - 1,935,465
     - 61.6
     - 849 and 952, both passed
     - over 2,600, not ended when stopped

On the synthesized netlist the bench runs at about 2,100 core cycles a second, 14 to 15 times slower
than on the RTL. The final netlist, with its clock trees, hold buffers, scan chains and port buffers,
is at least 2.7 times slower again, over 42 times slower than the RTL. The workload run, about
3.8 million core cycles, would take about half an hour on the synthesized netlist and more than
1.3 hours on the final netlist. The whole gate simulation check, every run from three random starts and
from all ones on both netlists, scales the 484 s of the RTL runs by 4 x (15 + 42), about 30 hours of
processor time or 5 hours of wall time at 6 runs side by side.

Every run that ended passed.
