====================================================
DRC windows and abutting SRAMs of the release layout
====================================================

On ASAP7 the sign-off DRC check runs the flow's KLayout deck on windows of the die, not on the whole
layout. The die of 326.592 x 233.280 um is cut into 33 columns and 24 rows of windows, each
9.897 x 9.720 um, which gives 792 windows. A die of over 36 windows is checked on a fifth of them, so
every run draws 159, and ``--seed`` draws another set. The release run used the default draw, and its
report says only that the deck ran on 159 of the 792 windows. Two more runs of the check alone, with
seeds 1 and 2, widened the coverage and were meant to reach the 16 edges at which SRAMs abut.

All runs are on the release layout. The final DEF of the build used here is equal byte for byte to the
one that the release run judged, and the GDS differs from the release run's in 692 bytes, the date
fields of its headers. The check itself confirms on every run that the GDS holds every wire, via, pin
and cell of the database.

Runs
====

Each run of the check writes the windows that it drew as ``drc/windowN.gds`` in its output folder, with
every shape of the layout that touches the window. The report names no window, so the place of each
was read from those files: every wire and via in a window's file touches that window grown by 0.6 um,
and no other window of the grid. A window is named here by its column from the west edge and its row
from the south edge, both counted from 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows drawn
     - New
     - Drawn so far
     - Share of the die
     - Wall time, 3 threads
     - Result
   * - release run
     - default
     - 159
     - 159
     - 159
     - 20.1%
     - not timed alone
     - PASS, 73,413 stock markers
   * - drc-seed-1
     - 1
     - 159
     - 101
     - 260
     - 32.8%
     - 2,126 s
     - PASS, 77,763 stock markers
   * - drc-seed-2
     - 2
     - 159
     - 76
     - 336
     - 42.4%
     - 1,969 s
     - PASS, 74,459 stock markers

Each seeded run passed its three items (``gds/wires``, ``gds/cells`` and ``deck``, ``ran 258 rules``)
and printed the same notes as the release run, for example for seed 1::

  PASS  drc          3 of 3 items passed, 2126 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
          note: the deck ran on 159 of the die's 792 windows; --seed draws others
          note: 77763 markers lie in 15 rules that stock blocks break too, and are not judged

Every window was to be drawn at least once, and that was not reached: 456 windows were never drawn. A
run takes about 35 minutes on three threads, about 40 s of deck time a window, and the draw favours
windows that hold logic. Of the 223 windows that lie at least 90% on SRAMs, the three runs drew 11,
about 1.6% a window and run, so some hundreds of runs would be needed to draw them all. The
configuration has no key that draws more windows in one run.

.. list-table::
   :header-rows: 1

   * - Windows
     - Count
     - Draws in three runs
     - Draws a window and run
     - Never drawn
   * - logic, under 10% on SRAMs
     - 384
     - 402
     - 0.35
     - 109
   * - partly on SRAMs, 10% to 90%
     - 185
     - 64
     - 0.12
     - 135
   * - on SRAMs, 90% or more
     - 223
     - 11
     - 0.02
     - 212

The map shows the windows drawn, with north at the top: ``R`` the release run, ``1`` seed 1, ``2``
seed 2, ``*`` more than one run and ``.`` none. The SRAM columns stand in rows 6 to 23, and the south
band of logic in rows 0 to 5.

.. code-block:: text

      0         1         2         3
      012345678901234567890123456789012
   23 21..2.....R...22.........*2..R*..
   22 ....**...21....2*............2R..
   21 .*..**.........21..1......R*.*1..
   20 1...**..............*...2**...*..
   19 .*..*R....12..22*...*12..112RR2..
   18 .*..21...1*.R..**...2....1...**..
   17 R...1*...RR....12...2*....*...*..
   16 .R..12..2.*2...*....*2...2*...2..
   15 .*.R*....1*...21*....2....1..11..
   14 *2..1R...R.R..2*..2.....2....**..
   13 ....*..........1....11....*..*...
   12 2R.2R2...2*.....2..R.*........*..
   11 .2R.R2....*....**...R1...R...R...
   10 ....*R....*1...22...*R....*......
    9 1*..1*...2*R...*....R*...*...21..
    8 .*..*......R...*2...R....12..*R..
    7 12..22....R....2....*R....R..2...
    6 2*..R..1R....*.R..121.R2.R.......
    5 ...R.RR**..1.**1*11*.2R...**2..R.
    4 2**1R1.2**.*1R*..R****R..*.R.**.2
    3 *...2*R.*1**21.11**..RR*R2.*12.R.
    2 .1R*RR*.1...2.1*2***R*1...*R*R.R.
    1 1.*2**2*1*12112*R1R1.**2****1.2.*
    0 R..1.*.**222.R1R2R1*2*.R.211.11.R

