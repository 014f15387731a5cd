========
Releases
========

Release 1.3
===========

Release 1.3 mends three faults of the released RTL (design review, F1 to F3)
and is a new layout of the mended RTL, built by the flow from synthesis to
GDS. It adds no function.

- F1: a template capture cut short by a start of frame inside the frame is
  now taken by the frame that this start begins. Templates that a cut frame
  did not finish, and the request of a frame dropped by an abort, join the
  request of the frame already latched, or latching in the same cycle, and
  stay pending only when there is none, so each command still gives exactly
  one capture (the search store chapter, Template capture).
- F2 and F3: every reset reaches the logic through a register on its
  domain's clock, so state that a reset keeps never sees the reset's
  asynchronous edge. The register port takes a core reset at the first
  ``lite_clk`` rising edge after ``core_rst_n`` falls, and the pre-filter
  takes a pixel reset's abort at the second ``core_clk`` rising edge after
  ``pix_rst_n`` falls. The port handshakes that a reset stops at once, and
  the pixel FIFO, still see the input directly. A new own check follows each
  reset's asynchronous edge through the synthesized netlist
  (``make check-reset-reach``).
- The logic leaves each reset one edge later than in 1.2, at the third rising
  edge of its clock after the reset input rises, and the register port
  accepts from the fourth ``lite_clk`` rising edge (the interface
  description, Register port after a reset). The pixel port's timing after a
  reset and the minimum reset lengths are those of 1.2.
- The warp engine latches its tile counts with the frame size, which the new
  layout needed to meet setup.

CTRL bit 12 (``blank_untracked``) of release 1.2 is now part of ``rtl/`` and
of the reference model, so the layout is built from the RTL that 1.2 signed
off as an ECO, with the three mends. The testbench stays as written; its
changes since are patches in ``tests/bench/`` that ``make bench-src`` applies
to a copy in the build folder, which ``design.json`` names. The top-level
run ``midframe`` has a second part with the input of F1, since sign-off
allows twelve runs.

The ECO of release 1.2 (``eco/blank_untracked/``, ``tools/eco_src.mk``,
``tools/eco_blank.mk``, ``tools/eco_blank.tcl`` and
``signoff/mcr_eco.toml``) stays in the tree but is no longer part of the build
or of CI. It runs at commit f57a765, on the 1.1 layout that that commit
builds.

Status
------

Release 1.3 is cut at commit 716949a, and the block is signed off. ``make
signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of that commit with an
empty build folder of its own, from 16:27 to 19:59 UTC on 25 December 2026
(``runs/release_1_3.rst``). It built the layout from the committed files,
wrote the hand-off views, passed every own check beside the sign-off, and the
sign-off ended with::

   SIGNOFF PASS mcr: 31 passed; not applicable: frozen, antenna, levels

Setup is +5.747 ps at SS and hold +6.454 ps at FF, the goal of +6 ps met; the
fault check caught all seven planted faults, F1 to F3 among them; the record
check found every main figure within 2% of the figures recorded before the
cut on the same layout, whose final DEF the run rebuilt byte for byte. The
tag v1.3 marks 716949a in the project's own checkout.

What changes for the chip
-------------------------

The ports and the register map are those of 1.2. The reset timing at the
ports, the pin positions along their edges and the timing models change, as
the integration notes say (Release 1.3). The LEF abstract keeps the outline,
the pin edges, layers and supply straps of 1.2.

Tests of the mends
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test, and what it gave on the RTL of 1.2
   * - F1, capture cut by a start of frame
     - the second part of the top-level run ``midframe`` (the fault's
       input, with the first frame cut in rows 70, 10, 40, 63, 66, 80 and
       94). As a script of its own it failed on the RTL of 1.2 with 20
       errors, the first RESULT_7 0x0009BCEC for 0x0009C8EC, and passed on
       the mended RTL at ``LANES`` 16 and 64. Folded into ``midframe`` it
       fails with the hand-back of 1.2 put back (20 errors, the first the
       CRC of a tile drawn from the phase entry fitted after the first cut)
       and passes on the mended RTL. Store unit bench cases ``handover`` and ``handover_drop``:
       both fail on 1.2. Planted fault ``cut_capture_pending``.
   * - F2, register port and the core reset's edge
     - ``make check-reset-reach`` on the synthesized netlist: on 1.2 it
       lists 649 registers of the register file that ``core_rst_n`` reaches
       and does not clear, and 16 command pulse registers of the core that
       the lite reset reaches (``runs/reset_reach.rst``). The register file's
       unit bench checks the new edges exactly. Planted fault
       ``regs_async_core_reset``.
   * - F3, pre-filter and the pixel reset's edge
     - the same check: on 1.2 it lists 229 registers of the pre-filter and 70
       of the FIFO's read data that ``pix_rst_n`` reaches and does not clear.
       The pre-filter's unit bench checks the abort edge. Planted fault
       ``prefilter_async_abort``.

