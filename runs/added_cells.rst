==================================
Cells added by the layout, final-4
==================================

The final layout of f864016 (RTL of 973a021) holds 151,907 cells where synthesis gave 113,021, so the
layout adds 38,886 cells (34%). They were counted on the final netlist against the synthesized one,
with the scripts of 8a5bb98, on the layout files as built, without rebuilding anything::

  tools/hold_ends.sh build/mcr build/added
  tools/hold_repair_trials.sh build/mcr build/added
  python3 scripts/added_cells.py --links build/added/links.tsv --picture runs/added_cells_hold.png

The first command times every scan input, flop data input and SRAM input of the final database with the
extracted parasitics of ``build/mcr/checks/mcr.spef``, in both modes at FF and SS, one session at a time
on one thread (about 5 minutes). It also times the database that the clock tree stage left
(``build/mcr/cts/mcr.odb``) as that stage's repair timed it, functional constraints with ``scan_en`` free
and wires estimated from the placement, with its hold buffers and without. The second runs the hold
repairs of two stages again in memory (about 12 minutes, nothing written back). The third reads the
synthesized and final netlists, the final DEF, the DEFs of the clock tree, global route, detailed route
and ECO stages, the LVT FF Liberty files of the trimmed platform for pin directions, and the timer's
figures (23 s).

How the cells were classed
==========================

A cell is added when its instance name is in the final netlist and not in the synthesized one, and
removed in the opposite case. The class comes from the name that the flow gives a new cell, checked
against its connections:

- Hold buffers are the cells named ``hold<n>``. Each chain of them is followed forward through buffers
  and inverters to the first pins that are not buffer inputs. A chain that ends on logic is followed
  through that logic to the register and SRAM pins that it feeds, and is marked "through logic". The
  unit of a chain is the first level of the hierarchy of the ends that it serves.
- Clock tree cells are the ``clkbuf_*`` cells of the tree builder and the 45 ``sram_clock_buffer_*``
  cells of ``flow/cts_sram.tcl``. The clock of each is found by tracing its input back through buffers
  and clock gates to a port.
- The ``scan_en`` tree is every added buffer or inverter that ``scan_en`` reaches through buffers and
  inverters alone. All 1,107 of them carry setup repair names (``rebuffer<n>``).
- Port buffers are ``input<n>`` and ``output<n>`` from the port buffering at placement,
  ``port_buffer<n>`` from ``flow/port_buffers.tcl`` and ``scan_out_<n>_buffer`` from
  ``flow/scan_stitch.tcl``.
- Setup repair cells are the other ``rebuffer<n>`` buffers and inverters, and ``remap<n>`` is logic
  that setup repair rebuilt. Electrical repair cells are named ``load_slew<n>``.
- Tie cells are the TIEHI and TIELO cells, named after the load that each serves. Lockup latches are
  the ``scan_lockup_*`` latches.

No added cell fell outside these classes.

Counts
======

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - hold buffers, ending at SRAM inputs
     - 9,612
   * - hold buffers, ending at scan inputs (SI)
     - 9,572
   * - hold buffers, ending at flop D inputs
     - 2,006
   * - hold buffers, ending at flop D inputs through logic
     - 4,846
   * - hold buffers, ending at output ports
     - 23
   * - hold buffers whose chain serves ends of two classes
     - 359
   * - setup repair buffers and inverters
     - 9,151
   * - logic rebuilt by setup repair
     - 5,394
   * - ``scan_en`` tree
     - 1,107
   * - clock tree, ``core_clk`` (915 from the tree builder, 45 SRAM clock buffers)
     - 960
   * - clock tree, ``pix_clk``
     - 167
   * - clock tree, ``lite_clk``
     - 64
   * - port buffers, inputs (268 ``input``, 273 ``port_buffer``)
     - 541
   * - port buffers, outputs
     - 107
   * - port buffers, scan outputs
     - 16
   * - electrical repair (slew)
     - 73
   * - tie cells
     - 126
   * - scan lockup latches
     - 9
   * - **added**
     - **44,133**
   * - synthesized logic no longer in the layout (rebuilt or absorbed by the repairs)
     - -3,250
   * - synthesized buffers and inverters no longer in the layout
     - -1,995
   * - synthesized tie cells no longer in the layout
     - -2
   * - **difference, 151,907 less 113,021**
     - **38,886**

