==========================
Release run of release 1.3
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 716949a, beside the
project's own checkout so that sign-off found the lock, with ``build`` linked to an empty folder of its
own. It started at 16:27:30 and ended at 19:59:37 UTC on 25 December 2026 (3 h 32 min wall clock), with
the layout on 6 threads and the sign-off on 13. For its first 72 minutes the machine also ran a whole CI
of the same commit in another clean clone at nice 10 (``ci_time.rst``), which slowed the routing check
(6,752 s) and the gate simulations.

The run built the layout from the committed files (synthesis to GDS, 128,743 cells without fill, decap
and taps), whose final DEF equals byte for byte the one that an 8-thread build of the same RTL gave before
the cut. It wrote the hand-off views and ran the own checks beside the sign-off. Every own check passed:

.. code-block:: text

   floorplan check passed
   layers: PASS (0 shapes or references on M8, M9, V7, V8)
   grid_tracks: PASS (every layer within its share, core 321.8 x 229.0 um from mcr.def)
   slvt: PASS (SLVT 0.00% of 128743 instances, limit 25%, netlist mcr.v, top mcr)
   port_skew: PASS (worst port register 15.8 ps from its clock's mean, limit 30 ps)
   reset_fourstate: PASS (10 control outputs known for 400 core cycles after reset)
   SCAN CHAINS PASS 16 chains, 27524 flops, 11 lockup latches
   SCAN PASS 16 chains, 27524 flops
   reset reach: PASS (core_rst_n: 6 synchronizer flops, 54 sequential cells reached, 0 not cleared, 0 in ot

The sign-off printed the verdict below. Notes that run past the line are cut with ``...``.

.. code-block:: text

   signoff 1.6d: mcr (block, asap7); logs in /var/cache/mcr-rel13/signoff
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  structure    7 of 7 items passed, 120 s
           note: latches that are listed: 11
           note: constant outputs that are listed: 9
           note: unread inputs that are listed: 11
   PASS  design       14 of 14 items passed, 138 s
   PASS  bench        17 of 17 items passed, 262 s
           note: the runs took 448 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 298 s
           note: 36 points in constant functions, or in code that constants switch off, are not counted
           note: 4 of 1484 points left out, in mcr_corr_feed: at LANES = 16 the lanes form one row (LAN ...
           note: 1 of 1484 points left out, in mcr_corr_control: state is a six-value enum in three bit ...
           note: 2 of 1484 points left out, in mcr_fit_solver: narrow_index is called only from registe ...
   PASS  grid         7 of 7 items passed, 355 s
   PASS  crossings    6 of 6 items passed, 394 s
           note: declared related, and left to timing where the SDC times them together: core_clk, lite_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossin ...
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  macros       7 of 7 items passed, 564 s
   PASS  equiv        6 of 6 items passed, 725 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]  ...
   PASS  lvs          7 of 7 items passed, 834 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no ...
   PASS  parasitics   3 of 3 items passed, 958 s
   PASS  electrical   13 of 13 items passed, 958 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 967 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        39 of 39 items passed, 967 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  exceptions   3 of 3 items passed, 3048 s
   PASS  clocks       22 of 22 items passed, 3049 s
   PASS  constrained  19 of 19 items passed, 3050 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, lite_rst_n, pix_rst_n
   PASS  sdc          22 of 22 items passed, 3050 s
   PASS  rtl          7 of 7 items passed, 4556 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]  ...
           note: not a full proof: 352 of 86106 compare points rest on 20000 random cycles (u_corr_arra ...
   PASS  routing      6 of 6 items passed, 6752 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 7893 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 75461 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8636 s
           note: survivor 9 (all): rtl/mcr_store_jobs.sv:71: the value after 'older[i][j] <= 1'b0;' inv ...
           note: survivor 109 (control): rtl/mcr_search_store.sv:394: u_search_store.start_take stuck a ...
   PASS  power        5 of 5 items passed, 9518 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything ...
   PASS  ir           2 of 2 items passed, 9719 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M7; VSS over its 18 pin sha ...
   PASS  gatesim      24 of 24 items passed, 10971 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 698 s
           note: the project is over 3 GB, so its copies lack 94 built files of over 1 MB; a fault's ne ...
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_loop_ns=1.0276e+06 bench_fetch_cycles_per_tile=256 bench_bursts_per_tile=33 bench_fet ...
   SIGNOFF PASS mcr: 31 passed; not applicable: frozen, antenna, levels

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - setup at SS, func
     - +5.747 ps
     - +5.107 ps
   * - hold, worst of both modes and all corners
     - +6.454 ps at FF (TT +11.587, SS +15.088)
     - +6.434 ps at FF
   * - static IR drop, worst rail
     - 1.58% (11.07 mV)
     - 1.53%
   * - power of the workload at TT
     - 285.1 mW, 243.0 mW of it in the SRAMs
     - 284.4 mW
   * - cells without fill, decap and taps
     - 128,743
     - 126,513
   * - synthesized cells
     - 112,820
     - 112,976 (1.1's RTL)
   * - wire length
     - 1.121 m
     - 1.142 m (1.1)
   * - DRC markers in stock rules, windows drawn
     - 75,461 in 15 rules, 159 of 792 windows
     - 77,321 in 16 rules
   * - port register skew, worst
     - 15.8 ps
     - 22.3 ps

The fault check caught all seven planted faults: the four bench faults of 1.1 and 1.2, the capture hand-back
of F1 by the midframe run, and the two reset faults by ``make check-reset-reach`` in the copies. The
record check found every main figure within 2% of ``runs/signoff.csv``, which holds the figures of the
runs on the same layout before the cut. The mutant check's survivors are 9 and 109, the same two mutants
as 9 and 108 of 1.2, the second drawn one place later in the changed store RTL; the search store's unit
bench catches both (``mutants.rst``).

Not run
=======

DRC drew 159 of the die's 792 windows, as in every release run. The 75,461 markers lie in 15 rules that
stock blocks break too, and were not judged one by one. CI on an idle machine was not run for 1.3.
