==========
Own checks
==========

The sign-off command measures timing, the layout, the decks and the function. The targets of the
specification that it does not measure are held by the short scripts below. Each prints one verdict line
(``NAME: PASS`` or ``NAME: FAIL``) and a small table of figures, and exits with 1 on a failure. A missing
file, a missing report section, a line that the script cannot parse, a crash or a time-out is a failure,
never a pass. Every script takes its inputs as paths on the command line, so it runs on any stage's
output.

.. list-table:: Checks
   :header-rows: 1
   :widths: 14 46 18 22

   * - Check
     - What it measures
     - Limit
     - Script
   * - layers
     - Shapes on M8, M9, V7 and V8 in a GDS, on every datatype of the layer numbers that the kit's layer
       map gives for them, and every statement of a DEF that names one of those layers: tracks, via
       definitions, pins, special and signal wiring, and vias used by name whose definition in the DEF
       or the technology LEF has such a layer.
     - none
     - ``scripts/check_layers.py``
   * - grid tracks
     - The share of routing tracks that the supply wires of the DEF take on each layer from M3 to M7,
       with the pitch, direction and spacing of the technology LEF.
     - M3 to M6 15%, M7 25%
     - ``scripts/check_grid_tracks.py``
   * - SLVT share
     - SLVT cells (names ending in ``_SL``) over all instances of a netlist or DEF. Tap, fill and decap
       cells are not counted.
     - 25%
     - ``scripts/check_slvt.py``
   * - port register skew
     - For each clock, at each corner given, the clock arrival at every register on a port path against
       that clock's mean arrival over its registers. It also gives each clock's insertion delay and skew.
     - 30 ps
     - ``scripts/check_port_skew.py``
   * - reset, four-state
     - A simulation of ``mcr`` from unknown register contents, with the three resets asserted from the
       start for their minimum lengths, the clocks running and every input idle. For 400 core cycles
       after the resets are released, no control output may be unknown or floating.
     - no unknown cycle
     - ``scripts/check_reset_fourstate.py``
   * - reset reach
     - In the synthesized netlist, every sequential input that a reset's asynchronous assertion reaches
       through combinational cells, from the outputs of the flip-flops that the reset clears
       asynchronously. Each such input must be one that the same reset clears.
     - none outside
     - ``scripts/check_reset_reach.py``

The floorplan and scan settings are held by ``scripts/check_floorplan.py``.

Grid tracks
===========

Each supply wire of the special nets on a layer is widened across the tracks by the layer's spacing for
its width (``SPACING``, or the ``SPACINGTABLE`` entry at zero parallel run length), half on each side, and
cut to the core, which is the extent of the rows. Overlapping wires are merged, so a strap is counted
once. The share is then

    share = Σ (w + s(w)) · l / (p · ⌊C / p⌋ · L)

where w and l are a wire's width and length inside the core, s(w) the spacing for that width, p the
layer's pitch, C the core span across the layer's direction and L the span along it. Via metal is not
counted. The script prints this formula below its table.

Port register skew
==================

The script runs one OpenROAD session for each corner (``scripts/port_skew.tcl``). It reads the LEF files,
the corner's Liberty, the DEF or database and the functional SDC, then the corner's SPEF, or with
``estimate`` the layer RC settings and placement parasitics. Clocks are propagated. A register is on a port
path when an input reaches its data pin through logic, or when its output reaches an output port. Clock,
scan and reset inputs are left out, because in the functional mode they are clocks, held or asynchronous.
A reset synchronizer whose output gates a ready signal at a port therefore counts as a port register.
The arrival at a register is the midpoint of the early and late rising arrival at its clock pin. The mean
is taken over the rising-edge registers of the clock, without the SRAM macros, as the port budgets in the
SDC are. Insertion delay is given as the least, mean and greatest arrival, and skew as the greatest less
the least.

Four-state reset
================

The testbench ``tests/checks/fourstate_tb.sv`` drives ``core_clk`` at 714 ps, ``lite_clk`` at 1,428 ps
rising with every other ``core_clk`` edge and ``pix_clk`` at 5.71 ns. ``lite_rst_n`` is held low for
1.428 ns and ``core_rst_n`` and ``pix_rst_n`` for 13.56 ns. The control outputs are the ready, valid and
last signals of every port: ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
``s_axil_rvalid``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_ovl_tvalid``, ``m_ovl_tlast`` and
``s_req_ready``. Data buses, response codes and the scan outputs are not checked. The SRAM model is a
run-time copy of the kit's, changed to write whole words, and the clock gate cell is the small model in
``tests/checks/icg_model.sv``. Any assertion that fails during the run also fails the check.

Reset reach
===========

A reset's asynchronous edge may arrive at any point of a clock cycle. State that the reset clears can
take it at that edge or the next, but state that the reset keeps must not see the edge through logic,
since each of its loads would decide alone at the next clock edge. The script reads the synthesized
netlist and the Liberty files of its cells, and groups the flip-flops with an asynchronous clear or preset
by the reset port that drives that pin, directly or through logic and other such flip-flops. From the
outputs of each group it walks forward through combinational cells to the first sequential inputs. Each
data input reached is evaluated in three-valued logic with the reset port low, the group's flip-flops in
their asserted state and every other signal unknown: an input that comes out 0 or 1 belongs to state that
the reset clears, and one that comes out unknown fails the check. A clock pin, a scan pin, an
asynchronous pin of another reset or a macro input on the walk fails it too. A flip-flop that the reset
clears but whose input the walk reached may hold a wrong value for one cycle, so its outputs are followed
once more into other clock domains, where a sequential input that the same reset does not clear also
fails. Inside one domain the walk stops there, and a clock gate's enable counts as a data input.