The hold buffers are 26,418 cells, 68% of the difference: 14,841 BUFx2, 11,527 BUFx4 and 50 BUFx3.

Fill and taps are physical cells only. The final DEF holds 311,168 components: 148,413 fill and decap
cells, 10,848 taps and the 151,907 cells above. The flow's final report counts 311,168 cells, and its
151,907 leaves out fill, decap and taps, as the final netlist does. They are left out here too.

The stage that added each hold buffer is the first of the stage DEFs that holds it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends that failed hold when the repair began
     - SRAM input
     - SI
     - D
     - D through logic
     - Other
     - All
   * - clock tree
     - 6,104
     - 8,715
     - 4,562
     - 1,502
     - 4,534
     - 254
     - 19,567
   * - global route
     - 67
     - 637
     - 2,500
     - 389
     - 312
     - 96
     - 3,934
   * - ECO
     - 28
     - 260
     - 2,510
     - 115
     - 0
     - 32
     - 2,917

The ends that failed are those of the stage's own log. The clock tree stage inserted 19,602, of which
35 went again in later repairs.

Where the hold buffers sit
==========================

.. list-table::
   :header-rows: 1

   * - Unit of the ends served
     - SRAM input
     - SI
     - D
     - D through logic
     - Other
     - All
   * - ``u_search_store``
     - 6,456
     - 2,070
     - 874
     - 1,745
     - 236
     - 11,381
   * - ``u_fit``
     - 0
     - 3,274
     - 140
     - 388
     - 4
     - 3,806
   * - ``u_warp``
     - 1,370
     - 1,109
     - 547
     - 528
     - 28
     - 3,582
   * - ``u_prefilter``
     - 1,786
     - 728
     - 88
     - 126
     - 39
     - 2,767
   * - ends in several units
     - 0
     - 0
     - 0
     - 1,974
     - 43
     - 2,017
   * - ``u_pixel_input``
     - 0
     - 1,459
     - 136
     - 7
     - 0
     - 1,602
   * - ``u_corr_array``
     - 0
     - 881
     - 136
     - 1
     - 9
     - 1,027
   * - ``u_regs``
     - 0
     - 48
     - 85
     - 77
     - 0
     - 210
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 23
     - 23
   * - ``u_events``
     - 0
     - 3
     - 0
     - 0
     - 0
     - 3

``added_cells_hold.png`` shows each hold buffer at its place, north up, 2 pixels a micron: red for SRAM
inputs, blue for scan inputs, green for D inputs, orange for D inputs through logic and grey for
the rest, with the macros in light grey. The SRAM chains stand in the channels at the macros' pin
edges, and the scan chains spread over the south band and the west strip.

SRAM inputs
===========

The SRAM's Liberty view (``fakeram_256x64.lib``, one file for every corner) asks 0.050 ns of hold, rise
and fall, at every slew, on ``we_in``, ``ce_in``, ``addr_in`` and ``wd_in``. The 45 macros have 3,330
such pins (74 each). 2,917 of them have hold buffers, 9,782 in all, 3.35 a buffered pin and up to 11.
The plan kept room for about one a pin (3,300).

At FF, in the functional mode, the SRAM clock pin comes a median of 10.2 ps after the clock of the
wrapper register that drives the pin, after pessimism removal (-24.5 to +28.4 ps from 5% to 95% of the
3,330 pins). The chain on a buffered pin gives 61.1 ps (30.9 to 89.6 ps, wires included), 19.4 ps a
buffer. Without its chain a pin would miss by a median of 33.7 ps (53.2 to 10.3 ps) by an estimate that takes the
whole path from the register as removable, wire included, which overstates the need. On the clock tree
stage's database without its hold buffers, 2,272 of the 2,917 pins miss 0 at FF, by a median of 11.6 ps.
With its chain a pin meets hold by 28.4 ps (18.5 to 43.6 ps), where sign-off needs 0 with the 8 ps
uncertainty of the SDC already counted. At SS 1,934 of the 2,917 pins need their chains by the same
estimate. At the delay that its own chain gives a buffer, the pins need at most 6,640 buffers in the worst
scene, so at least 3,142 of the 9,782 (32%) are beyond what the library and the constraints ask.

