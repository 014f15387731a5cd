======================================
Release run of make signoff at 1bd7234
======================================

``make signoff`` ran with the release bars in a clean clone of commit 1bd7234, with an empty build
folder of its own under ``/var/cache`` linked as ``build``::

  make signoff SIGNOFF_FLAGS=--release

It printed SIGNOFF PASS, and every own check passed beside it, so the target ended with status 0. The
layout is the final layout of the frozen RTL (973a021) built by the flow of the hold repair change
(``hold_fix.rst``), called the release layout in the documents.

The run started at 22:43 UTC. The rebuild from synthesis to GDS on 6 threads and the hand-off views
took 8.6 minutes, and the sign-off began at 22:51:42. The own checks ended at 23:09, the last of them
the shift simulation after 13.5 minutes, and the sign-off wrote its report at 01:05:08, after
2 hours 13 minutes on 13 threads. The whole target took 2 hours 22 minutes. The machine ran nothing
else heavy beside it, only single-thread timing and picture sessions at the lowest priority. The
whole sign-off of final-4 (``signoff_whole.rst``) took 4.6 hours, and the bench's twelve runs took
278 s on the RTL here against 513 s in the closure run, so the difference is at least partly the
machine's load. It was not traced further.

Before the run
==============

Three things came first, each in a commit of its own.

- Three faults of the design review are planted for the sign-off's fault check (ef42eeb). A run of
  that check alone caught each in 561 s. Until then the check had nothing to judge.
- A first attempt, ``make signoff SIGNOFF_FLAGS="--release --record"`` at 469b2e5, stopped when the
  sign-off began, with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
  run of your own``. The release bars compare the figures with ``runs/signoff.csv`` and cannot write
  it.
- The recorded figures were renewed by a run of the two checks that give the moved figures, on the
  layout that attempt had built (1bd7234). Cell area moved by -5.7% and wire length by -2.0%, both
  past the record's 2%::

    signoff run signoff/mcr.toml --only placement,routing --record -j 13 --out build/record-quick

    PASS  placement    4 of 4 items passed, 41 s
    PASS  routing      6 of 6 items passed, 614 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=76187 core_area_um2=73787 cell_area_um2=21178 wire_length_um=1.101e+06

  The setup and hold slacks moved within the record's 2% of the period, and power was taken to move
  less than 2%, because the hold buffers that went are combinational cells and final-4's whole
  combinational power was 2.4 mW. The release run's record check confirms both.

The release run then started from an empty build folder in a fresh clone of 1bd7234. The final DEF
and netlist that it built are equal byte for byte to those that the first attempt built at 469b2e5.
The GDS files differ in 692 bytes, all of them in the date fields of the library and cell headers.

Verdict
=======

.. code-block:: text

   signoff 1.6d: mcr (block, asap7); logs in /var/cache/mcr-rel/build/signoff
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 90 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  bench        17 of 17 items passed, 165 s
           note: the runs took 278 s in all; over 40 s makes gatesim and mutants slow
   PASS  grid         7 of 7 items passed, 207 s
   PASS  coverage     7 of 7 items passed, 211 s
   PASS  crossings    6 of 6 items passed, 267 s
   PASS  macros       7 of 7 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  electrical   13 of 13 items passed, 624 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  corners      11 of 11 items passed, 634 s
   PASS  slack        48 of 48 items passed, 636 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  exceptions   3 of 3 items passed, 1738 s
   PASS  constrained  19 of 19 items passed, 1739 s
   PASS  clocks       22 of 22 items passed, 1739 s
   PASS  sdc          22 of 22 items passed, 1740 s
   PASS  rtl          7 of 7 items passed, 4583 s
           note: not a full proof: 343 of 86045 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 5732 s
   PASS  drc          3 of 3 items passed, 5870 s
           note: the deck ran on 159 of the die's 792 windows; --seed draws others
           note: 73413 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  power        5 of 5 items passed, 6053 s
   PASS  ir           2 of 2 items passed, 6225 s
   PASS  mutants      2 of 2 items passed, 6301 s
           note: survivor 9 (all): rtl/mcr_store_jobs.sv:71
           note: survivor 108 (control): rtl/mcr_search_store.sv:381
   PASS  gatesim      24 of 24 items passed, 7799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 206 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcr: 31 passed; not applicable: frozen, antenna, levels

Notes are shortened to those that bear on a figure below. The three checks marked N/A have nothing to
judge for the reasons that the sign-off gives. The block has no frozen start database, since it is no
ECO. ASAP7 has no antenna rules, and the block holds no hardened block, only the SRAM macros.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - final-4, whole sign-off
     - Release run
   * - func setup at SS (ps)
     - +8.5
     - +11.2, ``u_prefilter.g_vertical[0].u_fir.prod2[21]``
   * - func hold at SS, TT and FF (ps)
     - +22.7, not recorded, +9.3
     - +14.1, +10.3, +1.6
   * - shift hold at FF (ps)
     - +9.3
     - +1.6, the same ``m_axi_rdata[93]`` input path as func
   * - cells, fill, decap and taps aside
     - 151,907
     - 137,052
   * - cell area (um²)
     - 22,461.8
     - 21,178.1
   * - wire length (m)
     - 1.124
     - 1.101
   * - power of the workload at TT (mW)
     - 286.1
     - 286.1 (242.9 SRAM, 26.6 sequential, 14.2 clock, 2.3 combinational; the 6.0 mW of leakage lies
       within these groups)
   * - static drop, VDD and VSS
     - 1.23%, 1.53%
     - 1.17% (8.2 mV at ``clkbuf_0_core_clk``), 1.53% (10.7 mV at an SRAM of ``u_warp``)
   * - DRC markers in rules that stock blocks break
     - 73,979
     - 73,413, 159 of 792 windows, no other marker
   * - gate simulation
     - 96 of 96
     - 24 of 24 items, each run of the twelve from three random starts and from all ones, on both
       netlists
   * - coverage, lines and branches
     - 99.73%, 99.31%
     - 99.73%, 99.31%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - planted faults caught
     - none planted
     - 3 of 3, in the size, track and warp runs
   * - loop time (ns)
     - 1,027,620
     - 1,027,620
   * - die area (um²)
     - 76,187
     - 76,187, goal at most 76,188

