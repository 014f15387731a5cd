==========================
Release run of release 1.1
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 44682dd, beside the project's
own checkout so that sign-off found the lock, with ``build`` linked to an empty folder of its own. It
started at 09:09 and ended at 12:05 (2 h 56 min wall clock, 15.9 GB peak), with the layout on 6 threads and
the sign-off on 13. The machine also ran a ``make route-pictures`` on two cores for part of it.

A first start of the same commit, from a clone in another folder, was stopped after 50 minutes: there
sign-off found no lock beside the checkout and gave ``N/A lock``, which a release can't rest on.

The run rebuilt the block from the committed files. Its final DEF equals byte for byte the one that the
flow of dc39517 built for trial H (``hold_causes.rst``). It wrote the hand-off views, passed every own check
(layers, grid tracks, SLVT, port skew 22.3 ps against 30, four-state reset, 16 scan chains with 10
lockups, the shift simulation of all 16 chains) and sign-off printed the verdict below. Notes that run past
the line are cut with ``...``, and the notes of the rtl check that list outputs and compare points are
left out.

.. code-block:: text

   signoff 1.6d: mcr (block, asap7); logs in build/signoff
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 27 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 73 s
           note: latches that are listed: 10
           note: constant outputs that are listed: 9
           note: unread inputs that are listed: 11
   PASS  design       14 of 14 items passed, 85 s
   PASS  bench        17 of 17 items passed, 141 s
           note: the runs took 221 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 172 s
           note: 36 points in constant functions, or in code that constants switch off, are not counted
           note: 4 of 1477 points left out, in mcr_corr_feed: at LANES = 16 the lanes form one row (LANES_Y = 1 ...
           note: 1 of 1477 points left out, in mcr_corr_control: state is a six-value enum in three bits, reset ...
           note: 2 of 1477 points left out, in mcr_fit_solver: narrow_index is called only from register_value  ...
   PASS  crossings    6 of 6 items passed, 207 s
           note: declared related, and left to timing where the SDC times them together: core_clk, lite_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 500 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device  ...
   PASS  equiv        6 of 6 items passed, 555 s
           note: compared only with scan_en = 0
   PASS  electrical   13 of 13 items passed, 606 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 614 s
   PASS  corners      11 of 11 items passed, 618 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        48 of 48 items passed, 620 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  macros       7 of 7 items passed, 999 s
   PASS  exceptions   3 of 3 items passed, 2140 s
   PASS  constrained  19 of 19 items passed, 2142 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, lite_rst_n, pix_rst_n
   PASS  clocks       22 of 22 items passed, 2142 s
   PASS  sdc          22 of 22 items passed, 2142 s
   PASS  rtl          7 of 7 items passed, 2950 s
           note: compared only with scan_en = 0
   PASS  routing      6 of 6 items passed, 4762 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        5 of 5 items passed, 6050 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so pow ...
   PASS  drc          3 of 3 items passed, 6200 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 77294 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 6297 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M7; VSS over its 18 pin shapes on M7
   PASS  mutants      2 of 2 items passed, 6839 s
           note: survivor 9 (all): rtl/mcr_store_jobs.sv:71: the value after 'older[i][j] <= 1'b0;' inverted in ...
           note: survivor 108 (control): rtl/mcr_search_store.sv:381: u_search_store.start_take stuck at 1 as t ...
   PASS  gatesim      24 of 24 items passed, 9568 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 256 s
           note: the project is over 3 GB, so its copies lack 94 built files of over 1 MB; a fault's needs = [p ...
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_loop_ns=1.0276e+06 bench_fetch_cycles_per_tile=256 bench_bursts_per_tile=33 bench_fetch_beats ...
   SIGNOFF PASS mcr: 31 passed; not applicable: frozen, antenna, levels

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run of 1bd7234)
     - 1.1 (this run)
   * - worst setup slack, func at SS
     - +11.2 ps
     - +5.1 ps
   * - worst hold slack, both modes, SS, TT and FF
     - +1.6 ps at FF
     - +6.4 ps at TT (goal +6 ps met, ``goals`` 3 of 3); corrected by the release run of 1.2: the
       figure is FF's, at an SRAM input, and TT's worst is +8.8 ps (``release_1_2.rst``)
   * - cells, fill, decap and taps aside
     - 137,052
     - 126,492
   * - hold buffers (``scripts/added_cells.py --no-ends``)
     - 12,041
     - 3,558
   * - cell area, die area
     - 21,178 um2, 76,187 um2
     - 20,117 um2, 76,087 um2 (326.160 x 233.280 um)
   * - wire length
     - 1.101 m
     - 1.142 m
   * - power of the workload at TT
     - 286.1 mW
     - 284.4 mW: 242.9 mW in the SRAMs (their Liberty power and 1.5 mW each), 26.6 mW sequential,
       12.7 mW clock, 2.2 mW combinational
   * - static IR drop, VDD and VSS
     - 1.17%, 1.53%
     - 1.35%, 1.53%
   * - DRC markers outside the stock rules
     - 0, 73,413 in 15 stock rules
     - 0, 77,294 in 16 stock rules (159 of 792 windows)
   * - coverage, lines and branches
     - 99.73%, 99.31%
     - 99.73%, 99.31%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 9 and 108 again)

The DRC deck counts its stock markers in 16 rules where the release run of 1.0 counted 15. Which rule is
new was not looked up; sign-off does not judge these rules, and it found no marker outside them.
