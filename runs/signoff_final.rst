==================================
Sign-off of the final layout
==================================

The final layout of commit f864016 (RTL of 973a021, ``make final`` on 6 threads) was judged by sign-off
with every check but the function group, whose bench, coverage and mutant checks need only the sources
and run in CI. DRC ran on the layout one ECO earlier (commit 6306d69), whose shift constraints still held
the scan inputs' hold exceptions. The two layouts differ in the ECO's hold buffers, 2,917 against 2,665,
and their wires::

  signoff run signoff/mcr.toml --only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record --record -j 3
  signoff run signoff/mcr.toml --only drc -j 3        (on 6306d69's layout)
  signoff run signoff/mcr.toml --only power,ir -j 2

Gate simulation was not run on this layout. On the netlists of e1e1588 the whole check needs about 30
processor hours (``bench_netlist.rst``).

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - placement
     - +6.0
     - 0
     - ideal clocks
     - not routed
     - not routed
     - 51,356
   * - detailed route, before the ECO
     - +5.2
     - 0
     - +14.9 (SS), +5.3 (FF); shift -173.5 (SS), repaired by the ECO
     - 0, 50 gcell edges over the adjusted capacity with free tracks
     - 0
     -
   * - final, after the ECO and fill
     - +5.0
     - 0
     - +20.7 (SS), +9.6 (FF)
     - 0
     - 0 (rule check of the finished layout)
     - 54,379

The stage figures are the flow's own timing at SS and FF in the functional mode, with its extraction.

Sign-off
========

On the final layout of f864016 (the recording run, which had not reached the constraint audits, the
clocks check and the record when the session's runs were stopped):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 343 of 86045 compare points rest on 20000 random cycles
   N/A   antenna      the kit has no antenna rules
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed

On the layout of 6306d69, one ECO earlier:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 73972 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  exceptions   2 of 3 items passed
           fail paths: 3 of 19 exceptions match no path in any mode: set_false_path at constraints/mcr_shift.sdc:51, ...

Those three were the scan inputs' hold exceptions against the other domains' clocks, written with
``-through`` the scan input ports. They were taken out in f864016, and the ECO pads the sixteen scan
input paths instead. With the constraints of f864016, the early run on the placed DEF of a clean checkout
gives:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed

Power and IR drop did not end. On the final netlist of 2aad375 the workload ran for 10,394 s without a
verdict (patience 4 at the time). A run with the short ``scale`` run as the power workload was started
on the final layout of f864016 and had not ended when the session's runs were stopped, so the figures
of ``[power]`` in the configuration are unchanged and no power or drop figure exists yet.

Worst slack of each mode and corner, from the reports of the slack check:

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

The block is one flat level, so there is no flat timing across a hierarchy to join, and the levels check
has no hardened block to judge.
