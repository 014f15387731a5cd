=================
Integration notes
=================

Atikokan-MCR is one flat block in ASAP7 on a stack that stops at M7, with
three clocks, three asynchronous resets, five bus interfaces and 16 scan
chains. These notes give what the chip must provide around it. The ports and
registers are specified in the interface description, and the floorplan,
grid and pins in the physical chapter of the specification. The section
below, the pin skew table, the scan chains and the hand-off views are those of
release 1.3 and its layout. Other measured figures are those of release 1.1,
the final layout built by the flow of 44682dd, and of its release run
(``runs/release_1_1.rst``), unless a line names another run.

Release 1.3
===========

Release 1.3 is a new layout of the RTL of release 1.2 with three faults
mended (the design review, F1 to F3; the release notes). It adds no function
and no register field, so software written for 1.2 needs no change. What the
chip sees changes in these places:

- The reset timing at the ports. The register port takes a core reset at the
  first ``lite_clk`` rising edge after ``core_rst_n`` falls, so a handshake
  can still complete at that edge and none completes later. A lite reset
  stops the register port's handshakes at once, and a write whose address and
  data are both held when ``lite_rst_n`` falls is carried out whole at the
  next edge. After every reset the logic and the port handshakes are released
  one edge later than in 1.2, at the third rising edge of the clock after the
  reset input rises, so the register port accepts from the fourth
  ``lite_clk`` rising edge. The pixel port's timing after a reset and the
  minimum reset lengths are unchanged (the interface description, Clocks and
  resets).
- The abstract. The outline, the pin edges of each interface, the pin layers
  and the supply straps are those of 1.2, but the I/O placer places each pin
  along its edge for the new netlist, so pin positions differ from 1.2's. The
  chip's routing to the block is redone with ``views/mcr.lef`` and
  ``mcr_pins.txt``.
- The timing models. They are written from the new layout, one corner a
  session, and the chip is timed again with them. Against 1.2's, the minimum
  period of ``lite_clk`` is 129 ps longer at SS, still under its period of
  1,428 ps, clock-to-output arcs of the AXI-Lite slave move by up to 189 ps at
  SS (``s_axil_rvalid``), and input setup arcs by up to 128 ps
  (``s_axil_araddr[6]``), mostly with the moved pins. Sign-off timed every
  port against its budget on this layout.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Pin
     - Source and relation
   * - ``core_clk``
     - 714 ps (1.40 GHz)
     - south, middle of the edge
     - eight times the frequency of the detector's pixel clock, with no
       phase relation to it
   * - ``lite_clk``
     - 1,428 ps (700 MHz)
     - west
     - ``core_clk`` divided by two outside the block. Its rising edges must
       coincide with every other rising edge of ``core_clk``.
   * - ``pix_clk``
     - 5.71 ns (175 MHz)
     - west
     - recovered from the detector's serial link, asynchronous to both
       others

``lite_clk`` and ``core_clk`` are timed together, so every path between the
register file and the core is an ordinary single-cycle path of 714 ps. The
chip must deliver the two clocks to the block's pins from one source with
their rising edges aligned, and the skew between them at the pins counts
against those paths. The functional SDC adds 30 ps to the uncertainty of every
path between the two clocks, each way (50 ps for setup and 38 ps for hold in
place of 20 and 8), so sign-off times a pin skew of 30 ps either way at SS, TT
and FF, and the release run passed it. Beyond that window, the layout tolerates
the skew below, on top of the SDC's derates.

.. list-table:: Pin skew that the layout of release 1.3 tolerates between the two clocks
   :header-rows: 1

   * - ``lite_clk`` at its pin
     - SS
     - TT
     - FF
     - Limiting check
   * - later than ``core_clk``
     - 92 ps
     - 103 ps
     - 80 ps
     - register file to the fit unit's phase-table read entry, setup at SS;
       a core result into the register file's read data, hold at TT and FF
   * - earlier than ``core_clk``
     - 89 ps
     - 55 ps
     - 37 ps
     - register file to the pre-filter's frame size and to the fit solver's
       operands, hold at every corner

Each figure is 30 ps plus the worst slack of the paths between the two clocks
that the skew shortens: for ``lite_clk`` late the setup of paths from the
register file into the core and the hold of paths from the core into the
register file, and for ``lite_clk`` early the other two. The slacks come from
``tools/worst_paths.sh`` on the layout of 1.3 with OpenROAD's extraction,
which equals sign-off's.
The register port's own paths are timed against
``lite_clk`` alone and are not moved by this skew. The register port is timed against ``lite_clk``, so the
AXI4-Lite master must drive and sample it with ``lite_clk`` or a clock of the
same phase, not with ``core_clk``. ``pix_clk`` crosses into the core only
through the pixel FIFO's Gray pointers and the reset synchronizers.