Commands
========

``make checks`` runs every check below on the final layout of the build, one make target each
(``check-floorplan``, ``check-layers``, ``check-grid-tracks``, ``check-slvt``, ``check-port-skew``,
``check-fourstate``, ``check-scan-chains``, ``check-scan-shift`` and ``check-reset-reach``, the last on
the synthesized netlist), so that ``make -k checks`` reports
them all. The port skew check reads a SPEF of the final layout that the build writes for it. ``make
signoff`` builds the block if needed, runs every own check, then the whole sign-off, and fails if either
failed. CI runs all of them but the shift simulation, which took 29 minutes of one core on the final
netlist (``runs/final_checks.rst``).

By hand, from the repository root, with ``PLATFORM`` the trimmed platform copy of the build and ``BUILD``
the build folder::

    scripts/check_layers.py --gds $BUILD/final/mcr.gds --def $BUILD/final/mcr.def \
        --tech-lef $PLATFORM/lef/asap7_tech_1x_201209.lef
    scripts/check_grid_tracks.py --def $BUILD/final/mcr.def --tech-lef $PLATFORM/lef/asap7_tech_1x_201209.lef
    scripts/check_slvt.py --netlist $BUILD/final/mcr.v
    scripts/check_port_skew.py --layout $BUILD/final/mcr.def --sdc constraints/mcr_func.sdc \
        --lef $PLATFORM/lef/asap7_tech_1x_201209.lef --lef $PLATFORM/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        --lef $PLATFORM/lef/fakeram_256x64.lef \
        --corner slow $BUILD/final/mcr_slow.spef $PLATFORM/lib/NLDM/*_LVT_SS_*.lib* $PLATFORM/lib/NLDM/fakeram_256x64.lib \
        --corner fast $BUILD/final/mcr_fast.spef $PLATFORM/lib/NLDM/*_LVT_FF_*.lib* $PLATFORM/lib/NLDM/fakeram_256x64.lib
    scripts/check_reset_fourstate.py $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    scripts/check_reset_reach.py --netlist $BUILD/synth/mcr.v --liberty "$PLATFORM/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*" \
        --liberty $PLATFORM/lib/NLDM/fakeram_256x64.lib --reset core_rst_n --reset pix_rst_n --reset lite_rst_n

For a netlist, ``--kit-cells L`` replaces the clock gate model by a run-time copy of the kit's cell
models, which the kit ships for RVT only, renamed to the netlist's LVT cells.

``tests/checks/run_selftest.sh`` runs every check on its bad input in ``tests/cases/checks`` and
expects each to fail with its verdict. It needs no make.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Verdict
   * - layers
     - ``layers_bad.def`` (M8 tracks, a via rule with V7 and M8, an M9 pin, an M8 strap, a via VIA78 that
       the trimmed LEF lacks) and a GDS with an M8 shape from ``make_layers_bad_gds.py``
     - 10 shapes or references
   * - grid tracks
     - a 20 um core from ``make_grid_bad.py`` with M7 and M6 straps
     - M7 37.02%, M6 16.23%
   * - SLVT share
     - ``slvt_bad.v``, three SLVT cells of six in two levels of hierarchy
     - 50.00%
   * - port register skew
     - ``port_skew_bad.v`` placed by ``make_port_skew_bad.tcl``, an input register behind six clock
       buffers
     - 75.6 ps slow, 42.4 ps fast
   * - reset, four-state
     - ``fourstate_bad_mcr.sv``, an ``mcr`` whose ``s_req_ready`` comes from a register without reset
     - 1 of 10 outputs unknown
   * - reset reach
     - ``reset_reach_bad.v``, a core reset synchronizer whose output enables a register that the reset
       keeps, beside one that it clears
     - 1 not cleared

Results
=======

The checks below ran in the release run (``runs/release.rst``), ``make signoff`` in a clean checkout of
1bd7234, on the release layout of the frozen RTL (973a021) as that run built it, beside the sign-off.
The four-state check of the final netlist with the kit's cell models is not a make target and ran apart,
on the same netlist.

.. list-table:: Results on the release layout
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - layers
     - final GDS and DEF
     - pass, nothing on M8, M9, V7 or V8 in 173 GDS cells, 26 track statements, 13 vias, 452 pins, 2
       special nets, 144,522 nets and 6 blockages
   * - grid tracks
     - final DEF
     - pass, M3 0.17%, M4 0.00%, M5 8.82%, M6 8.23%, M7 7.07%
   * - SLVT share
     - final netlist
     - pass, no SLVT cell among 137,052 instances (137,007 LVT cells and 45 macros)
   * - port register skew
     - final DEF and its SPEF, SS and FF
     - pass, worst port register 14.6 ps from its clock's mean at SS and 12.6 ps at FF, both on
       ``core_clk``. The ``core_clk`` tree reaches its 25,675 registers in 202.0 to 292.9 ps at SS.
   * - reset, four-state
     - RTL of 973a021
     - pass, every control output known for 400 cycles after the resets
   * - reset, four-state
     - final netlist, kit cell models
     - pass, every control output known for 400 cycles after the resets
   * - scan chains
     - final netlist
     - pass, 16 chains of 1,718 or 1,719 flops, 27,503 flops, 9 lockup latches
   * - scan shift
     - final netlist
     - pass, every bit at the scan outputs as shifted in, 129 or 130 bits compared on each of the 16
       chains in 1,847 shift cycles

The floorplan check (``make check-floorplan``) passed on the placed DEF of the same build, with a
utilization of 66.03% at the floorplan, a width over height of 1.4075, 45 macros, 452 pins, 27,503 scan
flops and a placed WNS of +6.0 ps at SS.