Markers by rule
===============

Every marker of every run lies in one of the 15 rules that stock blocks break too. The markers file of
each run holds no other rule, and no run has a ``rule/`` item, so none found a marker in any other
rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Release run
     - Seed 1
     - Seed 2
   * - V4.M5.AUX.2
     - 24,544
     - 25,040
     - 24,592
   * - V5.M6.AUX.2
     - 13,859
     - 15,584
     - 14,699
   * - V2.M3.AUX.2
     - 11,430
     - 11,920
     - 11,160
   * - M1.S.2
     - 10,013
     - 10,593
     - 10,074
   * - LIG.S.4-5
     - 8,881
     - 9,425
     - 9,009
   * - M4.S.5
     - 2,621
     - 3,082
     - 2,774
   * - V6.M7.AUX.2
     - 1,211
     - 1,223
     - 1,262
   * - M5.S.5
     - 511
     - 559
     - 541
   * - LIG.LISD.S.7
     - 148
     - 124
     - 132
   * - V0.S.1
     - 98
     - 112
     - 118
   * - M4.S.3
     - 54
     - 68
     - 62
   * - M4.S.4
     - 22
     - 26
     - 26
   * - V1.S.4
     - 12
     - 4
     - 4
   * - LIG.SDT.S.8
     - 6
     - 2
     - 2
   * - GATE.ACTIVE.S.4
     - 3
     - 1
     - 4
   * - total
     - 73,413
     - 77,763
     - 74,459

Abutting SRAMs
==============

The router's rule check of the final layout reports 0 violations and warns that 16 pairs of abutting
macros have pins or obstructions that meet or come close. The SRAMs of a column stand 0.288 um apart,
so no pair is in a column. The pairs lie on the four lines where the columns of two groups stand back
to back, four pairs on each: the east line buffer column against the first window column, the second
column of each window pair against the first of the next, and the last window column against the
template column.
The west SRAM of each pair is placed R0, with its pins on its west edge, and the east SRAM MY, with its
pins on its east edge, so the shared edge carries no signal pin.