Scan links
==========

The LVT SDFHx1 view at FF (``asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``, first table entries) gives
clock to QN 28.79 ps rising and 26.79 ps falling. SI holds -3.08 ps rising and +3.86 ps falling
(-4.22 and +2.06 ps under the condition D and SE). With the SDC's 8 ps hold uncertainty and its 0.95
early derate on the clock to QN delay, a link between neighbouring flops misses only where the capture
clock comes more than 13.6 ps (falling data) to 22.4 ps (rising data) after the launch clock. The
count below uses 20 ps.

.. list-table::
   :header-rows: 1

   * - Scan links, shift mode at FF, extracted wires
     - Links
     - Hold buffers
   * - all links
     - 27,503
     - 9,813
   * - links with hold buffers
     - 6,835
     - 9,813
   * - of these, from a scan input port or a lockup latch
     - 16 and 7
     - 155 and 61
   * - capture later than launch by more than 20 ps, after pessimism removal
     - 689
     - 2,062
   * - the same, by more than 14 ps
     - 2,295
     - 4,745
   * - would pass without the chain in every mode and corner
     - 5,758
     - 6,764

Capture minus launch after pessimism removal over the 6,819 buffered links launched by a register, in
10 ps bins, and the hold slack of all 6,835 buffered links::

  capture minus launch: 0 to 10: 2542, 10 to 20: 3588, 20 to 30: 640, 30 to 40: 42, over 100: 7
  hold slack now (5 ps bins from 10): 50 1202 2695 1869 529 205 107 107 41 12, 18 above 70 ps

So most buffered links do not need a buffer. The buffered links have 16.4 to 37.9 ps of hold slack at FF
from 5% to 95% (median 24.2). At the chain's own delay a buffer, the worst scene needs 1,235 of the
9,813 buffers on scan links, so 8,578 (87%) are beyond what sign-off asks.

Every buffered link but one joins flops on two different leaf nets of the clock tree, while 16,888 of the
20,668 links without buffers join flops of one leaf net, whose clock skew is near 0. The stitching orders
a chain by place (``flow/scan_stitch.tcl``), across the leaf clusters, and that gives the 6 to 23 ps of
skew of the buffered links. That skew alone calls for few of the buffers.

The 7 links from the lockup latches into ``u_fit`` carry 61 buffers. In shift they have about 2.5 ns of
slack. The functional mode also times the SI pins, because the SDFH view's hold check on SI has an
unconditional arc, and there the latch opens on the falling edge of ``lite_clk``, which coincides with a
rising edge of ``core_clk``. Without their chains these links would miss by 79 to 92 ps in the
functional mode at FF, a check with no function behind it while ``scan_en`` is 0. The 16 links from the
scan input ports carry 155 buffers, which their input delay of 0 from the clock mean does need (they
would miss by 22 to 120 ps in shift at FF without).

Why the repairs add so many
===========================

The clock tree stage's database was timed again as its repair timed it (functional constraints with
``scan_en`` free, wires estimated from the placement), with its hold buffers and with them taken out.
Without them, 2,336 of the 6,819 buffered scan links miss the stage's 3 ps margin at FF (1,411 miss 0),
and 243 at SS. The final layout without its chains gives nearly the same, 2,087 under 3 ps and 1,050
under 0 at FF, so the estimated wires did not mislead the stage much, and FF set the chains. Of the
2,917 buffered SRAM inputs, 2,385 miss the margin there at FF.

Each stage's hold repair was then run again on that stage's database without the hold buffers that the
stage had added, in memory, at both corners as the stage ran it (``tools/hold_repair_trials.sh``). It
reproduces the flow's counts. The trials change one setting at a time:

.. list-table::
   :header-rows: 1

   * - Stage and setting
     - Ends under 0 at the start
     - Hold buffers inserted
     - Their area (um², Liberty)
     - Worst hold slack after (ps)
   * - clock tree, as the flow runs it (margin 3)
     - 4,979
     - 19,516 (the flow: 19,602)
     - 1,703
     - +5.4
   * - clock tree, margin 3, nothing kept in hand at ends that meet it
     - 4,979
     - 17,585
     - 1,553
     - +3.0
   * - clock tree, margin 0, nothing kept in hand
     - 4,979
     - 16,378
     - 1,449
     - +0.1
   * - clock tree, margin 3, the HB delay cells allowed
     - 4,979
     - 10,227
     - 819
     - +5.4
   * - clock tree, margin 0, nothing kept in hand, HB cells allowed
     - 4,979
     - 7,497
     - 650
     - +0.3
   * - global route, as the flow runs it (margin 3)
     - 6
     - 3,740 (the flow: 3,934)
     - 289
     - +7.2
   * - global route, margin 3, nothing kept in hand
     - 6
     - 43
     - 4
     - +3.2
   * - global route, margin 0, nothing kept in hand
     - 6
     - 12
     - 1
     - +0.5

The causes, largest first:

- The flow's list of cells not to use (``*xp*_ASAP7*`` in ``tools/flow.mk``, kept from the platform's
  default) bars the HB delay cells, so every chain is built of BUFx2 and BUFx4. HB4xp67 gives 28.6 ps at
  FF for the area of a BUFx4, which gives 15.5 ps (first table entries). With the HB cells the clock tree
  stage inserts 10,227 cells in place of 19,516, at 48% of the area.
- The repairs pad ends that already meet their margin. The repair keeps slack in hand at such ends
  unless told not to, and the flow does not tell it (``tools/cts_repair.tcl``, the global route stage of
  the stock flow, and ``tools/eco.tcl``). In the global route stage that is nearly all of its 3,934
  buffers: the trial without it inserts 43. In the flow's own run of that stage the worst hold slack was
  +6.7 ps with no end failing after 1,290 buffers, and 2,644 more followed. The ECO found 28 failing ends
  and inserted 2,917 buffers, 2,510 of them on scan links; it was not run again. In the clock tree stage
  the padding is 1,931 buffers.
- The flow asks hold margins that sign-off does not: ``HOLD_SLACK_MARGIN = 3`` in
  ``flow/config_route.mk`` (the clock tree and global route repairs) and ``-hold_margin 5`` in
  ``tools/eco.tcl``. Sign-off asks for hold slack of 0 or more with the SDC's 8 ps uncertainty
  (``signoff/mcr.limits.toml``, ``uncertainty_ns = [0.008, 0.020]`` on every clock). In the clock tree
  stage the 3 ps cost 1,207 buffers.
- The scan order crosses clock-tree leaves on every buffered link, and the lockup latches and the
  ``lite_clk`` tree (below) need real delay.

This is a fault of the flow, in three settings. The repairs pad ends that already meet their margin:
about 3,700 of the 3,934 hold buffers of the global route stage, 1,931 of the clock tree stage's and most
of the 2,917 of the ECO. The margins of 3 and 5 ps are not asked by sign-off (1,207 buffers in the clock
tree stage). The list of cells not to use bars the delay cells, which would have halved the clock tree
stage's count. By the estimate above, 5,758 scan links carry 6,764 buffers that no mode or corner of
sign-off needs, and at the chains' own delay a buffer about 8,578 of the 9,813 buffers on scan links and
3,142 of the 9,782 on SRAM inputs are beyond the need.

Flop D inputs
=============

Of the 6,852 buffers that end at D inputs, 4,054 sit on chains from the register file's ``cfg_*``
outputs (``lite_clk``) through the core's logic to ``core_clk`` flops. The ``lite_clk`` tree is built
apart from the ``core_clk`` tree, with a latency of 159 to 163 ps against 308 to 329 ps at SS by the tree
builder. Measured at FF with extracted wires, a ``lite_clk`` launch comes 96.0 to 102.9 ps before the
``core_clk`` capture (157.7 ps median at SS), so these paths do need about 100 ps of delay each with the
trees as built. Of the 661 D inputs that a chain reaches directly, 205 are ``lite_clk`` to ``core_clk``,
and 149 would pass without their chain in every scene (219 buffers). The chains that end through logic
were not timed one by one.

Other classes
=============

