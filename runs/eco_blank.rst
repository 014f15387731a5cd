====================================================
ECO of release 1.2: blank of untracked overlays
====================================================

Estimate of added cells
=======================

The estimate below was written before the first run of the ECO stage, from
the patched RTL (``eco/blank_untracked/rtl.patch``) and the 1.1 layout. The
target of release 1.2 allows at most twice this figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Basis
   * - new registers
     - 3
     - CTRL bit 12 on ``lite_clk``, the untracked flag in the fit unit and the
       latched blank bit in the warp engine, each a scan flip-flop
   * - their next-state and read logic
     - 15
     - write enable and byte strobe of CTRL, the reset terms, the load
       enable of the flag, the acceptance enable of the blank bit, the gate
       on the entry's valid bit and bit 12 of the read data, about five
       gates a register with inverters for the flip-flops' inverted output
   * - hold buffers
     - 32
     - the new ``lite_clk`` to ``core_clk`` path needs the delay of the other
       settings paths into the warp engine (about ten buffers at FF), the
       three scan inputs about three each, and about a dozen for ends of
       1.1 that the pass at TT and the changed wires bring under its margin
   * - fill
     - 75
     - fill cells replaced in the gaps that take the new cells, one or two
       for each new cell
   * - total
     - 125
     -

No clock buffer is added, because each new register joins an existing clock
leaf, and no lockup latch, because the ``lite_clk`` register joins a
``lite_clk`` segment of its chain.

First run of the ECO stage
==========================

``make eco THREADS=6`` (``tools/eco_blank.mk``, ``tools/eco_blank.tcl``) ran under ``nice -n 10`` on the
final database of release 1.1 that make builds from commit 1af90b9 (``build/mcr/final/mcr.odb``), in
7 minutes 8 seconds from the first step to the router's rule check. The stage runs four steps, each a
session of the router that saves its database: ``place`` adds, places, clocks and stitches the new cells
and routes their nets, ``repair`` extracts and repairs, ``hold`` extracts again and pads the ends that
still miss, and ``fill`` puts the fill of 1.1 back. ``ECO_FROM`` starts a run at a later step. The final
database, netlist and GDS are then written by the flow's final stage, as in release 1.1.

Two faults of the first runs were mended before the run recorded here. The new cells and their nets had
the same names, which the router accepts but Verilog does not, so the shift simulation could not compile
the netlist: the new nets now take the prefix ``eco_blank_net_``. The fill cells put back had lost their
source type (``+ SOURCE DIST`` in the DEF), which the fill step now copies.

The new logic was mapped by hand from the RTL patch onto the 1.1 netlist. The write enable of CTRL, byte
strobe 1 and the lite reset were taken from the gates of ``cfg_resp_enable``, the load and hold of the
flag from those of ``ovl_phase``, and the acceptance enable and the core reset of the warp from those of
``width`` and ``entry_valid``. The CTRL read decode is computed from the ``read_address`` flops, and an OR
gate adds bit 12 to the next state of ``read_data[12]``. The gate on the entry's valid bit takes the
inverted output of the new blank flop.

Cells
-----