In the scan shift mode all three clock pins run at 200 MHz from the tester,
``scan_en`` is 1 and the three resets are held inactive.

Resets
======

``core_rst_n``, ``pix_rst_n`` and ``lite_rst_n`` are active low and
asynchronous. Each clears the first stage of its synchronizers at once, puts
the logic of each domain that it clears in reset at that clock's first rising
edge, and is released through a two-flop synchronizer and one more register
there, at the third rising edge after it rises. The handshakes
of the roadmap read port, the overlay stream and the tile requests stop as
soon as ``core_rst_n`` falls, and those of the register port as soon as
``lite_rst_n`` falls. The register port takes a core reset at the first
``lite_clk`` rising edge after ``core_rst_n`` falls: a handshake can still
complete at that edge, none completes later, and a transfer it holds is
carried out after the release (the interface description, Register port after
a reset). Any reset may be applied alone or together with the others, in any
order, and no port accepts a transfer while the logic behind it is in reset.

.. list-table:: Minimum low time of each reset
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run during it
   * - ``core_rst_n``
     - 13.56 ns, two ``pix_clk`` plus three ``core_clk`` cycles
     - ``core_clk`` and ``pix_clk``
   * - ``pix_rst_n``
     - 13.56 ns, two ``pix_clk`` plus three ``core_clk`` cycles
     - ``pix_clk`` and ``core_clk``
   * - ``lite_rst_n``
     - 1.428 ns, one ``lite_clk`` cycle
     - ``lite_clk``

The lengths count clock cycles, because every flip-flop except those of the
synchronizers resets synchronously. If ``pix_clk`` is not running, for
example while the detector link is down at power-up, ``pix_rst_n`` and
``core_rst_n`` must be held low, or applied again, until it has run for two
cycles with them low. Otherwise the read side of the pixel FIFO can take the
uncleared write pointer for data. A reset of the three together at
power-up for at least 13.56 ns with all clocks running brings the block to
its defaults.

What each reset clears is given in the specification (Resets). Three of its
effects concern the chip:

* The memory system's read channel for this port must be reset with
  ``core_rst_n``. The block forgets the bursts that are outstanding at a core
  reset, and data of those bursts must not arrive after the reset ends.
* A register transfer in progress at a lite reset gets no response. The
  AXI4-Lite master or its interconnect port must be reset with
  ``lite_rst_n``, or be idle when it is applied. During a core reset the
  register port only waits, from the assertion until the second
  ``lite_clk`` edge after the core reset ends.
* After a core reset the first tile request of the display compositor must
  be a first-tile request.

Roadmap in memory
=================

The block reads the contrast roadmaps and never writes them. Software places
16 roadmaps, one for each ECG phase bin, as 8-bit pixels, W bytes a row and
H rows, at

   ROADMAP_BASE + phase x ROADMAP_PHASE + v x ROADMAP_ROW + u

for roadmap pixel (u, v) of phase 0 to 15. ROADMAP_BASE is a multiple of 16
bytes, ROADMAP_PHASE a multiple of 4 KB and ROADMAP_ROW a multiple of 16
bytes up to 65,520. Rows and phases do not overlap when ROADMAP_ROW is at
least W rounded up to 16 bytes and ROADMAP_PHASE at least H x ROADMAP_ROW.
The block reads whole 16-byte beats, so when W is 8 modulo 16 it reads 8
bytes past the end of each row, and these must be readable. A read that returns SLVERR or DECERR turns its
tile into zeros and sets STATUS bit 5.

The read port issues INCR bursts of one to four 16-byte beats, each within
one row segment and never across a 4 KB boundary, with at most 32
outstanding and a single ID. The loop time and the overlay rate of the
specification assume that the memory system returns the first beat of a
burst within 140 ``core_clk`` cycles (100 ns) and then one beat a cycle.
During an overlay the port reads about 1.6 KB every 256 cycles, about
9 GB/s. The block sends a tile's addresses before its tile buffer is free
and holds ``m_axi_rready`` low until the buffer frees, up to about 140
cycles while the display takes a beat every cycle and longer while it
stalls. The memory system must keep the data of up to 32 outstanding bursts
through such a wait. An interconnect that holds a shared channel while
``m_axi_rready`` is low stalls its other masters for that time.

Pixel stream
============

The detector interface drives a 64-bit AXI4-Stream of four pixels a beat on
``pix_clk`` with no TREADY. The ECG phase bin of a frame is read from
``s_pix_tuser[4:1]`` on its start-of-frame beat (``s_pix_tuser[0]`` high)
only, so the bin must be valid on the first beat of row 0 and is ignored on
every other beat. Each line carries ``s_pix_tlast`` on its beat W / 4 - 1,
and FRAME_SIZE must match the stream when the start of frame arrives. A
frame that breaks this form is aborted.

