======================================
Floorplan, power grid, clocks and scan
======================================

The block is one flat partition with 45 SRAM macros standing in columns along its north edge, and the
standard cells in the channels between the columns and in a band along the south edge. Data flows from
the west edge, where the pixel stream and the register port enter, to the east edge, where the overlay
leaves, and the columns follow that order.

The release layout of 1bd7234 is built by the same floorplan and placement steps as the final layout of
f864016 (final-4), whose channel widths, pins and grid the tables below give. The two layouts part at
the clock tree stage, where the hold repair change begins, and the release run measured the same grid
shares and 452 pins (``runs/release.rst``).

Technology
==========

The product's stack stops at M7. The build makes a copy of the installed ASAP7 platform outside the
repository (``make platform``, ``flow/trim_platform.py``) and removes from its technology LEF the layers
M8, M9, V7 and V8, the vias VIA78, VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9, which
name them. The cut layer V9 and the Pad layer go as well, because the router stops on a cut layer that
has no via. The layout tool's set-up scripts of the copy lose only their lines for those layers (the M8,
M9 and Pad tracks and the V7 and V8 resistances), because the tool stops on a layer that the LEF no
longer has. Nothing else is changed, so the kit's rule decks apply as shipped. Signals route on M2 to M7, and
the grid uses M1, M2 and M5 to M7.

Outline
=======

The core is sized from the first synthesis so that the standard cells and the macros fill 66% of it,
with a width of 1.4 times its height. Its edges lie on a 2.16 um step in height (eight 0.27 um rows and
45 M4 tracks) and a 0.432 um step in width (eight sites and nine M5 tracks), and of the pairs on those
steps the one nearest to both targets is taken (``flow/outline.py``). The die adds a 2.16 um margin on
every side for the pins.

.. list-table:: Outline from the synthesis of the frozen RTL (973a021), ``make floorplan`` with the flow of f864016
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells
     - 112,976 cells, 17,122 um²
   * - macros
     - 45 x 702.24 um² = 31,601 um²
   * - core
     - 322.272 x 228.96 um = 73,787 um²
   * - utilization at the floorplan
     - 66.03%
   * - width over height
     - 1.408
   * - die
     - 326.592 x 233.28 um = 76,187 um²

The figures are those of ``outline.json`` in the build's floorplan folder. The synthesis report counts
113,021 cells, which include the 45 macros. The whole sign-off (``runs/signoff_whole.rst``) and the release run
(``runs/release.rst``) measure the same core and die on the final layout.

The synthesis is half again the area that the plan foresaw (about 11,000 um²), and the outline grew
with it. The design holds 27,515 flops (``make synth`` at 973a021), and each flop whose Q is read needs
an inverter because the scan-ready flop has only QN.

Macro columns
=============

Each SRAM is 16.72 um wide and 42 um tall, with its 139 signal pins and its supply pins on its west edge
in R0. Columns of four, 168 um tall, stand flush with the north core edge. A column is mirrored (MY)
where its pins must face east, so the two columns of a group face each other across the channel that
holds the group's logic, and the backs of neighbouring groups touch. From west to east:

.. list-table:: Columns and channels
   :header-rows: 1

   * - Order
     - Content
     - Orientation
   * - strip
     - pixel FIFO, AXI4-Lite slave and register file, against the west pins
     -
   * - 1, 2
     - line buffers 0 to 3 and 4 to 7, across the pre-filter channel
     - MY, R0
   * - 3 to 8
     - windows 0 to 23 in three facing pairs, across the capture and store channels
     - MY, R0 in each pair
   * - 9
     - templates 0 to 3, with window 24 below them in the south band, facing a channel of its own
     - MY
   * - 10, 11
     - tile buffers 0 and 1, four banks each, across the warp channel, flush with the east core edge
     - MY, R0

The south band, 60.096 um tall below the lowest macros in the final layout, holds the correlation array
as a row along the block, the normalizer,
the fit unit and the phase table. The columns are placed by ``flow/macros.tcl``, which finds the SRAMs by
their master and groups them by the unit that instantiates them.

Channel widths
--------------

Every channel keeps a row piece of at least 14 um between the keep-outs of its two columns, because the
kit's taps do not reach shorter rows: 14 + 2 x 1.08 = 16.16 um, and 15.08 um for the west strip. The
width that is left, 322.272 - 11 x 16.72 - 112.04 = 26.31 um, is shared by the logic that each channel
holds. The weights count the SRAMs that face the channel, each with about 140 wrapper flops and one hold
buffer on each of its 74 input pins (about 75 um² at SS), and the unit's datapath: pre-filter 1.2, each
window pair 1.0, templates 0.6, warp 1.4 (the interpolation and the address step) and the strip the rest.
Each share is taken from a total weight of 7.2 and rounded down to the 0.432 um step.

