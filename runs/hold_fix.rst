=======================================================
Hold repair of missing ends only, with the delay cells
=======================================================

The cell count of final-4 (``added_cells.rst``) found that the layout's hold repairs pad ends that
already meet their margin, ask for margins that sign-off does not, and build every chain of BUFx2 and
BUFx4 because the list of cells not to use bars the HB delay cells. Two runs change those settings and
nothing else, from the same RTL (973a021) and the flow of 3ed5ed7, whose design, constraints and layout
scripts are those of f864016.

hold-fix-1 took the ECO's hold margin from 2 ps. Its layout keeps 8,845 hold buffers in place of 26,418
and 133,856 cells in place of 151,907, and sign-off's setup passes with +11.2 ps at SS against +8.5 ps,
but hold misses at FF in both modes by 3.4 ps on seven ends, because the gap between the flow's
extraction and sign-off's on such ends, measured afterwards, reaches 9.9 ps. hold-fix-2 takes the ECO's
margin from that measurement, 10 ps, and keeps every other setting. Its layout has 137,052 cells, and
sign-off's slack, electrical, corners and parasitics checks pass on it, with setup +11.2 ps at SS and
hold +1.6 ps at FF. The settings of hold-fix-2 are those of commits 6c0c5dc and 7272629. No whole
sign-off has run on that layout.

Settings
========

.. list-table::
   :header-rows: 1

   * - Setting
     - final-4
     - hold-fix-1
     - Reason
   * - hold repair at the clock tree and global route stages (``tools/hold_repair.tcl``)
     - one call of the stock helper, setup and hold together, padding ends that meet
     - the helper split into setup repair, then hold repair of the missing ends only
     - only ends that miss get buffers
   * - ``HOLD_SLACK_MARGIN`` (``flow/config_route.mk``)
     - 3 ps
     - 0
     - the SDC's 8 ps hold uncertainty is the whole margin that sign-off asks
   * - ECO hold margin (``tools/eco.tcl``)
     - 5 ps, padding ends that meet
     - 2 ps in hold-fix-1 and 10 ps in hold-fix-2, missing ends only
     - hold-fix-1 took the 0.3 to 1.6 ps by which the project's extraction read the five worst hold ends
       of final-4 above sign-off's own (``worst_paths.rst``). hold-fix-2 takes the 9.9 ps measured on
       hold-fix-1's SRAM inputs below, because the project extracts once for every corner
   * - HB1xp67 to HB4xp67
     - barred everywhere
     - free in hold repair only, barred again after it
     - HB4xp67 gives 28.6 ps at FF for the area of a BUFx4, which gives 15.5 ps

The list of cells not to use in ``tools/flow.mk`` stays as it was. At the clock tree and global route
stages the hold repair runs with the delay cells freed and bars them again at its end, so the setup and
electrical repairs of those stages keep to the list. The global route stage runs the stock flow's helper
from its own script, so ``tools/hold_repair.tcl`` is given to that stage as ``PRE_GLOBAL_ROUTE_TCL``
(``tools/route.mk``) and defines the helper anew, and ``tools/cts_repair.tcl`` sources the same file. The
ECO's routed repair runs setup, hold and electrical repair in rounds within one command, so the delay
cells are free for the whole command there. In this run its setup repair had nothing to do.

Commands
========

In a clone of 3ed5ed7 with the change applied, on 6 threads beside a whole sign-off on 13 cores::

  nice -n 15 make place THREADS=6
  nice -n 15 make final THREADS=6
  nice -n 15 make check-layers check-grid-tracks check-slvt check-scan-chains THREADS=6
  nice -n 15 signoff run signoff/mcr.toml --only slack,electrical,corners,parasitics -j 2 --out OUT
  python3 scripts/added_cells.py --build build/mcr --no-ends

The synthesized netlist and the placed DEF came out equal byte for byte to those of final-4, so the
layouts part at the clock tree stage. The clock tree stage took 10 minutes, the rest of the flow about
9 minutes.

Stages
======

