====
Runs
====

Timing is at SS (0.63 V, 100 C) in the functional mode, with scan flops, clock gates, derates and
uncertainty in, ideal clocks and placement parasitics. The SRAM has a typical view only, so every figure
that passes through it is an estimate. Area is the placed cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - place-1
     - a98e6c1
     - placement, no setup repair
     - -306.0
     - -132,070
     - +17.2
     - not routed
     - not routed
     - 57,526
   * - place-2
     - a98e6c1
     - placement, setup repair
     - -274.8
     - -10,953
     - 
     - not routed
     - not routed
     - 
   * - place-3
     - a98e6c1
     - placement, setup repair of the reachable ends, finer M5 and M6 grid
     - -284.9
     - -1,091
     - +12.1
     - not routed
     - not routed
     - 56,991
   * - place-4
     - 78bc018
     - placement, setup repair with period priced over area
     - +6.3
     - 0
     - +9.1
     - not routed
     - not routed
     - 51,447

The records of these runs are in ``place_first_rtl.rst``.