.. list-table:: Channel widths of the final layout of f864016, between the macro edges in its DEF
   :header-rows: 1

   * - Channel
     - Width (um)
   * - west strip
     - 19.79
   * - pre-filter
     - 20.48
   * - window pairs
     - 19.62 each
   * - templates
     - 18.32
   * - warp
     - 20.91

The pins of an SRAM edge need no more than that. 139 pins on a 42 um edge are one pin per 0.30 um, and
the 875 M4 tracks of that edge let each pin leave straight into the channel on M4 before it turns onto
M3 or M5.

Keep-outs and blockages
-----------------------

Rows are cut 1.08 um from every SRAM edge, and row pieces under 14 um are not made (``flow/tapcell.tcl``).
Each channel mouth, where the channel opens into the south band, carries a soft placement blockage 8 um
deep on either side of the column ends, so that global placement leaves room for the wires that turn
there. Taps stand every 24 um in each row.

Pins
====

.. list-table:: Pin edges, counted in the DEF of the final layout of f864016
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Placement
   * - west
     - ``s_pix_*``, ``s_axil_*``, ``pix_clk``, ``pix_rst_n``, ``lite_clk``, ``lite_rst_n``
     - 187
     - whole edge, M4
   * - north
     - ``m_axi_*``
     - 180
     - above the template and tile buffer columns, M5
   * - east
     - ``m_ovl_*``, ``s_req_*``
     - 48
     - beside the south band, M4
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 35
     - ``core_clk`` at the middle of the edge, M5

``flow/pins.tcl`` sets these regions from the placed columns before the pins are placed.

Power grid
==========

M1 and M2 rails follow the cell rows. Vertical M5 straps, horizontal M6 straps and vertical M7 straps
carry the supply down from the M7 straps, which are the block's VDD and VSS pins. Inside each SRAM's
outline the M5 straps continue at the same pitch and drop onto its M4 supply pins. The vias between M6
and M7 are given a cut pitch of 0.34 by 0.08 um, because the default array puts the V6 cuts 34 nm apart
where the deck wants 45.

.. list-table:: Grid against the track budgets, measured by ``make check-grid-tracks`` on the final layout of f864016
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Tracks blocked
     - Share, estimate
     - Share, measured
     - Budget
   * - M7 (pins)
     - 0.544
     - 17.28
     - 20 of 270
     - 7.4%
     - 7.07%
     - 25%
   * - M6
     - 0.288
     - 8.64
     - 12 of 135
     - 8.9%
     - 8.23%
     - 15%
   * - M5
     - 0.120
     - 4.32
     - 8 of 90
     - 8.9%
     - 8.82%
     - 15%
   * - M3, M4
     - via landings only
     -
     -
     - under 1%
     - M3 0.17%, M4 0.00%
     - 15%

In the estimate a strap blocks the tracks whose wires would come within the layer's spacing of it: its
width plus two spacings and one wire width, over the track pitch (M5 0.048 um, M6 and M7 0.064 um). The
check counts each strap's width and spacing over the tracks of the core (Own checks, Grid tracks), so its
shares are a little lower (``runs/final_checks.rst``).