The setup repairs of placement, the clock tree stage and global routing inserted 2,386, 3,608 and 1,868
buffers and removed 3,554, 2,365 and 1,425, and rebuilt 1,643 and 1,808 cones of logic. What stands in the
final layout is 9,151 setup repair buffers and inverters and 5,394 rebuilt gates, against 3,250 gates and
1,995 buffers and inverters of the synthesized netlist that went. Among the setup repair buffers are
384 HB1xp67 and 609 inverters of the xp sizes, which the flow's list of cells not to use names.

The ``scan_en`` tree (1,107 buffers and inverters) drives 27,503 SE pins of the scan flops and 211 of the
clock gates. Synthesis leaves ``scan_en`` on the clock gates alone, and the tree is built by the repairs
once the flops are swapped. The clock trees (1,191) are as the tree builder and ``flow/cts_sram.tcl``
made them. Of the 308 signal inputs, 120 have two port buffers in series, a ``port_buffer`` ahead of
the ``input`` buffer of placement. 41 have no port buffer: 11 are unread, 21 reach a hold buffer first
and 9 a setup repair buffer.

What was not checked
====================

- The count of buffers beyond the need is an estimate. It takes each chain's own delay a buffer, and
  assumes that the wire stays and the pin loads do not change when a chain is shortened. It used the
  project's extraction (``build/mcr/checks/mcr.spef``), not sign-off's own. No buffer was removed from
  the layout and no layout was timed without them.
- The trials ran the hold repair alone. In the flow a setup repair follows it in each stage, and that
  was not run, so the trials' setup figures, and what the HB cells would cost in setup at SS, are
  unknown. The database before the clock tree stage's hold repair was not kept. The trials stand in for it
  with that stage's database less its hold buffers, after the setup repair that followed.
- The ECO's repair was not run again, and the trials did not time the shift mode.
- The 4,846 buffers on chains that end through logic, and the 359 on chains that serve two classes,
  were classed by the ends that they reach but not timed one by one.
- Why setup repair used HB1xp67 and xp inverters despite the list was not checked.
- The cause of the 120 doubled input buffers was not traced.
- The SRAM figures rest on the macro's typical view, so they are estimates.

Release layout
==============

The same count was made on the layout that the flow of the hold repair change builds (``hold_fix.rst``),
the release layout of 1bd7234, with the timer's figures left out::

  python3 scripts/added_cells.py --build build/mcr --no-ends

.. list-table::
   :header-rows: 1

   * - Class
     - final-4
     - Release layout
   * - hold buffers, ending at SRAM inputs
     - 9,612
     - 4,313
   * - hold buffers, ending at scan inputs (SI)
     - 9,572
     - 5,212
   * - hold buffers, ending at flop D inputs
     - 2,006
     - 432
   * - hold buffers, ending at flop D inputs through logic
     - 4,846
     - 2,042
   * - hold buffers, ending at output ports
     - 23
     - 2
   * - hold buffers whose chain serves ends of two classes
     - 359
     - 40
   * - setup repair buffers and inverters
     - 9,151
     - 8,584
   * - logic rebuilt by setup repair
     - 5,394
     - 5,419
   * - ``scan_en`` tree
     - 1,107
     - 1,107
   * - clock trees, ``core_clk``, ``pix_clk`` and ``lite_clk``
     - 1,191
     - 1,191
   * - port buffers, inputs, outputs and scan outputs
     - 664
     - 664
   * - electrical repair (slew)
     - 73
     - 74
   * - tie cells and scan lockup latches
     - 135
     - 135
   * - **added**
     - **44,133**
     - **29,215**
   * - synthesized cells no longer in the layout
     - -5,247
     - -5,184
   * - **difference from the 113,021 synthesized cells**
     - **38,886**
     - **24,031**

The hold buffers fall from 26,418 to 12,041. Of these 11,133 are HB delay cells (4,552 HB1xp67, 1,585
HB2xp67, 1,648 HB3xp67 and 3,348 HB4xp67) and 908 are buffers, so one delay cell now stands where
chains of BUFx2 and BUFx4 stood. The clock tree stage added 7,660 of them, global routing 722 and the
ECO 3,659, of which 3,252 on scan inputs. Those are the ends that the ECO's 10 ps margin reached and
the stages before it, with no margin, did not. On final-4 only 689 SI links had their capture more than
20 ps after their launch, so many of the SI buffers that remain may serve the margin alone. The links
were not timed one by one on this layout, and no buffer was removed.