Each stage's figures come from its own log, the timing lines from ``tools/report_stage.tcl`` (functional
SDC, ``scan_en`` at 0, placement parasitics at the clock tree stage and extraction from detailed routing
on). The repairs themselves time the functional mode with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - final-4
     - hold-fix-1
   * - clock tree, setup repair: ends at the start, worst at the end (after detailed placement)
     - 809, -9.05 ps (-8.85 ps), after passes that followed the hold repair
     - 809, -6.01 ps (-5.27 ps)
   * - clock tree, ends under the hold margin at the start of hold repair
     - 6,104 (margin 3)
     - 4,945 (margin 0)
   * - clock tree, hold buffers inserted
     - 19,602
     - 7,660 (7,426 by the hold repair, 234 by the setup repair)
   * - clock tree, worst hold after the stage (repair's view)
     - +3.29 ps
     - -0.24 ps (+0.27 at the end of the repair, before detailed placement)
   * - clock tree, report at SS: setup WNS / TNS, hold
     - -8.9 / -12.7 ps, +13.1 ps
     - -5.3 / -12.8 ps, +2.1 ps
   * - clock tree, hold at FF (report)
     - -1.5 ps
     - -1.1 ps
   * - global route, gcell edges over the adjusted capacity, before and after the repair
     - 50 and 29, all with free tracks
     - 34 and 25, all with free tracks
   * - global route, setup repair (global route parasitics)
     - -32.4 to +2.4 ps
     - -30.5 to -7.3 ps, 2 ends left
   * - global route, hold ends failing at the start of hold repair
     - 67 (margin 3)
     - 21 (margin 0)
   * - global route, hold buffers inserted
     - 3,934
     - 722 (88 by the hold repair, 634 by the setup repair)
   * - detailed route, router violations
     - 0
     - 0
   * - detailed route, setup at SS, hold at SS and FF
     - +5.2, +14.9, +5.3 ps
     - +3.3, -1.8, -9.7 ps (TNS -95.9 ps at FF)
   * - ECO, before: hold in shift at SS and FF
     - -173.5, -120.5 ps
     - -174.4, -121.8 ps
   * - ECO, ends failing hold when its repair began
     - 28 (margin 5)
     - 410 (margin 2)
   * - ECO, hold buffers inserted
     - 2,917
     - 463 in two rounds
   * - ECO, router violations after
     - 0
     - 0
   * - ECO, after: setup at SS and FF, func
     - +5.2, +172.4 ps
     - +1.9, +167.3 ps
   * - ECO, after: setup at SS and FF, shift
     - +2,199.8, +2,354.5 ps
     - +2,159.4, +2,332.3 ps
   * - ECO, after: hold at SS and FF, both modes
     - +20.7, +9.6 ps
     - +2.2, +2.1 ps
   * - final: setup WNS / TNS at SS
     - +5.0 / 0 ps
     - +1.6 / 0 ps
   * - final: hold at SS and FF
     - +20.7, +9.6 ps
     - +2.2, +2.1 ps
   * - final: slew and capacitance violations
     - 0
     - 0
   * - final: cells without fill, decap and taps
     - 151,907
     - 133,856
   * - final: design area (cells and macros)
     - 54,379 um²
     - 52,904 um²
   * - final: rule check of the finished layout (``tools/check_drc.tcl``)
     - 0
     - 0

The stock helper's one call ran more setup passes after its hold repair at the clock tree stage of
final-4. The split call does not, so that stage ends with the setup of its setup repair, and the global
route stage's repair follows as before. The setup repair of the layout tool also mends hold where its own moves
break it, and inserts hold buffers for that. These stand in the counts above, and they are built of
BUFx cells, because the delay cells are barred during setup repair.

Detailed routing shows hold misses at FF on SRAM data inputs (worst ``wd_in[58]`` of
``g_window[3]``, -9.7 ps) and on pixel FIFO words, which the placement and global route wires had shown
as met. With no margin before routing these ends are left to the ECO, which repaired 410 of them.

Cells
=====

The cells were counted on the final netlist against the synthesized one with ``scripts/added_cells.py``,
without the timer's figures.

.. list-table::
   :header-rows: 1

   * - Class
     - final-4
     - hold-fix-1
   * - hold buffers, ending at SRAM inputs
     - 9,612
     - 4,000
   * - hold buffers, ending at scan inputs (SI)
     - 9,572
     - 2,382
   * - hold buffers, ending at flop D inputs
     - 2,006
     - 389
   * - hold buffers, ending at flop D inputs through logic
     - 4,846
     - 2,039
   * - hold buffers, ending at output ports
     - 23
     - 0
   * - hold buffers whose chain serves ends of two classes
     - 359
     - 35
   * - **hold buffers**
     - **26,418**
     - **8,845**
   * - setup repair buffers and inverters
     - 9,151
     - 8,584
   * - logic rebuilt by setup repair
     - 5,394
     - 5,419
   * - other added cells (``scan_en`` tree, clock trees, port buffers, electrical repair, ties, lockups)
     - 3,170
     - 3,171
   * - **added**
     - **44,133**
     - **26,019**
   * - synthesized cells no longer in the layout
     - -5,247
     - -5,184
   * - **difference over synthesis (113,021)**
     - **38,886**
     - **20,835**
   * - cells of the final layout
     - 151,907
     - 133,856

.. list-table::
   :header-rows: 1

   * - Stage that added the hold buffer
     - SRAM input
     - SI
     - D
     - D through logic
     - Other
     - All, hold-fix-1
     - All, final-4
   * - clock tree
     - 3,743
     - 1,549
     - 346
     - 1,997
     - 25
     - 7,660
     - 19,567
   * - global route
     - 217
     - 411
     - 42
     - 42
     - 10
     - 722
     - 3,934
   * - ECO
     - 40
     - 422
     - 1
     - 0
     - 0
     - 463
     - 2,917

The hold buffers are 3,344 HB4xp67, 1,663 HB1xp67, 1,635 HB3xp67, 1,290 HB2xp67, 561 BUFx2, 316 BUFx4
and 36 BUFx3. Of the 3,330 SRAM input pins 2,443 have hold buffers, 4,029 in all (final-4: 2,917 pins,
9,782 buffers). Of the 27,503 scan links 2,148 have hold buffers, 2,402 in all (final-4: 6,835 links,
9,813 buffers).

Setup and electrical repair placed no delay cell after placement. The 655 HB1xp67 cells of the final
layout that are not hold buffers (398 setup repair buffers, 254 input port buffers, 3 slew buffers) all
stand under the same names in the placed DEF, which is that of final-4. The placement stage's use of them
despite the list was not looked at.

Sign-off timing of hold-fix-1
=============================

Sign-off's slack, electrical, corners and parasitics checks ran on the final layout with their own
extraction::

  signoff run signoff/mcr.toml --only slack,electrical,corners,parasitics -j 2

The run ends with SIGNOFF FAIL, because its slack check failed and the other groups were not run. Its
worst slacks, beside those of the whole sign-off of final-4:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, final-4 (ps)
     - Setup, hold-fix-1 (ps)
     - Hold, final-4 (ps)
     - Hold, hold-fix-1 (ps)
   * - func, SS
     - +8.5
     - +11.2
     - +22.7
     - +4.0
   * - func, TT
     - +136.2
     - +131.8
     - +15.8
     - +0.02
   * - func, FF
     - +187.6
     - +185.7
     - +9.3
     - **-3.4**
   * - shift, SS
     - +2,203.3
     - +2,159.4
     - +22.7
     - +4.0
   * - shift, TT
     - +2,303.7
     - +2,273.9
     - +15.8
     - +0.02
   * - shift, FF
     - +2,357.3
     - +2,332.7
     - +9.3
     - **-3.4**

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2570 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2579 s
   FAIL  slack        46 of 48 items passed, 2585 s
           fail hold/func/FF: -0.003449 ns (at least 0), u_warp.u_buffers.g_buffer[0].g_bank[3].u_sram.addr_q[0]$_DFF_P_/QN
                to u_warp.u_buffers.g_buffer[0].g_bank[3].u_sram.u_macro/addr_in[0]; 7 of 58439 endpoints miss, by 0.01129 ns in all
           fail hold/shift/FF: -0.003449 ns (at least 0), the same path; 7 of 58457 endpoints miss, by 0.01129 ns in all
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2585 s
           note: one set of RC rules serves the slow and the fast corner
   figures: period_ns=0.714 setup_slack_ns=0.011174 hold_slack_ns=-0.003449

Setup passes in every scene, with more slack at SS than final-4 had. Slew and capacitance pass. Hold
fails at FF in both modes.

In func at FF seven ends miss hold, where the ECO's final timing had every end at +2.1 ps or more:

.. code-block:: text

   -3.45 ps  u_warp.u_buffers.g_buffer[0].g_bank[3].u_sram.u_macro/addr_in[0]           (flow +2.59)
   -2.33 ps  u_warp.u_buffers.g_buffer[0].g_bank[3].u_sram.u_macro/wd_in[31]            (flow +3.86)
   -1.64 ps  u_search_store.u_memory.g_window[3].u_bank.hold_data[23]$_DFFE_PP_/SI      (flow +2.48)
   -1.46 ps  u_search_store.u_memory.g_window[1].u_bank.u_sram.rsp_rdata[36]$_DFF_P_/SI (flow +3.01)
   -1.32 ps  u_search_store.u_memory.g_window[3].u_bank.hold_data[22]$_DFFE_PP_/SI      (flow +2.89)
   -0.85 ps  u_warp.u_buffers.g_buffer[0].g_bank[3].u_sram.u_macro/wd_in[28]            (flow +4.72)
   -0.25 ps  u_search_store.u_memory.g_window[1].u_bank.u_sram.u_macro/wd_in[52]        (flow +2.20)

The TT corner, which no repair of the flow times, ends at +0.02 ps on the scan link into
``g_window[3].u_bank.hold_data[23]``, the same link that misses at FF.

Why the ECO margin was too small
================================

The margin of 2 ps rested on the five worst hold ends of final-4, all of them scan links with no cell
between the flops. Without padding, thousands of ends of every class stand near 0, and the gap between the
two extractions is larger on some of them. The final database was timed again in one session of the layout tool
with the flow's own extraction (as the ECO's last report does, functional SDC, the worse of SS and FF),
and each of the 3,710 ends under 10 ps of hold slack in sign-off's func FF report was compared:

.. list-table::
   :header-rows: 1

   * - Ends (sign-off slack under 10 ps, func FF)
     - Count
     - Flow's slack less sign-off's, median (ps)
     - 95%
     - 99%
     - Largest
   * - scan inputs (SI)
     - 3,227
     - +0.53
     - +1.77
     - +3.44
     - +5.36
   * - SRAM inputs
     - 415
     - +1.82
     - +4.49
     - +7.04
     - +9.88
   * - other D inputs
     - 68
     - +1.05
     - +4.17
     - +5.04
     - +5.04

So the flow's extraction reads hold up to about 10 ps too high on an SRAM input and up to about 5 ps on a
scan link. Where the two extractions part on these paths was not traced. A margin of 2 ps covers only
the median of the SRAM inputs. With the flow's extraction, 920 of these ends lie under 6 ps and 3,071
under 10 ps, which bounds how many ends a larger ECO margin would take on.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - ``check-layers``
     - pass, no shape or reference on M8, M9, V7 or V8 in the GDS or the DEF
   * - ``check-grid-tracks``
     - pass, M5 8.82%, M6 8.23%, M7 7.07% (as final-4)
   * - ``check-slvt``
     - pass, no SLVT among 133,856 instances
   * - ``check-scan-chains``
     - pass, 16 chains of 1,718 and 1,719 flops, 27,503 flops, 9 lockup latches

