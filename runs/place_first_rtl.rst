================================
First placement of the full RTL
================================

RTL revision a98e6c1 synthesized to 158,121 cells (31,569 registers) and 22,390 um² of standard cells
by the LEF, twice the area that the plan foresaw. The outline followed from 66% utilization at 1.4:1: a
core of 338.256 x 241.92 um. The 45 SRAMs stood in their columns and ``make check-floorplan`` passed on
every item. The flow ran from the netlist to the placed DEF in under four minutes on six threads.

Setup repair
============

Placement without timing repair (place-1) left 3,003 failing ends at a WNS of -306 ps. Setup repair
after detailed placement (``tools/place_repair.tcl``) brought the TNS from -132 ns to -11 ns (place-2).
With the repair told to close the ends within reach and to leave the few far ones (place-3), nine ends
miss:

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Start
   * - ``s_axil_wready``, ``s_axil_arready``, ``s_axil_awready``
     - -284.9
     - ``u_core_reset.stage_n[1]``
   * - ``m_axi_rready``
     - -49.0
     - ``u_core_reset.stage_n[1]``
   * - ``m_axi_arvalid``
     - -44.7
     - ``u_core_reset.stage_n[1]``
   * - ``u_warp.u_interp.out_data[7]`` (D and SI)
     - -43.5
     - ``u_warp.u_interp.bottom[0]``
   * - ``u_warp.queue_head`` (D and SI)
     - -33.2
     - ``u_warp.height[5]``

Cause
=====

The five ports are gated by the core reset after the synchronizer, whose output also drives the
synchronous reset of about 31,000 flops, so its buffer tree lies on the port path. The three AXI4-Lite
ready outputs cannot be met by any layout. They are timed against ``lite_clk`` with a 720 ps output
budget, and a path from a ``core_clk`` register to a ``lite_clk`` capture has one core period, 714 ps,
less than the budget alone. Those ports need a ``lite_clk`` register of the reset state next to the
pins, and the other two a ``core_clk`` register of their own. The two warp ends are logic depth in the
interpolation output and the request queue.

Before the repair the worst logic paths were the template sums of the capture (-247 ps), the write data
of the 25 window SRAMs, fanned out across all the window columns from one capture register (-225 ps), and
the same reset gating on the display ports (-189 ps). The repair closed all of them.

What was not run
================

No clock tree, routing or extraction yet, so hold, overflow and DRC are not measured. The scan chains
are not stitched. Sign-off's early checks ran on the place-1 DEF and passed sdc, constrained and
placement (taps). The exceptions item failed on the two false paths of the scan ports, which match no
path until the chains exist. The functional SDC now gives those ports a budget instead.

Revision 78bc018
================

In the next RTL revision the reset-gated ports meet their budgets. It synthesized to 111,796 cells
(27,507 registers, 16,970 um² of standard cells), so the outline shrank to 321.408 x 228.96 um at 66.00%.
The repair now also prices one percent of the period at ten percent of area
(``set_opt_config -area_per_period 10`` in ``tools/place_repair.tcl``), because the block's size is set
by its SRAMs. It closed every end (place-4):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (a98e6c1)
     - place-4 (78bc018)
   * - cells after synthesis
     - 158,121
     - 111,796
   * - WNS (ps)
     - -284.9
     - +6.3
   * - TNS (ps)
     - -1,091
     - 0
   * - hold, ideal clocks (ps)
     - +12.1
     - +9.1
   * - placed area (um²)
     - 56,991
     - 51,447

The least slack is in the warp interpolation (``u_warp.u_interp.top[11]``, +6.3 ps), the horizontal
pre-filter (``u_prefilter.u_horizontal.g_fir[2].u_fir.negative[24]``, +8.0 ps), the peak refinement and
the correlation lanes' products (+8 to +9 ps). ``make check-floorplan`` passed.

Sign-off's early checks then ran on the place-4 DEF with both modes: placement (taps), sdc (22 items),
constrained (19) and exceptions (3) passed, SIGNOFF PARTIAL, in 11 minutes on six cores. They ran from a
scratch copy of the project with its own design description, since the repository has none yet.
