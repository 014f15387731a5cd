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
     - ``tools/write_spef.tcl``, since replaced by ``flow/extract.tcl``
     - the SPEF of the own checks and views read hold up to 12.6 ps better than sign-off
   * - trial H: a hold pass after the ECO on OpenROAD's extraction, the ECO's hold margin 3 ps in place
       of 12, the final report and the own checks on the same extraction, each SPEF read ahead of the SDC
     - ``tools/eco_hold.tcl``, ``flow/extract.tcl``, ``tools/eco.tcl``, ``tools/report_stage.tcl``,
       ``tools/route.mk``
     - OpenROAD's extraction equals sign-off's, and the ECO's margin had been a pad for the router's
       own extraction (below)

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
     - H
   * - hold buffers, SRAM inputs
     - 4,313
     - 4,316
     - 1,302
     - 1,041
     - 1,034
     - 2,689
     - 1,623
     - 1,395
   * - hold buffers, scan inputs
     - 5,212
     - 690
     - 906
     - 783
     - 772
     - 770
     - 749
     - 463
   * - hold buffers, all
     - 12,041
     - 7,466
     - 5,033
     - 4,709
     - 4,027
     - 5,178
     - 4,200
     - 3,558
   * - cells, fill, decap and taps aside
     - 137,052
     - 133,007
     - 130,483
     - 128,384
     - 127,509
     - 128,348
     - 127,129
     - 126,492
   * - setup WNS at SS, the flow's final report, ps
     - +1.6
     - +0.4
     - -17.1
     - -12.0
     - -1.6
     - +0.5
     - +0.3
     - +5.1

F ended at -42.3 ps of setup in the flow's final report, and its hold buffers were not counted. The
counts of B to H include a few chains that serve two classes of end, which the rows by class leave out.
The flow's final report of H reads OpenROAD's extraction, which equals sign-off's; those of 1.0 to G read
the router's own, which reads setup about 5 to 9 ps lower.

Sign-off's slack and electrical checks alone (``signoff run signoff/mcr.toml --only slack,electrical``)
ran on three of the layouts, and on H with the placement and routing checks and ``--record``:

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
   * - H
     - +5.1 ps
     - +6.4 ps at TT
     - hold: ``u_search_store.u_memory.g_template[1].u_bank.hold_data[12]`` to
       ``u_sram.wdata_q[26]`` of the same bank

In C the launch of the failing paths comes through ``clkbuf_2_0__f_core_clk``, which drives 19 pins and
73.8 fF with a slew of 75 ps after the SRAM buffers joined its net, so the leaf below it takes 71 ps in
place of about 30. The limit of 20 um in G keeps more of the upper nets free of such loads, at the cost
of 589 more SRAM hold buffers than D.

Trial H
=======

G missed the hold goal on the two ``m_axi_rlast`` ends, which the flow had read at 12 ps or more and
sign-off at +4.3 and +5.5 ps. Two causes were found on G's final and ECO layouts, each in a scratch
session of its own:

- The router's extraction and OpenROAD's differ. With the same rules file, the same via resistances,
  ``define_process_corner -ext_model_index 0`` and ``extract_parasitics`` on the same final DEF, the
  router's gave 195.5 pF in all and OpenROAD's 174.5 pF over 134,111 nets. Net by net the router's is
  1.063 times OpenROAD's plus 0.075 fF (least squares), so short nets carry about 25% more and nets over
  10 fF about 5% more. OpenROAD's file, written by ``flow/extract.tcl``, has the same body as sign-off's
  ``SS.spef`` of G byte for byte; only the header's date differs.
- The order of the SPEF and the SDC. The SDC's port delays count from the clock pin of the register
  nearest the mean arrival, chosen when the SDC is read. On G's ECO layout with OpenROAD's file, a
  session that read the SDC first read hold at FF +6.4 ps, and one that read the SPEF first read +3.7 ps
  and the same two ends under 6 ps that sign-off fails. The ECO and the flow's final report read the SDC
  first.

``flow/extract.tcl`` stops unless the platform's ``setRC.tcl`` gives a resistance for each of the six cut
layers. Run once on a copy of the platform whose ``setRC.tcl`` lacked the V6 line, it exited 1 with
"setRC.tcl gave resistances for 5 cut layers, and the stack has 6" and wrote no SPEF.

H adds a hold pass after the ECO (``tools/eco_hold.tcl``). It reads OpenROAD's extraction of the ECO's
layout ahead of the SDC, for the functional and shift scenes at SS and FF, runs ``repair_timing -hold``
with a margin of 7 ps on the ends that miss it, and routes the changed nets again. The ECO itself keeps
3 ps in place of 12. The final report, the own checks and the views read OpenROAD's extraction of the
final layout. Both passes ran from G's routed database in scratch folders before the flow was changed,
on four threads each:

.. list-table:: Hold pass trials on G's routed database, OpenROAD's extraction, SS and FF
   :header-rows: 1

   * - ECO hold margin
     - Hold buffers after the ECO
     - Cells added by the hold pass
     - Hold buffers
     - Hold at FF before and after the pass
     - Setup at SS after
   * - 12 ps (G)
     - 4,195
     - 6
     - 4,201
     - +3.7, +7.4 ps
     - +5.1 ps
   * - 3 ps (H)
     - 3,032
     - 526
     - 3,558
     - -4.3, +7.1 ps
     - +5.1 ps

The flow of commit dc39517 (``make final`` on 6 threads) then built H from the frozen RTL. Up to the ECO
it gave the same figures as G (setup -6.5 ps at SS and hold -4.2 ps at FF before the ECO), after the ECO
those of the trial (3,032 hold buffers), and the hold pass again added 526 cells. The final report gives
setup +5.1 ps at SS and hold +9.1 ps at SS and +7.1 ps at FF, with 126,492 cells.

Sign-off's slack, electrical, placement and routing checks ran on H with ``--record`` (``-j 8``,
``--out build/so-H``), which renewed ``runs/signoff.csv``::

   PASS  placement    4 of 4 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 463 s
   PASS  slack        48 of 48 items passed, 465 s
   PASS  routing      6 of 6 items passed, 847 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=76087 core_area_um2=73688 cell_area_um2=20117 wire_length_um=1.1421e+06
   period_ns=0.714 setup_slack_ns=0.005103 hold_slack_ns=0.006434

The worst hold end is at TT, from ``hold_data[12]`` to ``u_sram.wdata_q[26]`` in bank 1 of the search
store's templates, +6.434 ps. (Correction from the release run of 1.2, ``release_1_2.rst``, and the base's
sign-off beside it: the figure of +6.434 ps is FF's, at the line buffer SRAM input
``u_prefilter.g_line[0].u_buffer.u_macro/wd_in[45]``; the end named here is TT's worst, at +8.776 ps.) The flow repairs at SS and FF only, so no pass aimed at TT, and this end is
0.43 ps above the goal. The two ``m_axi_rlast`` ends are no longer the worst. ``make views checks`` passed
on H: port skew 22.3 ps against 30, 16 scan chains with 10 lockups, and the shift simulation of all 16
chains with no mismatch.

Result
======

The layout of H, which the committed flow builds, keeps 3,558 hold buffers against 12,041 in 1.0 and
4,200 in G, and 126,492 cells against 137,052. Each cause was cut. The scan links across leaves fell
from 10,890 to 1,347 in G, and their hold buffers from 5,212 to 463 in H. The SRAM inputs keep 1,397,
where the macros that the move could not bring ahead of their registers still need delay cells. The
flop D inputs keep 1,698, most on paths from the register file, which now also carry the 30 ps of pin
skew. The rest of G's excess was the ECO's margin of 12 ps, a pad for the router's extraction: H pads to
6 ps on sign-off's own extraction, and 1,379 hold buffers of G's ECO became 742 in H's two passes.

Sign-off's slack check gives H setup +5.1 ps at SS and hold +6.4 ps, at TT, so the hold goal of +6 ps is
met with 0.43 ps to spare. The margin is thin because the flow repairs hold at SS and FF only.

Trials D and G, and the SRAM clock: a macro whose register tree has no net near its pin that comes early
enough keeps its leaf arrival, and a longer branch to an earlier net slows the register tree's upper nets
(A1, C). A branch of its own from a tap buffer kept the same shift of the mean arrival in a session on the
1.0 tree (4.9 against 6.4 ps at SS) and brought the macros only 23 ps ahead, so it was not run through the
flow.

Not checked
===========

- Sign-off ran only its slack and electrical checks on C, D and G, and these with the placement and
  routing checks on H. The whole run of H is the release run of 1.1 (``release.rst``).
- The shift simulation of the chains ran on the layout of the scan order trial (``scan_restitch.rst``)
  and on H, not on G.
- The hold pass times the nets of the cells that it adds without wire until the final extraction; its
  margin has 1 ps for them, which was not measured apart.
- The hold at TT is not repaired by the flow, and no trial tried a third corner in the hold pass.
- The trials differ in more than one setting from C on, and C to G were synthesized and placed again
  with the new SDC, so part of each difference is the placement's.
- The arrival figures of the SRAM move are those of the clock tree stage (placement parasitics, FF).