hold-fix-2
==========

hold-fix-2 ran the ECO and the final stage again on hold-fix-1's routed database with the ECO's margin
at 10 ps, in the same clone::

  nice -n 15 make final THREADS=6
  nice -n 15 signoff run signoff/mcr.toml --only slack,electrical,corners,parasitics -j 2
  nice -n 5 make views THREADS=6

The stages up to detailed routing are those of hold-fix-1, since their inputs did not change. The ECO
found 3,557 ends under the margin, inserted 3,637 hold buffers and left no router violation, so the final
layout has 137,052 cells, 14,855 fewer than final-4. By the flow's report of the final layout setup is
+1.6 ps at SS and hold +14.4 ps at SS and +3.6 ps at FF, the last on the input port path from
``m_axi_rdata[93]``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed, 2436 s
   PASS  corners      11 of 11 items passed, 2442 s
   PASS  slack        48 of 48 items passed, 2443 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   figures: period_ns=0.714 setup_slack_ns=0.011164 hold_slack_ns=0.001584
   SIGNOFF PARTIAL mcr (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, final-4 (ps)
     - Setup, hold-fix-2 (ps)
     - Hold, final-4 (ps)
     - Hold, hold-fix-2 (ps)
   * - func, SS
     - +8.5
     - +11.2
     - +22.7
     - +14.1
   * - func, TT
     - +136.2
     - +132.5
     - +15.8
     - +10.3
   * - func, FF
     - +187.6
     - +186.2
     - +9.3
     - +1.6
   * - shift, SS
     - +2,203.3
     - +2,159.3
     - +22.7
     - +14.1
   * - shift, TT
     - +2,303.7
     - +2,273.9
     - +15.8
     - +10.3
   * - shift, FF
     - +2,357.3
     - +2,332.6
     - +9.3
     - +1.6

The worst hold at FF is the input port path from ``m_axi_rdata[93]`` into the tile fill queue, which
the ECO's own scenes did not show under its margin. The corner models that ``make views`` wrote from this
layout are committed in ``views/``; the LEF abstract did not change. The own layer, grid, SLVT and scan
chain checks were those of hold-fix-1, whose layout is the same up to the ECO, and were not run again.

What was not checked
====================

On either layout only sign-off's slack, electrical, corners and parasitics checks ran. Gate simulation, power, IR drop,
DRC, LVS, equivalence, the clocks, crossings and constraint checks and the rest of a whole sign-off were
not run, nor the own port skew, four-state, scan shift and floorplan checks, nor the hand-off views. The
shift simulation matters here, because the scan links lost three quarters of their hold buffers. The SRAM
has a typical view only, so every figure through a macro is an estimate. The change was run once, on one
machine, under load from another run.