The ECO layout was compared with the 1.1 layout component by component in their final DEF files. Every
one of the 291,997 components of 1.1 is in the ECO layout with the same master, place, orientation and
status, except 28 fill cells. No cell of 1.1 was moved or removed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Where
   * - scan flip-flops (SDFHx1)
     - 3
     - ``u_regs.cfg_blank_untracked``, ``u_fit.ovl_untracked``, ``u_warp.blank``
   * - next-state and read logic
     - 16
     - AO32x1 3, AND5x1 3, AND2x2 3, AO22x1 1, OR2x2 1, INVx1 4, INVx2 1 (an inverter that the
       electrical repair sized up for the CTRL bit's wire into the warp engine)
   * - hold buffers (HB1xp67)
     - 2
     - scan inputs of ``u_fit.ovl_untracked`` and of ``u_fit.u_solver.operand_b[20]``
   * - fill removed
     - 28
     - fill cells of 1.1 whose sites the new cells took
   * - fill added
     - 31
     - fill of the gaps left beside the new cells
   * - cells moved or removed
     - 0
     -

The 21 cells and 31 fill cells make 52, against the estimate of 125 and the target's 250. The other
154,629 fill cells of 1.1 keep their names, masters and places.

Clock and scan
--------------

Each new flip-flop joins the nearest leaf buffer of its clock. Arrivals are at SS in the functional mode,
from the final report.

.. list-table::
   :header-rows: 1

   * - Register
     - Leaf
     - Distance to the buffer
     - Clock arrival
     - Other registers of the leaf
     - From their mean
   * - ``u_regs.cfg_blank_untracked``
     - ``clknet_leaf_9_lite_clk``
     - 3.9 um
     - 200.0 ps
     - 199.7 to 200.5 ps
     - -0.1 ps
   * - ``u_fit.ovl_untracked``
     - ``clknet_leaf_275_core_clk``
     - 9.7 um
     - 274.3 ps
     - 272.3 to 274.5 ps
     - +0.6 ps
   * - ``u_warp.blank``
     - ``clknet_leaf_260_core_clk``
     - 5.6 um
     - 272.5 ps
     - 271.0 to 273.6 ps
     - -0.5 ps

The ``lite_clk`` register goes between ``u_regs.cfg_resp_enable`` and ``u_regs.cfg_window_y[9]`` inside
the ``lite_clk`` segment of chain 5, the fit unit's flag goes on chain 9 and the warp's blank bit on
chain 15. Chains 5 and 9 now hold 1,720 flops and the other fourteen 1,719, so the chains stay within one
flop and no chain gained a clock change. The trace of release 1.1 shows ``lite_clk`` segments on chains 1
to 8 and none on chain 0, where the design review's case E4 gives chains 0 to 6; chain 5 lies in both.
Chain 15 runs along the correlation array, so its new flop adds about 128 um of scan wire.

Timing
------

Timing is read with OpenROAD's extraction of the layout. The columns before repair are those of the
layout with the new cells placed and routed. The worst hold end there was the new flag's scan input, at
5.8 ps at FF in both modes, because its chain neighbour sits next to it. The hold pass (margin 7 ps, ends
that miss only) put one delay cell there and one on the scan input of ``u_fit.u_solver.operand_b[20]``, an
end of 1.1 on chain 6 whose slack before the pass the log does not give. The second pass found no end under
7 ps and added nothing. The setup repair had nothing to do.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before repair (ps)
     - Hold before repair (ps)
     - Setup, final (ps)
     - Hold, final (ps)
   * - func, SS
     - 5.1
     - 9.1
     - 5.1
     - 9.1
   * - func, TT
     - 125.0
     - 8.6
     - 125.0
     - 8.8
   * - func, FF
     - 181.5
     - 5.8
     - 181.5
     - 7.1
   * - shift, SS
     - 2,157.3
     - 9.1
     - 2,157.3
     - 9.1
   * - shift, TT
     - 2,260.2
     - 8.6
     - 2,260.2
     - 8.8
   * - shift, FF
     - 2,318.9
     - 5.8
     - 2,318.9
     - 7.1

TNS is 0 in every scene. The final report (``build/mcr_eco/final/timing.rpt``) counts 126,513 cells
without fill, decap and taps (126,492 in 1.1), and lists no slew, capacitance or fanout violation. The
router's rule check of the final database reports 0 violations.

Own checks
----------

The project's checks were run on the ECO layout by calling the scripts with its paths.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layers (DEF and GDS)
     - pass, no shape on M8, M9, V7 or V8
   * - grid tracks
     - pass, M5 8.83%, M6 8.24%, M7 7.08% against 15, 15 and 25%
   * - SLVT share
     - pass, 0% of 126,513 instances
   * - port register skew
     - pass, worst port register 22.3 ps from its clock's mean at FF, limit 30 ps
   * - scan chains
     - pass, 16 chains of 1,719 and 1,720 flops, 27,506 flops, 10 lockup latches, every flop on a chain
   * - scan shift simulation
     - pass, 16 chains shifted through 1,848 cycles with no mismatch (129 or 130 bits checked a chain), with
       the ECO's scan order
   * - floorplan
     - pass, utilization 0.6605, 45 macros, 452 pins, 27,506 scan flops

The floorplan check reads the slack reports of the placed 1.1 layout (``build/mcr/place``), since the ECO
has no placement stage of its own.

Checks after the ECO run
------------------------

``make eco`` was run again from a build of the 1.1 layout that make had rebuilt from scratch. That build's
final DEF equals the one of the 1.1 release run (``sha256sum -c eco/base_def.sha256``, which fails on a
DEF with one character changed), and the ECO's final DEF and netlist came out byte for byte as in the
run above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-equiv``, the ECO netlist against the patched RTL, with the synthesis of the patched RTL
       as the proof's guide
     - equal, 4,131 points compared, 34 s on 6 threads
   * - sign-off's frozen check, ``signoff run signoff/mcr_eco.toml --only frozen``
     - ports, pins, pin order, outline and placement kept; ``cells_added`` 21, ``cells_removed`` 0,
       ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 72
   * - LEF abstract written from the ECO layout (``make views-eco``)
     - equal byte for byte to the one of the 1.1 layout and to ``views/mcr.lef``
   * - corner models written from the ECO layout
     - first recorded as within 0.003 ps of 1.1's, which was wrong: a comparison of each table with
       the models that make wrote from the 1.1 layout in the CI rehearsal of 72e144d gives a longer
       ``lite_clk`` minimum period (by 53, 36 and 26 ps at SS, TT and FF) and later AXI-Lite outputs
       (up to 25 ps in some entries); the base's sign-off found the difference (``release_1_2.rst``)
   * - sign-off's fault check, ``--only faults``
     - 4 of 4, the E1 fault ``blank_flag_every_end`` caught by the resets run (after the bench took the
       ECO's cases, ``runs/eco_bench.rst``)

The frozen check counts 21 added cells, the three registers, 16 gates and two hold buffers, and not
the fill. The estimate of 125 counted 75 fill cells and 32 hold buffers, so the figure is a sixth of
it and well under the bar of 250.

Sign-off's hold figure of the ECO layout is +6.434 ps, the same as 1.1's. This record first placed it
at TT, at ``u_search_store.u_memory.g_template[1].u_bank.hold_data[12]`` to ``u_sram.wdata_q[26]``, as
the notes of 1.1 did, and took the flow's 8.8 ps there for a difference of 2.4 ps. The slack check's
items of the release run (``release_1_2.rst``) show otherwise: that end is TT's worst, at +8.776 ps, which
the flow's 8.8 ps matches, and the figure of +6.434 ps is FF's, at
``u_prefilter.g_line[0].u_buffer.wdata_q[45]`` to its SRAM's ``wd_in[45]``, an end of 1.1 that the ECO
does not touch. The flow's worst FF hold is 7.1 ps, so its extraction reads that SRAM input at least
0.7 ps better than sign-off, and the ECO's hold pass, with its margin of 7 ps, does not see it. The
cause was not traced; sign-off reads the RVT libraries besides the LVT ones and its own copy of the
sequential library, where the flow reads the LVT libraries only.

A run of the ECO configuration's remaining checks (``signoff run signoff/mcr_eco.toml --only
gatesim,equiv,rtl,structure,crossings,frozen,macros,grid,antenna,ir,drc,lvs,corners,parasitics,slack,clocks,rebuilt,levels,goals
-j 8``) had passed rebuilt 4 of 4, structure 7 of 7, grid 7 of 7, macros 7 of 7, frozen 5 of 5,
parasitics 3 of 3, corners 11 of 11, slack 48 of 48, crossings 6 of 6, LVS 7 of 7, clocks 22 of 22,
equiv 6 of 6 and IR 2 of 2, with antenna not applicable, when this record was written. Its gatesim,
rtl, DRC, levels and goals checks had not finished when it was stopped; the release run
(``release_1_2.rst``) ran them all, and they passed.

Skew window
-----------

``tools/worst_paths.sh`` on the ECO layout with its OpenROAD extraction, now at TT too, gave these
worst slacks between the two clocks, in ps. Each skew figure of the integration notes is 30 ps plus the
smaller of the two slacks that the skew shortens.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``lite_clk`` to ``core_clk`` setup
     - ``core_clk`` to ``lite_clk`` hold
     - ``lite_clk`` late
     - ``lite_clk`` to ``core_clk`` hold
     - ``core_clk`` to ``lite_clk`` setup
     - ``lite_clk`` early
   * - SS
     - 94.90
     - 122.01
     - 125
     - 52.00
     - 139.46
     - 82
   * - TT
     - 269.32
     - 75.11
     - 105
     - 25.56
     - 296.62
     - 56
   * - FF
     - 361.24
     - 48.66
     - 79
     - 7.46
     - 381.49
     - 37

The worst ``core_clk`` to ``lite_clk`` hold at FF is ``u_regs.read_data[1]``, fed by a fit result
through three gates. The same report of the 1.1 layout (``build/worst_paths-H``) gives 48.69 ps there,
so the 118 ps that the 1.1 notes gave for ``lite_clk`` late at FF, read from the removal of the core
reset's synchronizer (88.61 ps, the first group of that report), was wrong, and 79 ps holds for 1.1
too.

Not checked
-----------

Setup and hold in the tables above come from OpenROAD's extraction read by the router's timer, not from
sign-off. The flow's final stage reports a static IR drop of 7.07% on VDD and
10.96% on VSS, the same as for release 1.1, which is not the measure of the specification and was not
looked at further.
