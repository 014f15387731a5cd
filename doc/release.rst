===========
Release 1.0
===========

Release 1.0 of Atikokan-MCR is the flat block in ASAP7 on the seven-metal
stack, at 1.40 GHz, with the RTL frozen at commit 973a021 and the layout that
the flow of the release commit builds from it. This note states what is
handed to chip integration, on which runs the hand-off rests, and what stays
open or unchecked.

Status
======

Release 1.0 is cut at commit 1bd7234 and the block is signed off. ``make
signoff`` with the release bars ran in a clean checkout of that commit, with an
empty build folder, rebuilt the block from the committed files, passed every
own check and printed::

   SIGNOFF PASS mcr: 31 passed; not applicable: frozen, antenna, levels

The run took 2 hours 22 minutes (``runs/release.rst``). Its layout is that of
the hold repair change (``runs/hold_fix.rst``), with 137,052 cells where
final-4 had 151,907. The release carries the frozen RTL of 973a021. Later
commits change only documents, run records and the search store's unit bench.

What is handed off
==================

``make views`` writes the hand-off set into ``$BUILD/views`` from the final
layout. The integration notes give each file with what it is for, and the
clocks, resets, port budgets, supply, pin order, scan and the limits of the
models. The LEF abstract and the Liberty models of SS, TT and FF are also
committed in ``views/``, and every whole sign-off compares them with the ones
that the run's rebuild writes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``mcr.odb``, ``mcr.def``
     - the routed database and the final DEF
   * - ``mcr.gds``
     - the final layout, with no geometry above M7
   * - ``mcr.v``, ``mcr.spef``
     - the final netlist with scan chains, and its extracted parasitics
   * - ``mcr.lef``
     - the LEF abstract, 326.592 x 233.280 um
   * - ``mcr_slow.lib``, ``mcr_typical.lib``, ``mcr_fast.lib``
     - the timing models of SS, TT and FF
   * - ``mcr_func_*.sdc``, ``mcr_shift_*.sdc``
     - the SDC of each mode at each corner, with the port delays written out
   * - ``mcr_pins.txt``
     - the pin order along each edge, and the VDD and VSS straps
   * - ``trim_platform.py``
     - the layer-trimming script that builds the seven-metal platform

Sign-off
========

The block's sign-off is the ``signoff`` command. ``make signoff`` builds the
block from the committed files, writes the hand-off views, and runs every own
check beside the whole sign-off, and it fails if either fails. With
``SIGNOFF_FLAGS=--release`` the sign-off applies the release bars, under which
nothing may be open.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Record
   * - whole sign-off of final-4
     - fc6a50b, layout of f864016
     - every check passed; FAIL on four stale open items, since removed
     - ``runs/signoff_whole.rst``
   * - closure, release bars
     - e472617, the same layout
     - 26 checks passed and every own check; stopped before its verdict
     - ``runs/signoff_closure.rst``
   * - record of the moved figures
     - 1bd7234, the release layout
     - placement and routing with ``--record``: cell area and wire length
       written
     - ``runs/release.rst``
   * - release, release bars
     - 1bd7234, the release layout
     - SIGNOFF PASS, 31 passed, every own check passed
     - ``runs/release.rst``

Exit criteria
=============

The requirements end the job with two criteria on the handed-off database.
Sign-off in both modes at both corners on the trimmed stack with no target
relaxed is the release run above. The second is the own checks of the
final GDS and DEF, which show no shape on M8, M9, V7 or V8, and the grid's
share of the tracks on every layer from M3 to M7 within its budget.

.. list-table:: Exit checks of the release layout (release run)
   :header-rows: 1

   * - Check
     - Result
     - Budget
   * - ``make check-layers``, DEF and GDS
     - no shape on M8, M9, V7 or V8
     - none
   * - ``make check-grid-tracks``, M3 and M4
     - 0.17% and 0.00%
     - 15%
   * - ``make check-grid-tracks``, M5 and M6
     - 8.82% and 8.23%
     - 15%
   * - ``make check-grid-tracks``, M7
     - 7.07%
     - 25%

Each of the two checks is seen to fail on its bad input in CI
(``tests/checks/run_selftest.sh``).

Open and unchecked
==================

* Two mutants survive the top-level bench, 9 and 108. Neither changes port
  behaviour that the specification fixes, and the search store's unit bench
  catches both as applied by hand (``runs/mutants.rst``).
* Hold at FF is +1.6 ps by the sign-off's extraction, on the ``m_axi_rdata``
  input path into the warp fill queue, so the chip must keep the SDC's minimum
  input delay on that port.
* ``lite_clk`` may arrive at its pin at most 9 ps earlier than ``core_clk``
  at FF, and at most 59 ps later at SS (integration notes, Clocks).
* The SRAM has a typical view only, so timing through the macros is an
  estimate at every corner, with a 10% derate in place of corner views, and
  power and IR drop are estimates too.
* The Liberty models leave out exceptions written with ``-through`` or
  ``-to``. In the functional SDC that is only the pixel to core crossing
  inside the block, so no port arc is affected.
* The hand-off SDCs are 4 to 8 ps pessimistic on output paths against their
  source, and they were not read by the sign-off command
  (``runs/views_handoff.rst``).
* The sign-off's DRC deck ran on 159 of the die's 792 windows, and its rtl
  check left 343 of 86,045 compare points to random cycles.
* The bench's twelve runs take 278 s on the RTL, against the 40 s that the
  sign-off advises, so gate simulation sets the length of a whole run.
