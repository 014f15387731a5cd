==========================
Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 72e144d, beside the
project's own checkout so that sign-off found the lock, with ``build`` linked to an empty folder of its
own. It started at 20:50:18 and ended at 23:18:50 UTC on 24 December 2026 (2 h 29 min wall clock), with
the layout on 6 threads and the sign-off on 13. For its first 37 minutes the machine also ran a whole CI
in another clean clone at nice 10 (``ci_time.rst``), and from 21:52 the 1.1 layout's own sign-off at
nice 19 on 6 threads (below).

The run built the 1.1 layout from the committed files; its final DEF passed ``sha256sum -c
eco/base_def.sha256``, so it equals byte for byte the one that the release run of 1.1 signed off. It
then patched the copies of the RTL, bench and model, synthesized the patched RTL, made the ECO on the
1.1 database (19 cells in the place step, 2 hold buffers in the repair step, none in the hold step, 28
fill cells removed and 31 added), wrote the hand-off views from the ECO database, and ran the own checks
on the ECO layout beside the sign-off. Every own check passed:

.. code-block:: text

   build/mcr/final/mcr.def: OK
   floorplan check passed
   layers: PASS (0 shapes or references on M8, M9, V7, V8)
   grid_tracks: PASS (every layer within its share, core 321.8 x 229.0 um from mcr.def)
   slvt: PASS (SLVT 0.00% of 126513 instances, limit 25%, netlist mcr.v, top mcr)
   port_skew: PASS (worst port register 22.3 ps from its clock's mean, limit 30 ps)
   reset_fourstate: PASS (10 control outputs known for 400 core cycles after reset)
   SCAN CHAINS PASS 16 chains, 27506 flops, 10 lockup latches
   SCAN PASS 16 chains, 27506 flops

The sign-off printed the verdict below. Notes that run past the line are cut with ``...``.

.. code-block:: text

   signoff 1.6d: mcr_eco (block, asap7); logs in build/signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  structure    7 of 7 items passed, 72 s
           note: latches that are listed: 10
           note: constant outputs that are listed: 9
           note: unread inputs that are listed: 11
   PASS  grid         7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  bench        17 of 17 items passed, 292 s
           note: the runs took 251 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     7 of 7 items passed, 294 s
           note: 36 points in constant functions, or in code that constants switch off, are not counted
           note: 4 of 1481 points left out, in mcr_corr_feed: at LANES = 16 the lanes form one row (LANES_Y ...
           note: 1 of 1481 points left out, in mcr_corr_control: state is a six-value enum in three bits, r ...
           note: 2 of 1481 points left out, in mcr_fit_solver: narrow_index is called only from register_va ...
   PASS  frozen       5 of 5 items passed, 433 s
   PASS  macros       7 of 7 items passed, 456 s
   PASS  crossings    6 of 6 items passed, 479 s
           note: declared related, and left to timing where the SDC times them together: core_clk, lite_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]]  ...
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 681 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no dev ...
   PASS  electrical   13 of 13 items passed, 774 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 777 s
   PASS  corners      11 of 11 items passed, 781 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        48 of 48 items passed, 782 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  equiv        6 of 6 items passed, 1945 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and  ...
   PASS  exceptions   3 of 3 items passed, 2335 s
   PASS  constrained  19 of 19 items passed, 2335 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, lite_rst_n, pix_rst_n
   PASS  clocks       22 of 22 items passed, 2335 s
   PASS  sdc          22 of 22 items passed, 2336 s
   PASS  routing      6 of 6 items passed, 4538 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        5 of 5 items passed, 4960 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so ...
   PASS  ir           2 of 2 items passed, 5366 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M7; VSS over its 18 pin shapes  ...
   PASS  rtl          7 of 7 items passed, 6145 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and  ...
           note: not a full proof: 340 of 86053 compare points rest on 20000 random cycles (u_corr_array.la ...
   PASS  drc          3 of 3 items passed, 6191 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 77321 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6578 s
           note: survivor 9 (all): build/mcr_eco/src/rtl/mcr_store_jobs.sv:71: the value after 'older[i][j] ...
           note: survivor 108 (control): build/mcr_eco/src/rtl/mcr_search_store.sv:381: u_search_store.star ...
   PASS  gatesim      24 of 24 items passed, 7552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 248 s
           note: the project is over 3 GB, so its copies lack 117 built files of over 1 MB; a fault's needs ...
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_loop_ns=1.0276e+06 bench_fetch_cycles_per_tile=256 bench_bursts_per_tile=33 bench_fetch_b ...
   SIGNOFF PASS mcr_eco: 32 passed; not applicable: antenna, levels

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release run of 44682dd)
     - 1.2 (this run)
   * - worst setup slack, func at SS
     - +5.1 ps
     - +5.107 ps, ``u_warp.u_interp.bottom[37]`` to ``out_data[31]``
   * - worst hold slack, both modes, SS, TT and FF
     - +6.434 ps
     - +6.434 ps at FF, ``u_prefilter.g_line[0].u_buffer.wdata_q[45]`` to its SRAM's ``wd_in[45]``;
       TT +8.776 ps, SS +9.086 ps
   * - frozen
     - not applicable
     - 5 of 5; 21 cells added, 0 moved, 0 removed, 0 resized, 72 nets routed again
   * - goals
     - 3 of 3
     - 6 of 6: hold +6.434 ps (at least 6), cells added 21 (at most 250), moved 0, removed 0, bench
       loop 1.03 ms (at most 2), die 76,087 um2 (at most 76,188)
   * - cells, fill, decap and taps aside
     - 126,492
     - 126,513
   * - cell area, die area
     - 20,117 um2, 76,087 um2
     - 20,119 um2, 76,087 um2
   * - wire length
     - 1.142 m
     - 1.143 m
   * - power of the workload at TT
     - 284.4 mW
     - 284.42 mW
   * - IR drop, VDD and VSS
     - within 3%
     - 1.35% (9.45 mV) and 1.53% (10.7 mV)
   * - planted faults caught
     - 3 of 3
     - 4 of 4, the new flag's fault by the resets run
   * - mutants
     - 2 of 2, survivors 9 and 108
     - 2 of 2, survivors 9 and 108, none drawn in the new logic
   * - gate-level simulation
     - 24 of 24
     - 24 of 24, the synthesized and the final netlist of the patched RTL

