============================================
First clock tree, route and GDS of the block
============================================

RTL revision 753637c synthesized to 113,021 cells (27,515 registers). The flow then ran on eight threads
from the netlist through the new stages: scan stitching after global placement, the clock tree and its
repair at SS and FF, global and detailed routing on M2 to M7, the ECO stage, fill and the GDS. Each
figure below names the run that made it. Timing is in the functional mode with the committed SDC,
derates and uncertainty in. The SRAM has a typical view only, so every figure that passes through it is
an estimate.

Scan chains in the placement
============================

``flow/scan_stitch.tcl`` now runs as the flow's POST_GLOBAL_PLACE_TCL. It stitched 27,503 scan flops
into 16 chains of 1,718 or 1,719 flops, with 14 lockup latches in the first placement and 12 in
route-3. ``scan_en`` keeps its buffer tree through the later repairs: in the final database it reaches
its sinks through 1,099 buffers and inverters, with at most 65 loads on a net. The first placement with the chains
(route-0) missed by 213 ps on one end::

  The worst path runs from scan_lockup_2_0/CLK to u_regs.bvalid$_DFFE_PP_/SI, with slack -213.003.

Chain 2 passes from the pixel domain to the register port domain through a lockup latch, and the SDC
had no bound between ``pix_clk`` and ``lite_clk``, so the path was timed as synchronous at the two
clocks' closest edges. No function crosses there, so the crossing now gets the same bound as the pixel
to core crossing and no hold check. After the tree a second scan path failed by 127 ps, from
``scan_in[2]`` to the first flop of its chain, a ``pix_clk`` FIFO word. Its input delay counts from the
core tree's mean arrival, about 300 ps, while the crossing bound ignores clock latency, so the bound
left almost no time for the wire. For route-1 to route-3 those paths were made false in the
functional mode, since shift times them in its own mode. The scan port section was later rewritten
without port delays (see below), which removes the cause.

Clock tree
==========

The trees are built with skew bounded to 30 ps and a slew aim of 60 ps at SS, clock wires estimated on
M5. In route-3 ``core_clk`` has a latency of 294 to 317 ps and 23 ps of skew by the builder, ``lite_clk``
215 to 221 ps and ``pix_clk`` 177 to 181 ps. Hold repair after the tree added 19,115 buffers.

The SRAM clock pins were first hung on the nearest leaf net of the register tree. At the typical corner
that left 558 clock pins above 60 ps of slew, the worst 148.8 ps, because each leaf buffer then drove a
macro pin up to 50 um away beside its own cluster. Each SRAM now gets a buffer of its own beside its
clock pin, driven from the net above the nearest leaf buffer. The largest clock pin slew at the typical
corner fell to 53.0 ps with no pin above 60, and hold repair after the tree needed 17,570 buffers in
place of 24,372.

Most hold buffers sit on the scan shift paths between neighbouring flops of a chain, which the repair
sees because ``scan_en`` is freed from its case analysis for it. Shift needs them at sign-off too.

``scripts/check_port_skew.py`` on the DEF of the tree, with estimated wires, passed: the worst port
register lies 24.8 ps from its clock's mean at SS and 14.0 ps at FF, against the limit of 30 ps.

Routing
=======

Global routing met every layer's capacity after the timing repair; the router reported only gcell
edges above the adjusted capacity, all with free tracks left. The first detailed route (route-1) ended
with 1,716 violations:

.. code-block:: text

   Violations left: 1676 Cut Spacing on V6, 34 Metal Spacing on M4, 6 Short on M4.