The power is the workload run's (2.71 ms), 100% of 565,322 pins annotated. The SRAMs' 242.9 mW is
their Liberty power, 175.4 mW (169.6 mW internal, almost all on the clock pin at 1.345 pJ an edge, 0.1 mW
switching and 5.8 mW leakage), with the specification's 1.5 mW for each of the 45 macros, 67.5 mW, added
on top, so each macro counts about 5.4 mW (``report.json`` and ``power/instances.tsv`` of the run). The 14,855 cells that the layout lost are mostly hold buffers and
changed it by less than 0.1 mW.

Own checks
==========

The own checks ran from the same target, beside the sign-off, on the build's files
(``build/mcr/checks/checks.log``):

.. code-block:: text

   floorplan check passed
   layers: PASS (0 shapes or references on M8, M9, V7, V8)
   grid_tracks: PASS (every layer within its share, core 322.3 x 229.0 um from mcr.def)
   M3     V    0.036  8952    229.0  34508  0.17%  15%    ok
   M4     H    0.048  4770    322.3  0      0.00%  15%    ok
   M5     V    0.048  6714    229.0  509    8.82%  15%    ok
   M6     H    0.064  3577    322.3  53     8.23%  15%    ok
   M7     V    0.064  5035    229.0  37     7.07%  25%    ok
   slvt: PASS (SLVT 0.00% of 137052 instances, limit 25%, netlist mcr.v, top mcr)
   port_skew: PASS (worst port register 14.6 ps from its clock's mean, limit 30 ps)
   reset_fourstate: PASS (10 control outputs known for 400 core cycles after reset)
   SCAN CHAINS PASS 16 chains, 27503 flops, 9 lockup latches
   SCAN PASS 16 chains, 27503 flops
   own checks: all passed

The floorplan check read a utilization of 66.03% at the floorplan, an aspect of 1.4075, 45 macros,
452 pins, 27,503 scan flops and a placed WNS of +6.0 ps. The port skew check gives 12.6 ps at FF,
both corners on ``u_warp.u_fetch.ar_pending``. The four-state check of the final netlist with the
kit's cell models is no make target. It ran apart on the same netlist and passed with every control
output known for 400 cycles. ``tools/equiv.sh``, which ``make equiv`` and CI run, proved the same final
netlist equal to the RTL on 2 threads, 4,131 points in 55 s.

Exit criteria
=============

The requirements' two exit criteria hold on the released layout. The sign-off in both modes at SS,
TT and FF on the trimmed stack, with no target relaxed, is the verdict above. The exit script is
``make check-layers check-grid-tracks`` on the final GDS and DEF, quoted above. The layers check
found no shape on M8, M9, V7 or V8 in the 173 GDS cells or in any DEF section (26 track, 13 via,
452 pin, 2 special net, 144,522 net and 6 blockage statements). The grid takes 0.17%, 0.00%, 8.82%
and 8.23% of the M3 to M6 tracks against 15%, and 7.07% of M7 against 25%. Each check fails on its bad
input in CI (``tests/checks/run_selftest.sh``).

Hand-off views
==============

``make signoff`` wrote the views before the sign-off read them. The rebuilt check found the committed
LEF abstract and the three Liberty models equal to those just built, within 1% or 0.5 ps. Each written
SDC was read back against its source by ``tools/port_sdc.sh``::

   func slow: max_worst    source      6.693 written      6.693 difference   0.000 ok
   func slow: min_worst    source     12.092 written     12.092 difference   0.000 ok
   func fast: max_worst    source    185.211 written    185.211 difference  -0.000 ok
   func fast: min_worst    source      6.150 written      6.150 difference  -0.000 ok

and the same for the shift mode and at TT. The pin order lists 450 signal pins (35 south, 48 east,
180 north, 187 west) and 37 supply straps. The views folder holds the routed database, the DEF, GDS,
netlist, SPEF, LEF, the three Liberty models, both modes' SDCs as written and at each corner with
written port delays, the pin order and the platform trimming script.

What was not checked
====================

- The SRAM has a typical view only, so every path, power and drop figure through it is an estimate.
- The DRC deck ran on 159 of 792 windows, as the sign-off draws them.
- The rtl check left 343 of 86,045 compare points to 20,000 random cycles. The equivalence of the final
  netlist with the synthesized one is a full proof.
- Glitch power is left out, because the activity comes from a run without cell delays.
- Mutants 9 and 108 survive the top-level bench. The store's unit bench catches both as applied by
  hand (``mutants.rst``).
- The router's rule check of the final layout reports 0 violations, and warns that 16 pairs of
  abutting macros have pins or obstructions that meet or come close. Sign-off's routing and DRC checks
  pass, and the warning was not examined further.
- Hold at FF is +1.6 ps on an input port, so the chip must keep the ``m_axi_rdata`` minimum input delay
  of the SDC.
