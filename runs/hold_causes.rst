===========================================
Hold buffers removed at their cause, trials
===========================================

Release 1.0 keeps 12,041 hold buffers (``added_cells.rst``, release layout): 4,313 at SRAM inputs, 5,212
at scan inputs and 2,474 at flop D inputs, most of these on paths from the register file's settings into
the core. Each class comes from clock arrival, not from logic. The SRAM asks 50 ps of hold against its
own clock, the scan links join flops on different leaves of the tree, and ``lite_clk`` reaches the
register file about 130 ps (SS) before ``core_clk`` reaches the core. The trials below take each cause
in turn on the frozen RTL (973a021), judged at the clock tree stage and then to the final layout. Every
run used the flow's scripts of its row on 6 threads, with its own build folder.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Change
     - Script
     - Reason
   * - scan chains reordered by leaf net after the clock tree
     - ``flow/scan_restitch.tcl``
     - a link between two leaves carries their skew
   * - SRAM clock buffers fed from higher in the register tree, within 20 um of the macro's clock pin,
       aiming 45 ps ahead of the wrapper registers at FF
     - ``flow/sram_clock_offset.tcl``
     - the macro's 50 ps hold is met by the clock, not by delay cells
   * - one HB2xp67 between the ``lite_clk`` pin and its tree's root
     - ``flow/lite_clock_delay.tcl``
     - about 47 ps (SS) and 25 ps (FF) of the difference between the two trees
   * - 30 ps of pin skew between ``lite_clk`` and ``core_clk`` added to the uncertainty of every path
       between them
     - ``constraints/mcr_func.sdc``
     - the chip may deliver the two pins that far apart, each way
   * - the ECO's hold margin 12 ps in place of 10
     - ``tools/eco.tcl``
     - the block's own 6 ps and 6 ps for the flow's extraction (``correlation.rst``)
   * - vias of the written SPEF at their real resistance
     - ``tools/write_spef.tcl``
     - the SPEF of the own checks and views read hold up to 12.6 ps better than sign-off

Trials
======

