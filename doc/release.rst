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

Release 1.0 is not cut yet, and the block is not signed off. The closure run
of ``make signoff`` with the release bars, in a clean checkout of commit
e472617, passed every sign-off check that ended and every own check, but was
stopped before gate simulation, power, IR drop and the record had ended,
so it printed no verdict (``runs/signoff_closure.rst``). The count
of the cells that the layout adds (``runs/added_cells.rst``) then found that
the flow's hold repairs padded ends that already met their margin, asked
margins that sign-off does not ask, and were barred from the delay cells. The
head's flow removes that fault, and its layout of 137,052 cells in place of
151,907 passes sign-off's slack, electrical, corners and parasitics checks
(``runs/hold_fix.rst``). Release 1.0 is that layout once ``make signoff`` with
the release bars has printed SIGNOFF PASS on it from a clean checkout of the
release commit.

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
   * - release, release bars
     - the head's layout
     - not run
     - 

Exit criteria
=============

The requirements end the job with two criteria on the handed-off database.
Sign-off in both modes at both corners on the trimmed stack with no target
relaxed is the whole sign-off above. The second is the own checks of the
final GDS and DEF, which show no shape on M8, M9, V7 or V8, and the grid's
share of the tracks on every layer from M3 to M7 within its budget.

.. list-table:: Exit checks of the final layout of e472617 (closure run)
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

* The release run: a whole sign-off with the release bars on the head's
  layout, which has not run. Gate simulation, power, IR drop, DRC, LVS and
  the own checks other than layers, grid, SLVT and scan chains have not run
  on that layout.
* Hold at FF on the head's layout is +1.6 ps by the sign-off's extraction,
  on an input port path that the ECO's own scenes did not show under its
  margin.
* Two mutants survive the bench, 9 and 108. Neither changes port behaviour
  that the specification fixes (``runs/mutants.rst``).
* The SRAM has a typical view only, so timing through the macros is an
  estimate at every corner, with a 10% derate in place of corner views.
* The Liberty models leave out exceptions written with ``-through`` or
  ``-to``. In the functional SDC that is only the pixel to core crossing
  inside the block, so no port arc is affected.
* The hand-off SDCs are 4 to 8 ps pessimistic on output paths against their
  source, and they were not read by the sign-off command
  (``runs/views_handoff.rst``).
* The sign-off's fault check has nothing to judge, because no fault special
  to this block is planted for it. The design review's faults are caught by
  bench runs, not by planted faults that the sign-off repeats.
* The bench's twelve runs take 520 s on the RTL, against the 40 s that the
  sign-off advises, so gate simulation sets the length of a whole run.
