==========================================
Scan chains reordered by clock tree leaf
==========================================

The 16 scan chains are stitched by place after global placement (``flow/scan_stitch.tcl``), before the
clock tree exists. On the release layout 5,212 hold buffers sit on scan links, and the cell count of
``added_cells.rst`` (section "Scan links") found that nearly every buffered link joins flops on two leaf
nets of the clock tree. The skew between two leaves is what asks for the buffers.

``flow/scan_restitch.tcl`` now reorders the chains once the tree is built. It is sourced by the clock
tree stage right after the SRAM clock pins join the tree and before any hold repair. Each chain keeps
its flops, its ports and pin places, and its domain segments with their lockup latches. Within a
segment the flops are grouped by the net on their CLK pin. The groups are visited in nearest neighbour
order on their centres, improved by 2-opt, from the scan input pin or the end of the previous segment,
and the last segment is drawn towards the scan output pin. Each group is walked as a serpentine of
narrow columns, in the orientation that keeps the steps into and out of the group shortest. A synchronizer's two stages
move as one unit. Where a segment's last flop changes, its lockup latch takes that flop's CLK net and
is placed beside it, and the scan output buffer follows the chain's new last flop. Buffers and inverters
of the old links that are left without loads are removed. The stage rewrites ``scan_order.txt`` and
``scan_chains.rpt`` in the flow's reports folder and adds ``scan_restitch.rpt`` with the figures per
chain. ``tools/route.mk`` lists the script among the clock tree stage's inputs.

Commands
========

In a working copy of 5d79902 with the change applied, from the release layout's build, on four cores::

  taskset -c 0-3 nice -n 10 make cts THREADS=6
  taskset -c 0-3 nice -n 10 make final THREADS=6
  python3 scripts/added_cells.py --build build/mcr --no-ends
  taskset -c 0-3 nice -n 10 make check-scan-chains check-scan-shift THREADS=6

The placed database was not rebuilt, so both layouts part at the clock tree stage. Before the run the
clock tree stage's DEF in this build was the same file as the release build's.

Links and wire
==============

The clock tree stage logged::

  [INFO FLW-0874] Scan links across leaves 10589 before, 1517 after (at least 1517).
  [INFO FLW-0875] Scan flop to flop wire 46777 um before, 59516 um after.
  [INFO FLW-0876] Restitched 27503 scan flops, 9 lockup latches, 145 buffers removed.

A link is counted as crossing where two consecutive flops of one domain segment have different CLK
nets. Links through a lockup latch are left out, since they cross domains. The least count is one link
per change of leaf, which every chain reaches. The wire is the sum of the distances between the centres
of consecutive flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Leaf nets
     - Links across leaves, before
     - After
     - Wire before (um)
     - Wire after (um)
   * - 0
     - 159
     - 950
     - 156
     - 2,368
     - 3,742
   * - 1
     - 179
     - 929
     - 176
     - 2,699
     - 4,151
   * - 2
     - 118
     - 970
     - 116
     - 3,115
     - 4,709
   * - 3
     - 118
     - 692
     - 116
     - 2,376
     - 3,707
   * - 4
     - 130
     - 935
     - 128
     - 3,544
     - 5,411
   * - 5
     - 94
     - 729
     - 92
     - 3,169
     - 4,193
   * - 6
     - 101
     - 660
     - 99
     - 2,752
     - 4,050
   * - 7
     - 92
     - 801
     - 91
     - 3,820
     - 3,566
   * - 8
     - 78
     - 424
     - 77
     - 2,461
     - 3,104
   * - 9
     - 79
     - 555
     - 78
     - 3,729
     - 3,386
   * - 10
     - 64
     - 513
     - 63
     - 2,495
     - 3,115
   * - 11
     - 65
     - 443
     - 64
     - 2,226
     - 3,032
   * - 12
     - 61
     - 433
     - 60
     - 3,459
     - 3,613
   * - 13
     - 67
     - 406
     - 66
     - 3,303
     - 3,402
   * - 14
     - 74
     - 703
     - 73
     - 2,661
     - 3,430
   * - 15
     - 63
     - 446
     - 62
     - 2,600
     - 2,904
   * - all
     - 1,542
     - 10,589
     - 1,517
     - 46,777
     - 59,516