.. list-table::
   :header-rows: 1

   * - West SRAM (R0)
     - East SRAM (MY)
     - Shared edge x (um)
     - Edge y (um)
     - Windows on the edge
     - Drawn by
   * - ``u_prefilter.g_line[4].u_buffer.u_macro``
     - ``u_search_store.u_memory.g_window[0].u_bank.u_sram.u_macro``
     - 75.872
     - 189.120 to 231.120
     - column 7, rows 19 to 23
     - none
   * - ``u_prefilter.g_line[5].u_buffer.u_macro``
     - ``u_search_store.u_memory.g_window[1].u_bank.u_sram.u_macro``
     - 75.872
     - 146.832 to 188.832
     - column 7, rows 15 to 19
     - none
   * - ``u_prefilter.g_line[6].u_buffer.u_macro``
     - ``u_search_store.u_memory.g_window[2].u_bank.u_sram.u_macro``
     - 75.872
     - 104.544 to 146.544
     - column 7, rows 10 to 15
     - none
   * - ``u_prefilter.g_line[7].u_buffer.u_macro``
     - ``u_search_store.u_memory.g_window[3].u_bank.u_sram.u_macro``
     - 75.872
     - 62.256 to 104.256
     - column 7, rows 6 to 10
     - (7, 6) seed 1
   * - ``u_search_store.u_memory.g_window[4].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[8].u_bank.u_sram.u_macro``
     - 128.928
     - 189.120 to 231.120
     - column 13, rows 19 to 23
     - none
   * - ``u_search_store.u_memory.g_window[5].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[9].u_bank.u_sram.u_macro``
     - 128.928
     - 146.832 to 188.832
     - column 13, rows 15 to 19
     - (12, 18) release run, with the edge 0.27 um outside the window, in its 0.6 um margin
   * - ``u_search_store.u_memory.g_window[6].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[10].u_bank.u_sram.u_macro``
     - 128.928
     - 104.544 to 146.544
     - column 13, rows 10 to 15
     - none
   * - ``u_search_store.u_memory.g_window[7].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[11].u_bank.u_sram.u_macro``
     - 128.928
     - 62.256 to 104.256
     - column 13, rows 6 to 10
     - (13, 6) release run and seed 2
   * - ``u_search_store.u_memory.g_window[12].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[16].u_bank.u_sram.u_macro``
     - 181.984
     - 189.120 to 231.120
     - column 18, rows 19 to 23
     - none
   * - ``u_search_store.u_memory.g_window[13].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[17].u_bank.u_sram.u_macro``
     - 181.984
     - 146.832 to 188.832
     - column 18, rows 15 to 19
     - none
   * - ``u_search_store.u_memory.g_window[14].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[18].u_bank.u_sram.u_macro``
     - 181.984
     - 104.544 to 146.544
     - column 18, rows 10 to 15
     - (18, 14) seed 2
   * - ``u_search_store.u_memory.g_window[15].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_window[19].u_bank.u_sram.u_macro``
     - 181.984
     - 62.256 to 104.256
     - column 18, rows 6 to 10
     - (18, 6) seed 1
   * - ``u_search_store.u_memory.g_window[20].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_template[0].u_bank.u_sram.u_macro``
     - 235.040
     - 189.120 to 231.120
     - column 23, rows 19 to 23
     - none
   * - ``u_search_store.u_memory.g_window[21].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_template[1].u_bank.u_sram.u_macro``
     - 235.040
     - 146.832 to 188.832
     - column 23, rows 15 to 19
     - none
   * - ``u_search_store.u_memory.g_window[22].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_template[2].u_bank.u_sram.u_macro``
     - 235.040
     - 104.544 to 146.544
     - column 23, rows 10 to 15
     - none
   * - ``u_search_store.u_memory.g_window[23].u_bank.u_sram.u_macro``
     - ``u_search_store.u_memory.g_template[3].u_bank.u_sram.u_macro``
     - 235.040
     - 62.256 to 104.256
     - column 23, rows 6 to 10
     - (23, 6) seed 2

The edges lie in 72 windows (columns 7, 13, 18 and 23, rows 6 to 23). Five of them were drawn, four in
row 6, which holds the lowest 5.8 um of a 42 um edge, and one in row 14. One more window holds an
edge in its margin. Six of the 16 edges were seen by the deck, each over 6 to 11 um of its length, and
the other ten never were.

The same shapes meet at all 16 edges, because the obstructions and supply pins of the SRAM's abstract
are symmetric about its vertical centre line and the two SRAMs of a pair stand at the same height. The
abstract's obstructions cover its whole outline on M1 to M4. Its 55 VDD and 55 VSS pins are M4 bars
0.096 um high that stop 0.048 um short of both side edges, and its 139 signal pins are 0.024 um squares
on M4 at its pin edge.

.. list-table::
   :header-rows: 1

   * - Shapes that face each other
     - Layer
     - Distance (um)
   * - obstructions of the two SRAMs
     - M1, M2, M3, M4
     - 0, along the whole 42 um edge
   * - VDD pin ends of the two SRAMs, at the same height
     - M4
     - 0.096, same net
   * - VSS pin ends of the two SRAMs, at the same height
     - M4
     - 0.096, same net
   * - supply pin end to the other SRAM's obstruction
     - M4
     - 0.048
   * - nearest signal pin to the shared edge
     - M4
     - 16.696

The technology's M4 spacing is 0.024 um and its end-to-end spacing 0.040 um, and the deck's M4.S.2
asks for 40 nm between M4 ends. The final GDS holds no SRAM layout, since the SRAM cell is empty, and
within 0.1 um of the 16 edges it holds no shape on M1 to M4, only M5 to M7 wires and vias that cross
the SRAMs. In a window that the deck runs on, the sign-off draws the SRAM's LEF pins, and the facing
supply pins stand as listed above. The M4 shapes at the edge in window (7, 6) of seed 1, in um::

  59.200 62.256 75.824 62.352    u_prefilter.g_line[7], VSS
  75.920 62.256 92.544 62.352    g_window[3], VSS