A frame may start one ``pix_clk`` cycle after the last beat of the frame
before, because the pre-filter finishes the earlier frame's last four rows
beside the new frame's first lines. The new frame must then be at least
(W + 4) / 7 - 16 pixels wide, where W is the width of the frame before, for
example 136 after a frame 1,024 wide. A narrower frame overruns the pixel
FIFO, sets STATUS bit 6 and is aborted. Frames that follow each other faster
than the shortest tracking interval of the search store chapter are counted
as untracked.

Display compositor
==================

A tile request must be held until ``s_req_ready`` is high, which comes at
the earliest one cycle after the request is seen. A request for a tile held
in a buffer gives its first beat 9 cycles after acceptance, within the
compositor's limit of 10. A first-tile request waits for the fit of the
frame whose last row has arrived most recently. Requested in raster order
with ``m_ovl_tready`` high, the tiles of an overlay frame follow one every 256
cycles from the second on. The second tile's fetch starts only when the first
tile starts to be sent, so at 140 cycles of memory latency its first beat
follows the first tile's by 318 cycles near the identity and by up to 404 for
the regions that keep the rate (specification, Overlay rate).

Port budgets
============

The budgets are the targets of ``signoff/mcr.limits.toml``. They count from
the mean arrival of the port's clock at the block's registers, and the
registers on each port are balanced to within 30 ps of that mean. Minimum
delays are 0. Every input is taken as driven by a BUFx4_ASAP7_75t_L and every
output as loaded with 10 fF. The clock uncertainty is 20 ps for setup and
8 ps for hold on every clock.

Every end of the block keeps at least 6 ps of hold slack on top of that, in
both modes at SS, TT and FF (+6.434 ps at worst, at FF, at an SRAM input, in
the release runs of 1.1 and 1.2), as
a goal that sign-off judges. Flat timing of a chip can read hold inside a
block a few picoseconds worse than the block alone, and this margin is there
for it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_pix_*``
     - ``pix_clk``, 5.71 ns
     - 2.6 ns
     - no outputs
   * - ``s_axil_*``
     - ``lite_clk``, 1,428 ps
     - 0.72 ns
     - 0.72 ns
   * - ``m_axi_*``
     - ``core_clk``, 714 ps
     - 0.29 ns
     - 0.29 ns
   * - ``m_ovl_*``, ``s_req_*``
     - ``core_clk``, 714 ps
     - 0.32 ns
     - 0.32 ns
   * - every port in the shift mode
     - all clocks at 5 ns
     - 1.0 ns
     - 1.0 ns

The reset pins have no clock. The wire from each to its synchronizers is
bounded to one core period inside the block, and the chip must treat them as
asynchronous inputs.

Supply and pins
===============

The block is fed only through its M7 straps, which are its VDD and VSS pins.
They run vertically over the whole core height, 0.544 um wide. A VDD strap
stands every 17.28 um, the first 4.32 um east of the core's west edge (6.48 um
from the die's origin), and a VSS strap stands midway between two VDD straps,
8.64 um east of each, which makes 19 VDD and 18 VSS straps. The grid takes
7.08% of the M7 tracks against a budget of 25%, 8.24% of M6 and 8.83% of M5
against 15% (``make check-grid-tracks`` in the release run).

The block's static IR drop target of 3% on each rail counts from these pins,
so the chip's own drop up to the pins comes on top of it and must be budgeted
apart. The release run measured 1.35% on VDD and 1.53% on VSS from the M7
pins at the workload's power (``runs/release_1_1.rst``). There is no
geometry on M8, M9, V7 or V8 (``make check-layers`` on the final DEF and GDS).
The layer set-up is trimmed by ``flow/trim_platform.py``, which runs on its own
on an installed ASAP7 platform::

   flow/trim_platform.py $FLOW_HOME/platforms/asap7 asap7_m7

and writes the seven-metal platform into the folder given last.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``s_pix_*``, ``s_axil_*``, ``pix_clk``, ``pix_rst_n``, ``lite_clk``,
       ``lite_rst_n``
     - 187
     - M4
   * - north
     - ``m_axi_*``, above the template and tile buffer columns
     - 180
     - M5
   * - east
     - ``m_ovl_*``, ``s_req_*``, beside the south band
     - 48
     - M4
   * - south
     - ``core_clk`` at the middle of the edge, ``core_rst_n``, ``scan_*``
     - 35
     - M5

