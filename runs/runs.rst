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
   * - route-1
     - 753637c
     - detailed route, extracted
     - +0.2
     - 0
     - +4.2 (FF)
     - 0 (43 edges over the adjusted capacity, free tracks left)
     - 1,716
     - not reported
   * - route-2
     - 753637c
     - detailed route, extracted
     - -0.5
     - -0.5
     - +0.2 (FF)
     - 0 (35 edges over the adjusted capacity, free tracks left)
     - 40
     - 53,569
   * - route-3
     - 753637c
     - detailed route, extracted
     - -1.2
     - -1.2
     - +2.8 (FF)
     - 0 (59 edges over the adjusted capacity, free tracks left)
     - 0
     - 54,030
   * - final-3
     - 753637c
     - ECO, fill and GDS, extracted
     - +0.4
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 54,052

   * - ci-place
     - ed85587
     - placement from a clean checkout (``make ci``)
     - +12.1
     - 0
     - -10.5 (ideal clocks)
     - not routed
     - not routed
     - 51,462
   * - ci-final
     - 985cb40
     - ECO, fill and GDS from a clean checkout (``make final``)
     - -7.0
     - -9.7
     - +5.8 (FF)
     - 0
     - 0
     - not reported
   * - signoff-route-3
     - 753637c
     - sign-off's slack and electrical checks on final-3
     - func met at SS, TT, FF
     - 0
     - shift -72.4 (SS)
     - 0
     - 0
     - 54,052
   * - final-4
     - 973a021
     - ECO in both modes, fill and GDS, extracted (layout scripts of f864016)
     - +5.0
     - 0
     - +9.6 (FF)
     - 0 (50 edges over the adjusted capacity, free tracks left)
     - 0
     - 54,379
   * - signoff-final-4
     - 973a021
     - sign-off on final-4, every check but gate simulation, power and IR
     - func +8.5 at SS
     - 0
     - func +9.3 (FF), shift +9.3 (FF)
     - 0
     - 0 (DRC on the layout of 6306d69)
     - 54,379

   * - signoff-whole-4
     - 973a021
     - the whole sign-off on final-4 in one run (``--record``), every check passed, the verdict FAIL only
       on four stale open items
     - func +8.5 at SS
     - 0
     - +9.3 (FF), both modes
     - 0
     - 0 beyond the stock rules
     - 54,379
   * - views-4
     - 973a021
     - hand-off views of final-4 (``make views``), each written-out SDC timed against its source
     - func +10.2 at SS (project extraction)
     - 0
     - +9.5 (FF), both modes
     - as final-4
     - as final-4
     - 54,379
   * - checks-final-4
     - 973a021
     - the own checks on final-4 (layers, grid tracks, SLVT, port skew, four-state, scan chains and shift,
       floorplan), every one passed
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 54,379
   * - added-cells-4
     - 973a021
     - cells that final-4 adds to the synthesized netlist, by class, with the hold ends of both modes at
       FF and SS
     - not measured
     - not measured
     - +9.5 (FF), both modes
     - as final-4
     - as final-4
     - 54,379
   * - worst-paths-4
     - 973a021
     - static timing of final-4 with extracted wires, the worst paths and the crossings between core_clk
       and lite_clk (``tools/worst_paths.sh``)
     - func +10.2 at SS (+8.5 on sign-off's extraction)
     - 0
     - +9.5 (FF), both modes (+9.3 on sign-off's extraction)
     - not measured
     - not measured
     - 54,379
   * - hold-fix-1
     - 973a021
     - final with hold repair of missing ends only and the delay cells, ECO hold margin 2 ps; sign-off's
       slack, electrical, corners and parasitics checks
     - func +11.2 at SS
     - 0
     - -3.4 (FF), both modes, 7 ends
     - 0 (25 edges over the adjusted capacity, free tracks left)
     - 0
     - 52,904
   * - hold-fix-2
     - 973a021
     - hold-fix-1 with the ECO's hold margin at 10 ps (6c0c5dc, 7272629); the same four sign-off checks,
       every item passed
     - func +11.2 at SS
     - 0
     - +1.6 (FF), both modes
     - 0 (25 edges over the adjusted capacity, free tracks left)
     - 0
     - not measured
   * - release
     - 973a021
     - ``make signoff`` with the release bars in a clean clone of 1bd7234: SIGNOFF PASS, 31 checks
       passed, every own check passed
     - func +11.2 at SS
     - 0
     - +1.6 (FF), both modes
     - 0 (25 edges over the adjusted capacity, free tracks left)
     - 0 (sign-off's DRC: no marker outside the 15 stock rules)
     - 52,779 (21,178.1 cells, 31,600.8 SRAMs)
   * - hold-cause-D
     - 973a021
     - final, sign-off's slack and electrical checks alone
     - +0.5 at SS
     - 0
     - +7.4 (FF)
     - not counted
     - 0 router violations, sign-off's DRC not run
     - not counted
   * - hold-cause-G
     - 973a021
     - final, the flow of the head, sign-off's slack and electrical checks alone
     - +5.1 at SS
     - 0
     - +4.3 (FF)
     - not counted
     - 0 router violations, sign-off's DRC not run
     - not counted
   * - hold-cause-H
     - 973a021
     - final, the flow of dc39517, sign-off's slack, electrical, placement and routing checks with
       ``--record``
     - +5.1 at SS
     - 0
     - +6.4 (FF; first read as TT)
     - 0 (30 edges over the adjusted capacity, free tracks left)
     - 0 router violations, sign-off's DRC not run
     - 51,718 (20,116.8 cells, 31,600.8 SRAMs)

   * - release-1.1
     - 973a021
     - ``make signoff`` with the release bars in a fresh clone of 44682dd: SIGNOFF PASS, 31 checks
       passed, every own check passed
     - func +5.1 at SS
     - 0
     - +6.4 (FF; first read as TT), both modes
     - 0 (30 edges over the adjusted capacity, free tracks left)
     - 0 (sign-off's DRC: no marker outside the 16 stock rules)
     - 51,718 (20,116.8 cells, 31,600.8 SRAMs)
   * - eco-1.2
     - 973a021 with the release 1.2 patch
     - ECO on the final layout of 1.1, filled, GDS
     - +5.1 (SS)
     - 0
     - +6.4 (FF; first read as TT), both modes
     - incremental, 72 nets rerouted
     - 0 (router); sign-off's DRC in release-1.2
     - 21 cells added to 1.1's
   * - release-1.2
     - 973a021 with the release 1.2 patch
     - ``make signoff`` with the release bars in a fresh clone of 72e144d: the 1.1 layout rebuilt
       (DEF equal to 1.1's release run), the ECO, SIGNOFF PASS on ``mcr_eco``, 32 checks passed with
       frozen, every own check passed
     - func +5.107 at SS
     - 0
     - +6.434 (FF), both modes
     - incremental, 72 nets rerouted
     - 0 (sign-off's DRC: no marker outside the 16 stock rules)
     - 51,720 (20,119 cells, 31,600.8 SRAMs)

The records of the placement runs are in ``place_first_rtl.rst``, sign-off's partial run on final-4 in
``signoff_final.rst``, and the whole sign-off of final-4 in ``signoff_whole.rst``. The hand-off views of
final-4 are recorded in ``views_handoff.rst``, and its own checks in ``final_checks.rst``.

The routed runs are recorded in ``route_first.rst``, and sign-off's checks on final-3 in
``signoff_timing_route3.rst``. From route-1 on, timing is at SS with the built
clock tree and extracted wires, and hold is the worse of SS and FF.

The worst paths of final-4 and the pin skew between ``core_clk`` and ``lite_clk`` that it tolerates are
recorded in ``worst_paths.rst``.

The cells that the layout of final-4 adds to the synthesized netlist are counted in ``added_cells.rst``.

The hold repair change and its two layouts are recorded in ``hold_fix.rst``.

The closure run of ``make signoff`` at e472617 is recorded in ``signoff_closure.rst``, and the time of one
whole CI in ``ci_time.rst``.

The release run, ``make signoff`` with the release bars at 1bd7234, which signed the block off, is
recorded in ``release.rst``, and that of release 1.1 in ``release_1_1.rst``.

The trials that cut the causes of the hold buffers after release 1.0, D, G and H among them, are
recorded in ``hold_causes.rst``, the scan reorder alone in ``scan_restitch.rst``, the flow's extraction against
sign-off's in ``correlation.rst``, and the further DRC draws with the abutting SRAMs in
``drc_windows.rst``.

The ECO of release 1.2 and its checks are recorded in ``eco_blank.rst``, its bench, model and cases in
``eco_bench.rst``, and the GATE.S.1 markers and the abutting SRAMs of the 1.1 layout in
``drc_windows.rst``. The release run of 1.2, with the base's sign-off beside it, is recorded in
``release_1_2.rst``, and its layout pictures are ``mcr_eco_routed.png`` and ``mcr_eco_cells.png``.
