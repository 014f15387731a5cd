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
     - +14.9 (SS), +5.3 (FF); shift -32.8 (SS)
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

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 343 of 86045 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed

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
