======================================
Closure run of make signoff at e472617
======================================

``make signoff`` ran in a clean clone of commit e472617, with a fresh build
folder of its own under ``/var/cache`` linked as ``build``::

  make signoff SIGNOFF_FLAGS=--release

The target rebuilt the block from the committed files on 6 threads, wrote the
hand-off views, and then ran the own checks beside
``signoff run signoff/mcr.toml -j 13 --release``. It started at 15:54 UTC; the
rebuild and views took 17 minutes and the sign-off began at 16:11. The
synthesized and final netlists and the final DEF came out equal byte for byte
to those of final-4, the layout of the whole sign-off in ``signoff_whole.rst``.

The run did not reach its verdict. It was stopped at 21:08 UTC, after 5 h 14 min,
while the gate simulation of the final netlist's workload runs and the power
workload's activity simulation were still going. During
its last four hours it shared the 15 cores with a layout trial and a CI
rehearsal, so it ran slower than the 4.6 hours of ``signoff_whole.rst``;
the DRC check alone took 16,597 s against 12,562 s. Gate simulation, power,
IR drop, the goals and the record were therefore not judged in this run, and
SIGNOFF PASS was not printed.

Checks that ended
=================

Every check that ended passed, under the release bars and with the pending
list empty.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  structure    7 of 7 items passed, 141 s
   PASS  grid         7 of 7 items passed, 228 s
   PASS  bench        17 of 17 items passed, 305 s
           note: the runs took 513 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 334 s
   PASS  crossings    6 of 6 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 916 s
   PASS  lvs          7 of 7 items passed, 957 s
   PASS  macros       7 of 7 items passed, 985 s
   PASS  electrical   13 of 13 items passed, 1841 s
   PASS  parasitics   3 of 3 items passed, 1858 s
   PASS  corners      11 of 11 items passed, 1868 s
   PASS  slack        48 of 48 items passed, 1872 s
   PASS  rtl          7 of 7 items passed, 3951 s
   PASS  exceptions   3 of 3 items passed, 10362 s
   PASS  clocks       22 of 22 items passed, 10364 s
   PASS  constrained  19 of 19 items passed, 10365 s
   PASS  sdc          22 of 22 items passed, 10366 s
   PASS  routing      6 of 6 items passed, 12420 s
   PASS  drc          3 of 3 items passed, 16597 s
   PASS  mutants      2 of 2 items passed, 17652 s

The ``rebuilt`` check compared the committed LEF abstract and the three corner
models in ``views/`` with those that the run's rebuild wrote, and found them
equal. The goal on the die area, at most 76,188 um² in the specification's
limits, is judged with the goals after gate simulation, and was not reached.
On the same layout the whole sign-off of ``signoff_whole.rst`` measured a die
of 76,187.4 um².

Checks marked N/A
=================

.. list-table::
   :header-rows: 1

   * - Check
     - Reason that the sign-off gives
     - Judgement
   * - frozen
     - the configuration freezes nothing
     - right: the block is not an ECO of a frozen netlist or database
   * - antenna
     - the kit has no antenna rules
     - right: the ASAP7 technology LEF has no antenna rules
   * - levels
     - no macro is a hardened block with a gds and no netlist
     - right: the only macros are the SRAMs, which are kit views
   * - faults
     - no [[fault]] is listed for this run
     - open: the faults of the design review are caught by bench runs, but none
       is planted as a fault that the sign-off repeats

In ``signoff_whole.rst`` the ``rebuilt`` check was N/A too, because no view was
listed. It now judges the four committed views.

Own checks
==========

The own checks ran beside the sign-off and all passed, from 16:11 to 16:44
(``build/mcr/checks/checks.log``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass, utilization 66.03% at the floorplan
   * - ``check-layers``
     - pass, 0 shapes or references on M8, M9, V7, V8 in the DEF and GDS
   * - ``check-grid-tracks``
     - pass, M3 0.17%, M4 0.00%, M5 8.82%, M6 8.23% against 15%, M7 7.07%
       against 25%
   * - ``check-slvt``
     - pass, 0.00% of 151,907 instances
   * - ``check-port-skew``
     - pass, 15.0 ps from the clock's mean, limit 30 ps
   * - ``check-fourstate``
     - pass, 10 control outputs known for 400 core cycles after reset
   * - ``check-scan-chains``
     - pass, 16 chains, 27,503 flops, 9 lockup latches
   * - ``check-scan-shift``
     - pass, 16 chains of 1,718 and 1,719 flops, no mismatch

What was not checked
====================

Gate simulation, power, IR drop, the goals and the record of this run. Their last results on this layout are those of ``signoff_whole.rst``,
where all passed. The head's flow builds another layout (``hold_fix.rst``), on
which this run says nothing.