The static drop follows from the pitches. Taking 0.33 A of logic current over 50,000 um² (6.6 uA/um²)
at 0.7 V, the worst M6 segment between two M7 straps carries 1 mA over 17.28 um and drops 2.8 mV, an M5
segment between two M6 straps 1.0 mV, and the rails between M5 straps 0.1 mV, about 4 mV or 0.6% with the
vias. The SRAMs draw about 7.7 mA each over their own area (5.4 mW, their Liberty power and the
specification's 1.5 mW), less than the logic. This is an estimate. Sign-off's
ir check measured the static drop on the release layout, fed at the 19 VDD and 18 VSS pin shapes on M7
with the workload's activity at TT (286.1 mW), at 1.17% (8.2 mV) on VDD and 1.53% (10.7 mV) on VSS
(``runs/release.rst``), two to two and a half times the estimate. The limit is 3% on each rail,
so the grid leaves room for about twice the measured power. The SRAMs enter that run with their
typical Liberty power and the specification's 1.5 mW each, so the measured drop is an estimate too.

The M7 strap pitch of 17.28 um, VDD first at 4.32 um from the core's west edge, is the pitch published
with the pin order.

Clocks
======

The root of ``core_clk`` is its pin at the middle of the south edge, so that the tree reaches the south
band and the channels by paths of similar length. The registers on each port are balanced to within 30 ps
of the clock's mean arrival, from which the port budgets count. ``lite_clk`` enters on the west edge next
to the register port and is timed together with ``core_clk``. ``pix_clk`` enters on the west edge and
clocks only the FIFO's write side and the input stage beside it.

The trees are built after placement by ``flow/cts.tcl`` and the router's tree builder, with clock wires
estimated on M5 (about 19 ohm/um against the platform's default of 51) and the skew of every tree bounded
to 30 ps, so that the builder does not spend skew on data paths. Branches behind clock gates are balanced
against the ungated ones. Three changes to the built trees follow, each to spare hold delay cells.

SRAM clocks
   The SRAM asks 50 ps of hold on every input at every corner, more than the clock to output of the
   wrapper register that drives it, so at the registers' own arrival each of the 74 inputs of a macro
   needs delay cells. The macros' clock pins are taken off before the tree is built, and
   ``flow/cts_sram.tcl`` then gives each macro a buffer beside its clock pin on the net above the leaf
   buffer nearest to it. ``flow/sram_clock_offset.tcl`` moves that buffer's input up the register tree,
   net by net, until the macro's clock comes 45 ps ahead of its wrapper registers at FF, taking only nets
   that already pass within 20 um of the clock pin, because a longer branch slows the rest of the tree.
   The 45 ps cover the 50 ps hold and the 8 ps uncertainty less the register's clock to output, with the
   block's 6 ps of hold margin on top. The write paths into the macro give up the same time in setup, against about
   400 ps of slack at SS, and the read data gain it. The macro's 218 ps clock to output keeps its read
   data clear of hold.

``lite_clk`` delay
   The register file's tree is small, so ``lite_clk`` reaches its registers about 130 ps (SS) before
   ``core_clk`` reaches the core's, and every path from a setting into the core needs that much hold
   delay. ``flow/lite_clock_delay.tcl`` puts one HB2xp67 delay cell between the pin and the tree's root,
   which delays ``lite_clk`` by about 47 ps at SS and 25 ps at FF. The settings' paths to the phase table
   and the pre-filter limit the delay, since they lose the same time in setup.

Scan order
   The chains are stitched by place before the tree exists (see Scan below), so consecutive flops often
   sit on two leaf nets, whose skew costs hold delay on the link. ``flow/scan_restitch.tcl`` reorders each
   chain's domain segments by leaf net once the tree stands, keeping each chain's flops, ports, lockup
   latches and synchronizer pairs, so that a link crosses leaves only where a leaf's group ends.

After these the SDC is read again, because the port budgets count from the mean arrival of the built
tree, and setup and hold are repaired at SS and FF together. ``scan_en`` is freed from its case analysis
for this repair, so that hold on the scan shift paths is repaired too.

Constraints
===========

``constraints/mcr_func.sdc`` and ``constraints/mcr_shift.sdc`` are in ps and fF, arranged by clock and
interface. In the functional mode ``lite_clk`` is a second clock from the same origin as ``core_clk``
with twice its period, so paths between them are ordinary synchronous paths. Their uncertainty carries
30 ps more in each direction (50 ps for setup, 38 ps for hold), the pin skew that the chip may leave
between the two clocks, so that every corner times the whole window. Paths between ``pix_clk``
and ``core_clk`` are bounded to one core period with their clock latencies ignored, and have no hold
check. The reset ports are bounded the same way, because each releases only through synchronizers.
No function crosses from ``pix_clk`` to ``lite_clk``, but a scan chain can, through its lockup latch,
so that crossing gets the same bound.
Port budgets count from the mean clock arrival at the registers. Every port is driven by a
BUFx4_ASAP7_75t_L and loaded with 10 fF. In the shift mode all three clocks run at 5 ns and are timed
together, ``scan_en`` is 1, the resets are held inactive, and every port has 1.0 ns in and out.

Scan
====

Synthesis maps every flop to DFFHQN, which has the scan twin SDFH. After the floorplan the script
``flow/scan_swap.tcl`` replaces each DFFHQNx1, x2 and x3 by the SDFH of the same drive, with SE on
``scan_en`` and SI on the flop's own D net, so the function does not change until the chains are
stitched. The reset synchronizers, whose flops have an asynchronous clear, stay plain and are not part of
any chain. The chains are stitched by placement after global placement (``flow/scan_stitch.tcl``, the flow's
POST_GLOBAL_PLACE_TCL): 16 chains balanced to within one flop, with a lockup latch wherever a chain
changes clock domain and no chain ending on a synchronizer's first stage. SDFH has only QN, so each chain
inverts. ``scan_en`` fans out to every scan flop and clock gate and gets its buffer tree from the repair
after placement.

Routing and finishing
=====================

Global routing takes M2 to M7 for signals and M4 to M7 for clocks, with a quarter of each layer's
capacity held back on M2 to M5 and 15% on M6 and M7, whose straps already block their own tracks
(``flow/fastroute.tcl``). Setup and hold are repaired once more on the global routes, again at both
corners. Detailed routing then runs on the same layers. The macros of a column stand 0.288 um apart,
because the SRAM's lowest signal pin lies 48 nm above its edge and a wire to it would otherwise come
within the spacing of the obstruction of the macro below.

The ECO stage (``tools/eco.tcl``) reads the routed database with both modes loaded: the functional
mode at SS and FF, and the shift mode on two scenes of its own at the same corners. It extracts the
wires, prints the worst setup and hold slack of each of the four, and repairs setup, hold, slew and
capacitance on the extracted wires in incremental rounds, each routed and extracted again, and a round
that makes things worse is taken back. Shift needs this stage, because it times the three clocks
together: the pixel FIFO's word paths into the core domain and the scan inputs, which reach flops of
every domain, need hold there, and the functional mode has no hold check on them. The stage prints the
slack of the four scenes again at its end. Its hold repair keeps only 3 ps in hand, because the router's
own extraction gives the nets about 12% more capacitance than sign-off's and reads hold up to 10 ps
better at FF (``runs/correlation.rst``).

A hold pass follows (``tools/eco_hold.tcl``). OpenROAD extracts the ECO's layout from its DEF with the
platform's rules and via resistances (``flow/extract.tcl``), as sign-off's own extraction does, and the
pass reads that file for the same four scenes, pads every end that misses 7 ps of hold (the block's 6 ps
and 1 ps for the short nets of the cells it adds, which the file lacks), and routes the changed nets
again. The final report, the own checks and the hand-off views read OpenROAD's extraction of the final
layout. Every session reads the SPEF ahead of the SDC, because the SDC's port delays count from the
register nearest the mean clock arrival, which is chosen on the wires present when the SDC is read.

Before the repair the stage sizes up every buffer above the leaves of a clock tree that the tree builder
left as a BUFx2 or BUFx3, to BUFx12f, legalizes the placement and routes the nets that this moved again.
Behind the routed wires such a buffer makes its branch late, and on a routed block of the same RTL built
before this step existed, one of them put the AXI read port's registers 36.5 ps after the mean arrival of
``core_clk`` at SS, against the 30 ps that the port registers are allowed. In the release layout of 1bd7234
the stage sized up twelve buffers, and the worst port register lies 14.6 ps from its clock's mean at SS
and 12.6 ps at FF (``make check-port-skew`` in the release run, ``runs/release.rst``).

Before the repair after the clock tree, ``flow/port_buffers.tcl`` puts a buffer on every signal input
that still reaches a gate or a flop directly, such as the scan inputs, which are joined only when the
chains are stitched, and marks every port buffer so that later repairs keep it.

``flow/finish.tcl`` then fills every row with filler and decap cells and ties every supply pin, and the
flow writes the final database, DEF, netlist and GDS. The GDS is streamed with KLayout from the flow's
results folder, with the technology file of the trimmed platform, so that the vias are kept.
``scripts/check_layers.py`` holds both the DEF and the GDS to M1 to M7. ``make route-pictures`` draws the
routed layout and the global routing congestion (``scripts/congestion_picture.py``).

The results of each stage are in the run records under ``runs/``.

Checks
======

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF and the flow's settings:
utilization and outline, pin edges and the clock root, column tops, orientation and facing, data-flow
order, keep-outs and short rows, supply pins on M7, no geometry on M8, M9, V7 or V8, scan flops in place
of plain ones, and the placed timing reports. It fails on a missing report or a line that it cannot
read. ``make check-floorplan-case`` shows it failing on the bad case in ``tests/cases/floorplan_bad``.
``make early`` runs sign-off's early checks of constraints and taps on the placed DEF.
