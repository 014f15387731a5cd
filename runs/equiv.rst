========================================
Equivalence of the e1e1588 netlists
========================================

The equivalence check (``tools/equiv.sh``, as ``make equiv`` runs it) was run on copies of the
synthesized and final netlists of the complete build of commit e1e1588, against the RTL of that commit,
with 4 threads on the 15-core build machine while a layout flow and a sign-off run went on beside it.
The proof covers the functional mode with ``scan_en`` held low, ``scan_out`` taken off both sides, all
three clocks listed and the 45 SRAM macros compared at their pins. The final netlist of a later build,
whose RTL equals that of 973a021, was checked the same way.

.. code-block:: sh

   tools/equiv.sh --synth-netlist synth.v final.v final_run platform/asap7 4 $RTL_FILES
   tools/equiv.sh --stages final_run/stages synth.v synth_run platform/asap7 4 $RTL_FILES

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Result
     - Proof (s)
     - Peak memory (GB)
   * - synthesized, 113,021 cells
     - e1e1588
     - PASS, 4,131 points compared
     - 57
     - 2.6
   * - final, 145,532 cells
     - e1e1588
     - PASS, 4,131 points compared
     - 61
     - 2.6
   * - final, one inverter before ``u_regs.read_data[0]`` made a buffer
     - e1e1588
     - FAIL, difference at ``s_axil_rdata[0]`` 10 steps after power-up
     - 414 and 418
     - 2.5
   * - final, without the synthesis stages
     - e1e1588
     - no answer, stopped
     - over 900
     -
   * - final
     - 973a021
     - FAIL, no answer
     - 847 of 900
     - 2.7
   * - synthesized from 973a021
     - 973a021
     - PASS
     - 58
     - 2.7
   * - final of a later build, 151,655 cells
     - 973a021
     - PASS, 4,131 points compared
     - 67
     - 2.5
   * - the same, one inverter before ``u_regs.read_data[0]`` made a buffer
     - 973a021
     - FAIL, difference at ``s_axil_rdata[0]``
     - 415
     - 2.6

The report lines of the final netlist:

.. code-block:: text

   equiv: PASS (the netlist equals the RTL)
     stages from a synthesis whose netlist equals .../e1e1588/inputs/synth.v
     time 61 s of 900 s budget, 4 threads
     memory 2.6 GB
     compared 4131 points

The synthesis that writes the stages took 26 to 52 s and 0.9 GB, and gave a netlist byte for byte equal
to the flow's. ``make equiv`` took 83 s from start to verdict on the synthesized netlist of 973a021.

Stages and stale netlists
-------------------------

Without the inner stages of synthesis as guidance, the proof of the final netlist had no answer after
15 minutes, so the check runs the flow's synthesis script once more to write them. The first full run
compared the e1e1588 final netlist with the RTL of 973a021, whose pixel FIFO words became a packed
vector, and ended with no answer at the budget. A netlist built from older RTL therefore fails as no
answer rather than as a difference. CI builds the netlist and the proof from one checkout, so this case
arises only when the check is run by hand on an old build.

Bad input
---------

``tests/cases/checks/make_equiv_bad.py`` copies the final netlist and turns the inverter nearest to the D
pin of ``u_regs.read_data[0]`` that drives a single pin (``_155851_``, INVx1) into a BUFx2. The check found
the difference at ``s_axil_rdata[0]`` and exited 1. A first choice, an inverter of a read select with 18
loads, was found at ``s_axil_rdata[12]`` in 455 s. ``tests/checks/run_selftest.sh`` passed with this case
in 7 minutes 10 seconds on the e1e1588 build.

Not checked
-----------

The shift mode, the scan chains and the lockup latches are not proved, and are left to the scan shift
simulation. Glitches on clocks and resets and the crossings between ``core_clk``, ``pix_clk`` and
``lite_clk`` are left to sign-off's crossings check. The proof holds for every power-up state of the
netlist, taken as some power-up state of the RTL, and says nothing of timing. The bad-input case takes
about 7 minutes, most of the check's share of a CI run.