.. list-table:: Clock tree stage (the stage's own log and report, placement parasitics)
   :header-rows: 1

   * - Trial
     - SRAM ahead of its registers at FF, ps
     - Ends failing hold, buffers inserted
     - Setup WNS / TNS at SS, ps
   * - release 1.0
     - about 0
     - 4,945, 7,426
     - -5.3 / -12.8
   * - A1, SRAM buffers fed from any height, beside the macro
     - 14 to 71, median 40
     - 3,154, 5,256
     - -43.5 / -1,602.8
   * - A3, the macros on a tree of their own from the pin
     - 14.7 to 31.4, median 22.0
     - 3,894, 5,441
     - -14.2 / -19.9
   * - scan order by leaf alone, on the placement of 1.0
     - about 0
     - 3,647, 6,010
     - -17.3 / -79.0
   * - B, scan order and SRAM buffers within 30 um, on the placement of 1.0
     - -17.3 to 64.9, median 32.2
     - 2,014, 3,694
     - -13.6 / -230.3
   * - C, B with the SDC's 30 ps pin skew, synthesized and placed again
     - -11.5 to 83.3, median 28.5
     - 1,702, 2,992
     - -17.7 / -145.0
   * - D, C with the ``lite_clk`` delay
     - -11.5 to 83.3, median 28.5
     - 1,655, 2,340
     - not reported
   * - E, D aiming 0 ps ahead (the macro level with its registers)
     - -6.3 to 68.4, median 6.7
     - not reported
     - not reported
   * - F, D aiming 55 ps ahead
     - -15.2 to 101.4, median 28.8
     - not reported
     - not reported
   * - G, D with the move limited to 20 um, the flow as committed
     - -10.4 to 75.2, median 24.0
     - not reported
     - not reported

In A1 the branches from the upper nets to the macros slowed those nets, and the mean arrival of
``core_clk`` at SS moved from 310.8 to about 358 ps in a session on the 1.0 tree, so the port paths lost
their budget. Limiting the move to nets that already pass within 30 um of the macro's pin kept that shift
to 6.4 ps. A3 built the macros' own tree from the clock pin, but its wire from the south edge leaves it
only about 20 ps ahead at FF. Rooted on the trunk, the same tree came level with the registers, and the
tree builder's ``-latency_as_skew`` with -60 ps on the macros' pins moved them 19 to 37 ps ahead but
spread the register tree to 69 ps of skew. Neither went further.

.. list-table:: Final layouts (hold buffers counted by ``scripts/added_cells.py --no-ends``)
   :header-rows: 1

   * - Figure
     - 1.0
     - scan order alone
     - B
     - C
     - D
     - E
     - G
   * - hold buffers, SRAM inputs
     - 4,313
     - 4,316
     - 1,302
     - 1,041
     - 1,034
     - 2,689
     - 1,623
   * - hold buffers, scan inputs
     - 5,212
     - 690
     - 906
     - 783
     - 772
     - 770
     - 749
   * - hold buffers, all
     - 12,041
     - 7,466
     - 5,033
     - 4,709
     - 4,027
     - 5,178
     - 4,200
   * - cells, fill, decap and taps aside
     - 137,052
     - 133,007
     - 130,483
     - 128,384
     - 127,509
     - 128,348
     - 127,129
   * - setup WNS at SS, the flow's final report, ps
     - +1.6
     - +0.4
     - -17.1
     - -12.0
     - -1.6
     - +0.5
     - +0.3

F ended at -42.3 ps of setup in the flow's final report, and its hold buffers were not counted. The
counts of B to G include a few chains that serve two classes of end, which the rows by class leave out.

Sign-off's slack and electrical checks alone (``signoff run signoff/mcr.toml --only slack,electrical``)
ran on three of the layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, worst
     - Hold, worst over modes and corners
     - Worst setup path
   * - 1.0 (release run)
     - +11.2 ps
     - +1.6 ps
     - pre-filter FIR product
   * - C
     - -9.4 ps, 9 ends
     - +7.1 ps
     - ``u_warp.u_interp.bottom[36]`` to ``out_data[31]``
   * - D
     - +0.5 ps
     - +7.4 ps
     - ``m_axi_rvalid`` to ``u_warp.u_fetch.beats_outstanding[3]``
   * - G
     - +5.1 ps
     - +4.3 ps at FF
     - hold: ``m_axi_rlast`` to ``u_warp.u_fetch.bursts[1]``, +4.3 and +5.5 ps

In C the launch of the failing paths comes through ``clkbuf_2_0__f_core_clk``, which drives 19 pins and
73.8 fF with a slew of 75 ps after the SRAM buffers joined its net, so the leaf below it takes 71 ps in
place of about 30. The limit of 20 um in G keeps more of the upper nets free of such loads, at the cost
of 589 more SRAM hold buffers than D.

Result
======

The layout of G, which the committed flow builds, keeps 4,200 hold buffers against 12,041 and 127,129
cells against 137,052. Each cause was cut. The scan links across leaves fell from 10,890 to 1,347 and
their hold buffers from 5,212 to 749. The SRAM inputs kept 1,623, where the macros that the move could
not bring ahead of their registers still need delay cells. The flop D inputs kept 1,808, most on paths
from the register file, which now also carry the 30 ps of pin skew.

G misses the hold goal of +6 ps on two ends from the ``m_axi_rlast`` port, which the flow's own
extraction gave at least the ECO's 12 ps, a gap of about 8 ps where the release layout showed at most
2.4 ps on port inputs (``correlation.rst``). Its cause was not traced. D holds +7.4 ps.

The target of at most 4,000 hold buffers is missed by 200, and by 27 in D, whose setup in the flow's own
report is -1.6 ps. What stands in the way is the SRAM clock. A macro whose register tree has no net
near its pin that comes early enough keeps its leaf arrival, and a longer branch to an earlier net slows
the register tree's upper nets (A1, C). A branch of its own from a tap buffer kept the same shift of the
mean arrival in a session on the 1.0 tree (4.9 against 6.4 ps at SS) and brought the macros only 23 ps
ahead, so it was not run through the flow.

Not checked
===========

- Sign-off ran only its slack and electrical checks on C, D and G. No layout of these trials has been
  through a whole run, so power, drop, DRC, the clock checks and the record are open for them.
- The shift simulation of the chains ran on the layout of the scan order trial (``scan_restitch.rst``),
  not on G.
- The trials differ in more than one setting from C on, and C to G were synthesized and placed again
  with the new SDC, so part of each difference is the placement's.
- The arrival figures of the SRAM move are those of the clock tree stage (placement parasitics, FF).