No marker of any run lies on the M1 to M4 shapes of an edge. Within 0.5 um of the 16 edges there are
14 markers in the release run, 30 in seed 1 and 25 in seed 2, all in the via rules V4.M5.AUX.2,
V5.M6.AUX.2 and V6.M7.AUX.2, on the supply straps and their vias that cross the SRAMs. These rules
mark the straps all over the die (24,544 V4.M5.AUX.2 markers in the release run). The nearest are
V5.M6.AUX.2 markers of seed 1 at x 181.968 to 181.992, over the edge between ``g_window[15]`` and
``g_window[19]``, on M6 above the SRAMs' obstructions.

Conclusion
==========

The warning is harmless for this layout, and ``flow/macros.tcl`` needs no change of the SRAM spacing.
At each of the 16 edges only the abstract's obstructions meet, the shapes that face each other are
supply pins of the same net, 0.096 um apart against a 0.040 um rule, and no signal pin is within
16.7 um of the edge. The release run's routing check, which traces shorts into the obstructions of an
SRAM with no GDS, passed. The DRC windows on six of the edges, (7, 6) and (18, 6) of seed 1, (13, 6),
(18, 14) and (23, 6) of seed 2 and (12, 18) of the release run, drew both SRAMs' supply pins and found
no marker in M1 to M4.

That rests on the abstract. The DRC deck has seen 6 of the 16 edges, over 6 to 11 um of their 42 um,
and the SRAM has no layout in the GDS. A memory with a drawn layout would need its own
abutment rule checked at these edges. If that rule asks for a gap, it goes into ``flow/macros.tcl``
after the last column of the line buffers and of each window pair, and the core width that the four
gaps take comes out of the channel shares.

Commands
========

The checks ran one at a time from the root of the checkout, each in an output folder of its own::

  nice -n 10 signoff run signoff/mcr.toml --only drc --seed 1 -j 3 --out build/drc-seed-1
  nice -n 10 signoff run signoff/mcr.toml --only drc --seed 2 -j 3 --out build/drc-seed-2

The windows, their places and the markers near the edges were read from ``drc/windowN.gds`` and
``drc/violations.txt`` of each run with KLayout's Python module, the release run's from its own output
folder, and the SRAM geometry from ``fakeram_256x64.lef`` of the build's platform and the final DEF.

Not checked
===========

- 456 of the 792 windows were never drawn, among them 67 of the 72 windows on the abutting edges.
  Drawing every window was the aim of these runs, and it is not met.
- The deck never ran on the SRAMs' own layout, which does not exist. Only their LEF pins are drawn.
- The windows' places are read from the shapes in each window's file, since the report does not list
  them.
- LVS and the routing check were not run again. The routing result is the release run's.

GATE.S.1 on the release 1.1 layout
==================================

The release run of 1.1 (44682dd) listed 77,294 stock markers in 16 rules, where the release run of 1.0
(1bd7234) listed 73,413 in 15. Counted by rule in the ``drc/violations.txt`` of each run, the new rule is
GATE.S.1, with 33 markers, and every other rule of the 1.1 list is also in the 1.0 list. Both runs used the
same deck file, and its line for the rule equals the one in the platform's ``asap7.lydrc``::

  gate.space(100.nm, projection).polygons.not(fin).without_bbox_width(34.nm).sized(0,10.nm).output("GATE.S.1", "GATE.S.1 : Exact horizontal GATE pitch : 54nm")

The rule marks each band between facing GATE edges that are less than 100 nm apart, except bands exactly
34 nm wide, which is the space at the 54 nm pitch. The fins are cut out of the band and the rest is grown
by 10 nm up and down, so a band across one row gives 11 markers.

The 33 markers are three such bands in ``ROW_60`` (y 18.360 to 18.630 um). That row is the last one below
the keep-out of ``g_window[24]``, the window SRAM in the south band (at x 235.040, y 19.968 um), so no row
lies above it and the gate ends are bare. At each band a middle gate ends 0.5 to 1.5 nm lower than its two
neighbours, because the kit's cells end their gates at different heights. Measured from the cell's base,
most logic cells run them to 0.2755 um, fillers and decaps to 0.275 um, and AO332x1 and OA332x1 end the
edge gate at their origin at 0.2735 um. Past the short end the two outer gates face each other 88 nm
apart, and the check reports the whole band between them, although every gate stands on the 54 nm pitch.
Where the row above holds cells, their gates continue each column and hide the step. No metal takes part,
and none of the cells is a hold buffer.