Chains 0 to 6, which hold the pixel and register domains, touch the most leaf nets. The flop to flop wire grows by 27%. The
routed wire of the whole layout grows from 1,098,937 um to 1,118,041 um (1.7%), and global routing
counts 43 gcell edges over capacity in its final report against 34. A trial on the release layout's clock tree database,
outside the flow, that tried column counts of one to four in both directions for each group, brought
the scan wire to 54,057 um with the same crossing count. It was not run through the flow.

Hold buffers
============

The hold buffers of each final layout were counted by the stage that added them, with
``scripts/added_cells.py --no-ends``. The release layout's figures are those of ``added_cells.rst``
(section "Release layout"), counted again on the release build.

.. list-table::
   :header-rows: 1

   * - Hold buffers of the final layout
     - Release layout
     - Restitched chains
   * - ending at scan inputs (SI), added at the clock tree stage
     - 1,549
     - 174
   * - the same, added at global routing
     - 411
     - 94
   * - the same, added by the ECO
     - 3,252
     - 422
   * - ending at scan inputs (SI), all
     - 5,212
     - 690
   * - ending at SRAM inputs
     - 4,313
     - 4,316
   * - ending at flop D inputs, directly and through logic
     - 432 and 2,042
     - 387 and 2,058
   * - serving two classes of end
     - 40
     - 13
   * - all hold buffers
     - 12,041
     - 7,466
   * - named ``hold<n>`` in the clock tree stage's DEF
     - 7,660
     - 6,271
   * - final cells without fill, decap and taps
     - 137,052
     - 133,007

At the clock tree stage the hold repair found 3,647 failing ends against 4,945 and inserted 6,010
hold buffers against 7,426. The ECO found 791 failing ends against 3,557 and inserted 837 buffers
against 3,659. Of the 690 SI buffers left, no link was timed one by one on this layout.

The clock tree stage's setup repair had more to do. It began with 1,369 failing ends against 809,
and took 363 s against 153 s. The final layout holds 7,034 cells of logic rebuilt by setup repair
against 5,419. A likely cause, which was not examined, is that the 145 buffers and inverters removed
from the old links had kept SI loads off critical nets, which the new links load directly.

Timing
======

From ``tools/report_stage.tcl`` (functional SDC, placement parasitics at the clock tree stage and
extraction from detailed routing on):

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Release layout
     - Restitched chains
   * - clock tree, setup WNS / TNS at SS
     - -5.3 / -12.8 ps
     - -17.3 / -79.0 ps
   * - clock tree, hold at SS and FF
     - +2.1, -1.1 ps
     - +5.6, -1.5 ps
   * - detailed route, setup at SS, hold at SS and FF
     - +3.3, -1.8, -9.7 ps
     - -1.8, +1.0, -6.3 ps
   * - detailed route, router violations
     - 0
     - 0
   * - ECO, before: hold in shift at SS and FF
     - -174.4, -121.8 ps
     - -174.7, -120.5 ps
   * - ECO, after: setup at SS, hold at SS and FF, both modes
     - +1.9, +14.5, +10.1 ps
     - +0.4, +18.0, +10.1 ps
   * - final: setup WNS / TNS at SS
     - +1.6 / 0 ps
     - +0.4 / 0 ps
   * - final: hold at SS and FF
     - +14.4, +3.6 ps
     - +18.0, +4.0 ps
   * - final: rule check of the finished layout
     - 0
     - 0

The worst setup path at the clock tree stage runs from ``u_warp.last_tile[0]`` to
``u_warp.queue_head`` (-17.3 ps), a functional path whose capture clock arrives 50 ps before its launch
clock. Global routing and the ECO recovered it, and the final layout meets setup by 0.4 ps, 1.2 ps less
than the release layout.

Checks
======

``make check-scan-chains`` passed (16 chains, 27,503 flops, 9 lockup latches, lengths 1,718 to 1,719),
and ``make check-scan-shift`` passed on all 16 chains with no mismatch. The shift simulation took about
15 minutes on one core.

Not checked
===========

The sign-off command was not run on this layout, nor were the floorplan, port skew, grid, SLVT and
four-state checks. The shift simulation takes only the chain lengths from ``scan_order.txt``, and the
check of the chains traces the netlist, so no check compares the flop order in ``scan_order.txt`` with
the netlist. The scan pin places were not compared with the release layout's, although the script
does not move them. The script's own checks were seen to fail once, on the release layout's clock
tree database with one SI pin disconnected, where it stopped on the broken chain. The order was made
for this placement's clock tree, so a change of the tree calls for the stage to run again, which the
stamp of the clock tree stage ensures.