A zero-delay simulation orders a reset's edge against a clock edge, so no
simulation shows F2 or F3. Their test is the check, which follows each
asynchronously cleared flip-flop's output through the combinational cells to
the first sequential inputs.

Release 1.2
===========

Release 1.2 adds one function and changes nothing at the pins. CTRL bit 12,
``blank_untracked``, has the overlay of a frame whose phase comes from an
untracked frame sent as zeros (the interface chapter, Blank of untracked
overlays). The field reads 0 in the 1.1 layout, and with the field at 0 the
block behaves as release 1.1, cycle for cycle.

The RTL and the scripts of 1.1 stay frozen, so that ``make final`` still
builds the 1.1 database byte for byte. The change is made as a block owner
changes a handed-off block:

- The RTL and testbench changes are patches in ``eco/blank_untracked/``,
  which make applies to copies of ``rtl/``, ``tb/``, the reference model and
  the bench's case generator in the build folder. ``rtl/``, ``tb/`` and the
  1.1 cases are unchanged.
- The new logic is three registers (CTRL bit 12 on ``lite_clk``, the
  untracked flag in the fit unit and the latched blank bit in the warp
  engine) and their gates. An ECO stage (``make eco``) adds them to
  the routed database of 1.1 on free sites without moving or removing a
  placed cell, joins each new register to a nearby clock leaf and to a scan
  chain, routes the changed nets, extracts, repairs setup and hold on the
  changed paths in both modes at SS, TT and FF, fills and writes the GDS.
- The ECO has its own sign-off configuration, ``signoff/mcr_eco.toml``,
  with the block's limits, the 6 ps hold goal and a frozen table whose
  start is the 1.1 routed database. The ports, pins, pin order, outline and
  placement are kept, so the LEF abstract stays that of 1.1.

Status
------

Release 1.2 is cut at commit 72e144d, and the block is signed off on the
ECO configuration. ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh
clone of that commit with an empty build folder of its own
(``runs/release_1_2.rst``). It built the 1.1 layout from the committed
files, held its final DEF to the one that the 1.1 release run signed off
(equal byte for byte), made the ECO on it, wrote the hand-off views from the
ECO database, passed every own check on the ECO layout beside the sign-off,
and the sign-off ended with::

   SIGNOFF PASS mcr_eco: 32 passed; not applicable: antenna, levels

The run took 2 hours 29 minutes, from 20:50 to 23:19 UTC on 24 December
2026. Its frozen check judged the ECO against the 1.1 routed database and
passed (5 of 5), its goal check judged the four goals of the ECO and the
block's two (6 of 6), and its fault check caught the fault planted in the
new flag (4 of 4). Later commits change only documents, run records and the
target that draws the ECO's pictures.

The 1.1 layout's own sign-off (``make signoff-base``) ran beside it in
another clone of the same commit and was stopped after 2 h 17 min with 23
checks passed and one failed, rebuilt, which compares the committed views,
now those of 1.2, with the models of the 1.1 layout and so cannot pass on the
head. Release 1.1's sign-off stands at its own commit, 44682dd, whose layout
the release run rebuilt byte for byte (``runs/release_1_2.rst``).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - CTRL bit 12, ``blank_untracked``, read-write, reset 0, on ``lite_clk``
     - software can have the overlay of a frame whose phase comes from an
       untracked frame sent as zeros, since that overlay can sit off the
       vessels
   * - the fit unit's ``ovl_untracked`` flop, loaded with the inverse of
       ``fe_tracked`` on the enable of ``ovl_phase`` and cleared by the core
       reset
     - flag and phase always describe the same frame (design review, E1)
   * - the warp engine latches field and flag at an accepted first-tile
       request and takes the entry as empty while both are 1
     - the blank changes no handshake, beat count or latency: an empty entry
       already sends zeros without a fetch or an event
   * - the change is an ECO on the routed database of 1.1, with its own
       sign-off configuration and a frozen table
     - the block is handed off: its pins, abstract and placement stay, and
       ``make final`` still builds the 1.1 database
   * - the bench, the reference model and the case generator are patched with
       the RTL, and the bench reads the patched cases from a folder that the
       ECO's ``design.json`` names
     - the model must know the field (E3), and the 1.1 bench read its cases
       from a fixed folder, so sign-off ran the 1.1 cases

Targets
-------