.. list-table::
   :header-rows: 1

   * - Band x (um)
     - y (um)
     - Cells west, middle and east
     - Bare edge
     - Window
     - 1.1 list
   * - 242.551 to 242.639
     - 18.340 to 18.645
     - ``_158967_`` (AO332x1, FN), its short edge gate, ``rebuffer12960`` (INVx8)
     - keep-out of ``g_window[24]``
     - (24, 1)
     - 11
   * - 250.651 to 250.739
     - 18.340 to 18.646
     - ``_158971_`` (AO21x1), FILLERxp5, ``_158977_`` (AO21x1)
     - keep-out of ``g_window[24]``
     - (25, 1)
     - 11
   * - 251.029 to 251.117
     - 18.340 to 18.646
     - ``_158977_`` (AO21x1), FILLERxp5, ``rebuffer6692`` (BUFx12f)
     - keep-out of ``g_window[24]``
     - (25, 1)
     - 11
   * - 193.681 to 193.769
     - 60.730 to 61.035
     - ``_190063_`` (OA332x1, S), its short edge gate, FILLERxp5
     - keep-out of ``g_window[19]``
     - (19, 6)
     - not drawn
   * - 41.779 to 41.867
     - 230.830 to 231.135
     - ``_132926_`` (AO332x1, S), its short edge gate, ``_174625_`` (INVxp33)
     - north core edge
     - (4, 23)
     - not drawn

The cells are those of the final DEF of a build of the 1.1 layout from the project's checkout. Its DEF
equals the release run's byte for byte, and its GDS differs only in 704 bytes of the date fields of the
library and cell headers. The windows are counted on the 1.1 grid, whose columns are 9.884 um wide. The
rule was also run alone with KLayout's Python module, written from the deck's line. On the clip of window
(25, 1) it gives the same 28 markers as that window's marker database. With the two filler gates of that
clip raised by 0.5 nm, or with a row of gates added above it, the 22 markers of row 60 go. Run flat on the
whole final GDS, it finds the five bands above on the 1.1 layout and no marker on the 1.0 layout (about
690 s each on one thread).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - stock rules in the release run's list
     - 15
     - 16
   * - GATE.S.1 markers in that list
     - 0
     - 33
   * - GATE.S.1 markers in the window databases, margins included
     - 507
     - 567
   * - GATE.S.1 markers of the rule alone on the whole layout
     - 0
     - 55

The 33 of the list are exactly the GATE.S.1 markers of the window databases that lie inside their own
window. The other 534 markers of 1.1, and all 507 of 1.0, lie in the 0.6 um margins, where the windows
cut the gates. The whole layouts hold only 55 and 0, so those margin markers come from the cut.

The 1.0 release run drew windows (24, 1) and (25, 1) as well, and found nothing, because the 1.0 layout
has no such band. There, row 60 below ``g_window[24]`` held mostly decaps and fillers, which end their
gates level. In 1.1 the placement differs, since the netlist, the outline and the clock tree and hold
stages all changed, and logic cells now stand in the last rows beside the keep-outs. Which change put each
cell there was not traced. Sign-off does not judge the rule, and the layout was not changed.

Not checked:

- The two bands at (19, 6) and (4, 23) were never drawn by sign-off, and only the rule's own run above
  found them.
- The other 15 stock rules were not run on the whole layout.
- The design rule manual was not read on whether a step of 0.5 to 1.5 nm at a bare gate end breaks the
  pitch rule. The step comes from the kit's own cells.

Abutting SRAMs on the release 1.1 layout
========================================

The 1.1 layout was read from the same build as above. The router's rule check of that final layout
(``final/drc.log``) reports 0 violations and gives the same warning as on 1.0, that 16 pairs of abutting
macros have pins or obstructions that meet or come close, first ``g_line[4]`` and ``g_window[0]``. The
release run's own ``final/drc.log`` has the same lines. The warning comes from this check alone. The
detailed routing log of the route stage ends at 0 violations, the ECO and hold ECO logs end their routing
at 0, their rule reports are empty, and none of these logs mentions abutting macros.

