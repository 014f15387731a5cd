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