``flow/pins.tcl`` sets these edge regions from the placed SRAM columns, and
the pin placer orders the pins within them. The pin order of the final
layout, every pin with its edge, layer and position in order along each
edge, is the hand-off file ``mcr_pins.txt``. The physical chapter of the
specification gives the outline and the strap pitch.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
enabled by ``scan_en``. The chains are stitched in the layout after global
placement, so the placed, routed and final DEFs and netlists contain them,
while the RTL ties the scan outputs low. In the layout of release 1.3 the
27,524 scan flops are stitched into 16 chains of 1,720 or 1,721, and eleven
lockup latches stand where a chain passes from one clock domain to the next
(``make check-scan-chains``). The scan chapter of the specification gives the order
file and the chains by domain.

The scan flip-flops have only an inverted output and every flop inverts the
serial data once, so a chain of odd length delivers its input inverted. The
lockup latches do not invert. Shift runs at 200 MHz on all three clock pins
with ``scan_en`` held at 1 and the three resets held inactive, and the shift
mode is signed off at that rate. ``make check-scan-shift`` shifts a pattern
through every chain of the final netlist in simulation.

Hand-off views
==============

``make views`` copies and writes the views of the final layout into
``$BUILD/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``mcr.gds``
     - the final layout, streamed with the trimmed layer set-up
   * - LEF abstract
     - ``mcr.lef``
     - the final database, with every used layer blocked over the die and
       the VDD and VSS pins on the M7 straps
   * - Liberty models
     - ``mcr_slow.lib``, ``mcr_typical.lib``, ``mcr_fast.lib``
     - the final database with its extracted parasitics and the functional
       SDC, at SS, TT and FF
   * - netlist
     - ``mcr.v``
     - the final netlist, with scan chains, clock trees and fill
   * - SPEF
     - ``mcr.spef``
     - one extraction, which serves every corner
   * - SDC
     - ``mcr_func.sdc``, ``mcr_shift.sdc``
     - ``constraints/``, the functional and scan shift modes
   * - routed database, for the layout tool and for an ECO on the block
     - ``mcr.odb``
     - the final layout after routing, the flow's own ECO and hold stages, and fill
   * - DEF, for tools that can't read the database
     - ``mcr.def``
     - the final layout, with every cell, wire, pin and strap
   * - pin order, for the chip's floorplan and supply feed
     - ``mcr_pins.txt``
     - ``scripts/pin_order.py`` on the final DEF: every signal pin with its edge, direction, layer, centre
       and size, counter-clockwise from the south-west corner, and the VDD and VSS straps with their
       layer, width, pitch, offset from the die's origin and count
   * - layer-trimming script, to build the seven-metal platform from the installed ASAP7 platform
     - ``trim_platform.py``
     - ``flow/trim_platform.py``, run as ``trim_platform.py SOURCE TARGET``
   * - functional SDC at SS, for a chip without the sign-off command
     - ``mcr_func_slow.sdc``
     - ``constraints/mcr_func.sdc`` with each port delay written as a figure that includes the clock
       tree's arrival at SS
   * - functional SDC at TT
     - ``mcr_func_typical.sdc``
     - the same at TT
   * - functional SDC at FF
     - ``mcr_func_fast.sdc``
     - the same at FF
   * - scan shift SDC at SS
     - ``mcr_shift_slow.sdc``
     - ``constraints/mcr_shift.sdc`` with its port delays written out at SS
   * - scan shift SDC at TT
     - ``mcr_shift_typical.sdc``
     - the same at TT
   * - scan shift SDC at FF
     - ``mcr_shift_fast.sdc``
     - the same at FF

Each Liberty model is written in a session that has only its own corner
loaded, because with several corners loaded every model takes the slow
corner's clock-to-output delays, which hides hold misses at the chip level.
The models are written from the functional SDC without its
``set_driving_cell`` line, so that the chip's own drivers are not counted
twice. They contain the port checks and arcs against the three clocks and
the clock tree delays of each clock (``core_clk`` 261 ps on average at SS). The
model writer leaves out path exceptions with ``-through`` or ``-to``, of
which the functional SDC has only the pixel to core clock crossing inside the
block, so no port arc is affected. The area in the models is the cell area
(51,075 um², macros included), while the outline in the LEF is the die, 326.160 x 233.280 um.

Timing through the SRAMs is an estimate in every view. The SRAM has a
typical view only, so its delays and checks are those of TT at every corner,
and the SDC takes a 10% derate on them, twice the cells' derate, in place of
corner views.

The SDC files in ``constraints/`` set the port budgets through a procedure
that the sign-off command installs. The hand-off SDCs of each corner stand
without it, with every port delay written out as a figure that includes the
clock's arrival at the reference register at that corner. ``make views`` reads
each back with the final layout and fails if its worst setup or hold slack
differs from that of its source by more than 0.1 ps. Output paths lose 4 to
8 ps against the source, because a written figure can't carry the credit for
the clock path that the launching register shares with the reference
register (``runs/views_handoff.rst``).