The warning names only the first pair, so the pairs were read from the macro placement of the 1.1 final
DEF as SRAMs whose east edge meets the west edge of another over the same height. There are exactly 16,
the same pairs at the same edges as on 1.0. The west SRAM of each pair is placed N, with its pins on its
west edge, and the east SRAM FN, with its pins on its east edge. From north to south the four pairs of a
line stand at y 189.120 to 231.120, 146.832 to 188.832, 104.544 to 146.544 and 62.256 to 104.256 um. The
line buffers are ``u_prefilter.g_line[n].u_buffer.u_macro`` and the store SRAMs
``u_search_store.u_memory.g_window[n].u_bank.u_sram.u_macro`` and ``...g_template[n]...``.

.. list-table::
   :header-rows: 1

   * - Edge x (um)
     - West SRAMs, north to south
     - East SRAMs, north to south
     - Windows on the edge
     - Drawn by the 1.1 release run
   * - 75.872
     - ``g_line[4]`` to ``g_line[7]``
     - ``g_window[0]`` to ``g_window[3]``
     - column 7, rows 6 to 23
     - none
   * - 128.928
     - ``g_window[4]`` to ``g_window[7]``
     - ``g_window[8]`` to ``g_window[11]``
     - column 13, rows 6 to 23
     - (13, 6) on ``g_window[7]`` and ``g_window[11]``, and (12, 18), with the edge of ``g_window[5]`` and
       ``g_window[9]`` 0.44 um outside it, in its margin
   * - 181.984
     - ``g_window[12]`` to ``g_window[15]``
     - ``g_window[16]`` to ``g_window[19]``
     - column 18, rows 6 to 23
     - none
   * - 235.040
     - ``g_window[20]`` to ``g_window[23]``
     - ``g_template[0]`` to ``g_template[3]``
     - column 23, rows 6 to 23
     - none

The set is unchanged although the outline moved. The synthesized netlist of 1.1 is smaller (112,683 cells
and 17,072.159 um², against 112,976 and 17,122.008 um², in the outline figures of the two builds), and the
outline script sets the core width in steps of 0.432 um, so the core went from 322.272 to 321.840 um. The
macro placement script shares the spare width out in the same steps. The pre-filter and template channels
each lost 0.43 um (20.48 to 20.05 and 18.32 to 17.89 um) and the west strip gained 0.43 um (19.79 to
20.22 um). The west line buffer column therefore moved 0.432 um east (21.952 to 22.384 um) and both tile
buffer columns 0.432 um west (270.080 to 269.648 and 307.712 to 307.280 um). The other 33 SRAMs, among them
all 32 of the pairs, kept their places. The script stands the columns of two groups back to back with no
channel, so the four lines of pairs remain wherever the channel widths fall.

Of the 16 edges, the 1.1 release run drew the lowest 5.8 um of one (window (13, 6), y 62.256 to
68.040 um) and held a second in a window's margin. These are the places that the 1.0 release run drew on
the edges, since 143 of the 159 windows fell on the same places of the grid in both runs. In window
(13, 6) the M4 supply pins of the two SRAMs end at x 128.880 and 128.976 um, 0.096 um apart, as on 1.0.
Within 0.5 um of the 16 edges the 1.1 list holds 13 markers, 12 in V4.M5.AUX.2 and one in V5.M6.AUX.2,
all at x 128.425 to 128.449 um and y 175.668 to 184.140 um. They lie on the strap vias over
``g_window[5]``, 0.48 um west of its edge with ``g_window[9]``. The 1.0 list holds the same 13 and one more
V5.M6.AUX.2 marker in window (13, 6). The marker databases of both windows hold no marker in M1 to M4 near
an edge, margins included.

The finding for 1.0 therefore stands on 1.1. The same shapes meet at the same 16 edges, and the warning is
harmless for this layout. The deck has seen less of the edges than in the three runs on 1.0.

Not checked:

- 14 of the 16 edges were never drawn on 1.1, and no run with another seed was made on the 1.1 layout.
- The SRAMs have no layout in the GDS, so only their LEF pins were checked, as on 1.0.
- Why the 1.1 netlist synthesized 293 cells fewer from the frozen RTL was not traced.