The V6 markers were the grid's own. Both the core grid and the SRAM grid joined M6 to M7 over each
macro, so narrow arrays at the strap edges stood 8 nm from the core grid's cuts. The SRAM grid now joins
M4 to M5 and M5 to M6 only. The M4 markers sat at ``rd_out[0]`` of every SRAM that stands on another one
in its column. That pin lies 48 nm above the macro's lower edge, so its wire came within the spacing of
the obstruction of the abutting macro below, and touched the macro's own VSS where the router reached
in. The macros of a column now stand 0.216 um apart.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
     - route-3
   * - change
     - first route
     - grid: no second M6 to M7 connection; M6 and M7 global-route adjustment 0.15
     - SRAMs of a column 0.216 um apart
   * - setup WNS / TNS at SS after the tree (ps)
     - -3.8 / -5.0
     - -1.0 / -1.0
     - -6.8 / -6.8
   * - hold WNS after the tree, SS / FF (ps)
     - +12.7 / +4.5
     - +12.9 / +4.0
     - +11.9 / +3.6
   * - global route, edges over adjusted capacity after repair
     - 43
     - 35
     - 59
   * - router violations
     - 1,716
     - 40
     - 0
   * - setup WNS / TNS at SS, extracted (ps)
     - +0.2 / 0
     - -0.5 / -0.5
     - -1.2 / -1.2
   * - hold WNS at SS / FF, extracted (ps)
     - +13.1 / +4.2
     - +16.4 / +0.2
     - +13.4 / +2.8
   * - design area after routing (um²)
     -
     - 53,569
     - 54,030

In route-3 the global router first counted 95 gcell edges over the adjusted capacity and 59 after the
repair, all with free tracks left, and 0.0% of the die above what detailed routing can fill. Detailed
routing took 50 s on eight threads and ended with no violation. The clock tree stage took 5.4 minutes,
most of it in the repair, and global routing with its repair 1.2 minutes. ``runs/mcr_congestion.png``
shows the global routing usage of route-3, and ``runs/mcr_routed.png`` the routed block.

ECO and final database
======================

``flow/eco.tcl`` read the route-3 database and found hold short by 37.1 ps with ``scan_en`` free, on
scan shift paths that the extracted wires made faster, and no setup, slew or capacitance miss in the
functional constraints. It repaired them, rerouted the 755 nets that it touched, and ended with no router
violation, setup at -1.3 ps and hold met. Fill, supplies and the final database followed.

.. list-table::
   :header-rows: 1

   * - Final database, extracted
     - SS
     - FF
   * - setup WNS / TNS (ps)
     - +0.4 / 0
     - +180.0 / 0
   * - hold WNS / TNS (ps)
     - +13.4 / 0
     - +4.4 / 0
   * - cells without fill, decap and taps
     - 146,783
     -
   * - design area (um²)
     - 54,052
     -

Slew, capacitance and fanout have no violator at SS and FF. ``scripts/check_port_skew.py`` on the final DEF and its extracted SPEF
passed: the worst port register lies 9.9 ps from its clock's mean at SS and 10.2 ps at FF. The whole
``core_clk`` tree spreads over 109.5 ps at SS by the same script (201 to 311 ps), against 23 ps by the
tree builder before the repairs; which sinks lie early was not looked at. The largest clock pin slew of
the final database at the typical corner, with
extracted wires, is 52.7 ps (an SRAM clock pin), and no pin is above 60 ps. ``scripts/check_layers.py`` passed on the
final GDS and DEF: no shape on M8, M9, V7 or V8. The GDS holds the signal vias (V1 to V6).

The scan port section of the functional SDC changed while route-3 ran: the ports lost their port delays
and keep a bound of one core period instead. The clock tree repair of route-3 used the earlier section,
and its routed and final figures above the later one.

What was not run
================

Sign-off (``signoff run``) was not run on the final DEF. The scan shift simulation
(``scripts/scan_shift_sim.py``) on the final netlist passed shift cycle 1,536 of 1,847 and then hit its
time limit of 20 minutes, so it has no result. The shift mode's timing was not reported, only the functional mode's with ``scan_en`` free during the repairs. The KLayout DRC deck and
the IR drop were not run. The final stage of route-3 ran by hand from the flow's own commands, after a
second synthesis had started, so the stamps of that build no longer match it and ``make final`` would
rebuild it from synthesis.