The worst hold end above corrects the notes of 1.1, which placed the figure at TT: the slack check's
items of this run give hold/func/TT +8.776 ps at ``hold_data[12]`` to ``u_sram.wdata_q[26]``, the end
that those notes named, and hold/func/FF +6.434 ps at the SRAM input. The base's sign-off below gives
the same ends on the 1.1 layout.

Pictures
========

``make eco-pictures`` drew the ECO layout of this run (its ``build/mcr_eco/final/mcr.def``):
``mcr_eco_routed.png`` is the whole block, and ``mcr_eco_cells.png`` four windows of 12 x 9 um, without
nets, with the 19 new cells named ``eco_blank_*`` and the three new flops outlined in red. Left to right
and top to bottom: CTRL bit 12 and its write logic in the register file, the read decode of CTRL, the fit
unit's flag, and the warp engine's blank bit beside the SRAM columns. The two hold buffers that the
repair step added carry the repair's own names and are not outlined.

Sign-off of the 1.1 layout beside it
====================================

``make signoff-base SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` ran on the 1.1 layout of 72e144d in the
clone of the CI rehearsal, whose build had just made that layout (its final DEF passed ``sha256sum -c
eco/base_def.sha256`` too). It started at 21:52 UTC beside the release run and was stopped at 00:09 UTC,
after 2 h 17 min, to leave the machine to an unloaded CI run; routing, DRC, mutants, gate simulation,
goals, faults and record had not finished, and no verdict was printed. Its own checks on the 1.1 layout
all passed (layers, grid tracks, SLVT 0% of 126,492, port skew 22.3 ps, four-state reset, 16 chains with
27,503 flops and 10 lockups, shift simulation). Of sign-off's checks, these had ended:

.. code-block:: text

   signoff 1.6d: mcr (block, asap7); logs in build/signoff-base
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   FAIL  rebuilt      1 of 4 items passed, 1 s
           fail views/mcr_fast.lib: 1 entries differ from build/mcr/views/mcr_fast.lib: (its groups)
           fail views/mcr_slow.lib: 50 entries differ from build/mcr/views/mcr_slow.lib: lu_table_templa ...
           fail views/mcr_typical.lib: 1 entries differ from build/mcr/views/mcr_typical.lib: (its groups)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  crossings    6 of 6 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 838 s
   PASS  parasitics   3 of 3 items passed, 842 s
   PASS  corners      11 of 11 items passed, 845 s
   PASS  slack        48 of 48 items passed, 846 s
   PASS  coverage     7 of 7 items passed, 881 s
   PASS  equiv        6 of 6 items passed, 881 s
   PASS  exceptions   3 of 3 items passed, 1934 s
   PASS  constrained  19 of 19 items passed, 1936 s
   PASS  clocks       22 of 22 items passed, 1936 s
   PASS  sdc          22 of 22 items passed, 1936 s
   PASS  rtl          7 of 7 items passed, 2326 s
   PASS  bench        17 of 17 items passed, 2622 s
   PASS  macros       7 of 7 items passed, 3276 s
   PASS  power        5 of 5 items passed, 4579 s
   PASS  ir           2 of 2 items passed, 6256 s

The rebuilt check fails on the head, and it must: the 1.1 configuration compares the committed
``views/`` with the models written from the 1.1 layout, and ``views/`` now hold the models of 1.2. The
LEF, unchanged, passes. The models that make wrote from the 1.1 layout here equal, table for table, those
committed at 44682dd, so release 1.1's views and verdict stand at its commit. The failure showed that the
1.2 models differ from 1.1's by more than the 0.003 ps first recorded (``eco_blank.rst``): a comparison of
each table gives the longer ``lite_clk`` minimum period and the later AXI-Lite outputs that the
integration notes now list. The base's slack reports give the same worst hold ends as the release run:
+6.4 ps at FF at ``u_prefilter.g_line[0].u_buffer.u_macro``, and +8.7 ps at TT.