Figures are from the release run of 72e144d unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - 1.2 (release run of 72e144d)
   * - sign-off of ``signoff/mcr_eco.toml`` with ``--release``
     - SIGNOFF PASS, with frozen passing
     - SIGNOFF PASS, 32 passed, frozen 5 of 5; met
   * - frozen
     - ports, pins, pin order, outline and placement kept; ``cells_moved``
       0, ``cells_removed`` 0
     - 0 changes in each of the five; ``cells_moved`` 0, ``cells_removed``
       0, ``cells_resized`` 0, ``nets_rerouted`` 72; met
   * - cells added
     - at most 250, twice the estimate of 125 written before the first ECO
       run (``runs/eco_blank.rst``)
     - 21: three scan flops, 16 gates, two hold buffers; met
   * - hold, every end, both modes, SS, TT and FF
     - at least +6 ps (goal)
     - +6.434 ps at FF, from ``u_prefilter.g_line[0].u_buffer.wdata_q[45]``
       to the line buffer SRAM's ``wd_in[45]``, in both modes; +8.776 ps at
       TT and +9.086 ps at SS; met
   * - func setup at SS
     - no negative slack
     - +5.107 ps, ``u_warp.u_interp.bottom[37]`` to ``out_data[31]``; met
   * - scan
     - every new flop on a chain, 16 chains within one flop, shift
       simulation passes
     - the three new flops on chains 5, 9 and 15; chains of 1,719 and 1,720
       flops, 27,506 flops, 10 lockup latches; the shift simulation of the
       16 chains passed; met
   * - equivalence
     - ECO netlist equal to the patched RTL
     - equivalent by the project's proof (``make eco-equiv``, in the CI
       rehearsal of 72e144d); sign-off's equiv 6 of 6 and rtl 7 of 7 on the
       patched copies, where rtl rests 340 of 86,053 compare points on
       20,000 random cycles rather than a proof; met
   * - LEF abstract
     - equal to release 1.1's
     - ``views/mcr.lef`` unchanged since 1.1, and equal to the one that the
       run wrote from the ECO database (rebuilt 4 of 4); met
   * - base layout
     - ``make final`` builds the 1.1 database, its final DEF equal to the
       one of the 1.1 release run
     - equal (``sha256sum -c eco/base_def.sha256`` in the run's own checks);
       met
   * - every locked limit
     - as for 1.1
     - IR drop 1.35% on VDD and 1.53% on VSS (at most 3%), grid passed 7 of
       7, no layer above M7, SLVT 0%, bench loop 1.03 ms (at most 2 ms),
       die 76,087 um2 (at most 76,188); met

Other figures of the run: 126,513 cells without fill, decap and taps
(126,492 in 1.1), cell area 20,119 um2, wire 1.143 m, power of the workload
at TT 284.4 mW, the same as 1.1 to the tenth, port register skew 22.3 ps
against 30.

Correction of the 1.1 record
----------------------------

The notes of 1.1 placed the worst hold end at TT, at
``hold_data[12]`` to ``u_sram.wdata_q[26]`` in a template bank, with
+6.4 ps. The slack check's reports of this run and of the base's sign-off
beside it show that the end named is TT's worst, at +8.8 ps, and that the
figure of +6.434 ps is FF's, at the prefilter line buffer SRAM's
``wd_in[45]``, in both layouts. The hold goal of 1.1 is met all the same,
since the figure is the one that the goal judged; only its place was wrong.
The pin skew of 118 ps late at FF given for 1.1 was also wrong: it is 79 ps
(integration notes, Clocks).

Not run or open
---------------

* The ECO's hold pass looks at SS, TT and FF with a 7 ps margin on the
  flow's extraction, which reads the worst FF end, at an SRAM input, 0.7 ps
  better than sign-off does, by at least 0.7 ps (the flow's worst FF hold
  is 7.1 ps, sign-off's 6.434 ps). The cause was not
  traced. The end is one of 1.1 that the ECO does not touch.
* The new logic has no mutant in sign-off's draw (51 mutants, survivors 9
  and 108 of 1.1); the hand mutants of the new lines are in
  ``runs/eco_bench.rst``.
* A core reset during a blanked overlay frame was not run.
* The scan trace shows ``lite_clk`` segments on chains 1 to 8, where the
  design review's case E4 gives chains 0 to 6. The new ``lite_clk`` flop is
  on chain 5, which lies in both.
* Sign-off's DRC drew 159 of the die's 792 windows, as for 1.1; 77,321
  markers lay in the 16 stock rules, which it does not judge.
* The whole CI passed in 32.2 minutes on an idle machine (386eca4), a
  little over the target of about 30 (``runs/ci_time.rst``).
* ``make signoff-base`` on the head fails rebuilt, since ``views/`` hold the
  models of 1.2; it was also stopped before its routing, DRC, mutant, gate
  simulation, goal, fault and record checks ended.
* The 1.2 timing models differ from 1.1's more than first recorded: the
  ``lite_clk`` minimum period is up to 53 ps longer and the AXI-Lite
  outputs up to 25 ps later in some table entries (integration notes). Which
  new path causes it was not traced.
* Everything listed open for 1.1 below stands, except the item on the TT
  skew window, which the integration notes now give at SS, TT and FF.

Release 1.1
===========

Release 1.1 carries the same frozen RTL (973a021) as 1.0, and a new layout of it, built by the flow of
commit 44682dd. It gives chip integration more hold margin and a wider window of clock skew between
``lite_clk`` and ``core_clk``, with a third of 1.0's hold buffers and 8% fewer cells. Nothing in it
changes the function. Release 1.0 stays buildable from its tag, v1.0.

Status
------

Release 1.1 is cut at commit 44682dd, tag v1.1, and the block is signed off. ``make signoff`` with the
release bars ran in a fresh clone of that commit with an empty build folder, rebuilt the block, passed
every own check and printed::

   SIGNOFF PASS mcr: 31 passed; not applicable: frozen, antenna, levels

The run took 2 hours 56 minutes (``runs/release_1_1.rst``). Its lock check compared the specification's
limits and the testbench with the locked copies (3 of 3), and its goal check judged the hold goal of
+6 ps. Later commits change only documents and run records.

What changed from 1.0, and why
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - the scan chains are reordered by clock leaf after the tree
     - a scan link between two leaves carries their skew; 5,212 scan hold buffers in 1.0
   * - each SRAM's clock is fed from higher in the register tree, up to 45 ps ahead of its wrapper
       registers at FF, within 20 um of the macro
     - the macro's 50 ps input hold was met by 4,313 delay cells in 1.0
   * - one delay cell at the root of ``lite_clk``
     - the register file's small tree came about 130 ps (SS) ahead of the core's
   * - 30 ps of pin skew between ``lite_clk`` and ``core_clk`` in the functional SDC, each way
     - 1.0 tolerated ``lite_clk`` only 9 ps early at FF; sign-off now times the window at every corner
   * - the routed layouts are extracted by OpenROAD, as sign-off's extraction is, and a hold pass after
       the ECO pads every end to 7 ps on that extraction; the ECO keeps 3 ps in place of 10
     - the router's own extraction reads 12% more capacitance and hold up to 10 ps better than
       sign-off, so 1.0's margin was partly a pad and partly short (``runs/correlation.rst``)
   * - every SPEF is read ahead of the SDC
     - the port delays count from a register chosen on the wires present when the SDC is read

The trials behind these choices are in ``runs/hold_causes.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - Target
     - 1.1 (release run of 44682dd)
   * - worst hold slack, every end, ports included, func and shift, SS, TT and FF
     - +1.6 ps
     - at least +6 ps
     - +6.4 ps, at TT, from ``hold_data[12]`` to ``u_sram.wdata_q[26]`` in a template bank of the
       search store; met
   * - ``lite_clk`` pin skew against ``core_clk`` that the layout tolerates, each way
     - 59 ps late, 9 ps early
     - at least 30 ps each way
     - 30 ps each way timed by sign-off at SS, TT and FF; at SS and FF, 125 and 118 (corrected to 79 in the 1.2 note) ps late, 82 and
       37 ps early (integration notes, Clocks); met
   * - hold buffers
     - 12,041
     - at most 4,000
     - 3,558; met
   * - cells, fill, decap and taps aside
     - 137,052
     - at most 130,000
     - 126,492; met
   * - func setup at SS
     - +11.2 ps
     - no negative slack
     - +5.1 ps; met, 6.1 ps less than 1.0
   * - power of the workload at TT
     - 286.1 mW
     - report
     - 284.4 mW

Open and unchecked
------------------

* The worst hold end is at TT, 0.43 ps above the goal. The flow repairs hold at SS and FF only.
  (Corrected in the 1.2 note: the end of +6.434 ps is at FF, at an SRAM input.)
* The hold pass times the nets of the cells that it adds without wire until the final extraction.
* The skew window beyond 30 ps was measured by the flow's timer on OpenROAD's extraction at SS and FF,
  not by sign-off, and not at TT.
* Setup at SS is +5.1 ps, against +11.2 ps in 1.0.
* The DRC deck drew 159 of the die's 792 windows in the release run; the draw of every window is out of
  reach (``runs/drc_windows.rst``). It counted its stock markers in 16 rules, one more than in 1.0,
  which was not looked into.
* Everything listed open for 1.0 below stands, except the two hold and skew items, which this release
  closes.

Release 1.0
===========

Release 1.0 of Atikokan-MCR is the flat block in ASAP7 on the seven-metal
stack, at 1.40 GHz, with the RTL frozen at commit 973a021 and the layout that
the flow of the release commit builds from it. This note states what is
handed to chip integration, on which runs the hand-off rests, and what stays
open or unchecked.

Status
------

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
------------------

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
--------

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
-------------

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
------------------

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
