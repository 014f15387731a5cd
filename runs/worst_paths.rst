=====================================
Worst paths and clock skew of final-4
=====================================

The worst setup and hold paths of the final layout (final-4, RTL 973a021, layout scripts of f864016) were
taken from the whole sign-off run of ``signoff_whole.rst`` and timed again in the layout tool, one corner a
session on one thread, with the scripts of commit aa93b72::

  tools/worst_paths.sh build/mcr build/worst_paths build/snap3/signoff-whole

The inputs are the routed database ``build/mcr/final/mcr.odb``, its extracted parasitics
``build/mcr/checks/mcr.spef``, the LVT Liberty of the trimmed platform at SS or FF with the SRAM's
``fakeram_256x64.lib``, and ``constraints/mcr_func.sdc`` or ``constraints/mcr_shift.sdc`` with
propagated clocks. The three timing sessions (func at SS, func at FF, shift at FF) and the placement
trial took 152 s in all. The sign-off run gives the ranking of the endpoints, and from its folder the
script takes the ten setup and five hold endpoints that it reports in full, because sign-off's own reports
hold full paths for only five endpoints of each path group.

Sign-off extracts the layout itself, with its own via resistances. The same script was also run on that
extraction (``WORST_PATHS_SPEF=build/snap3/signoff-whole/parasitics/SS.spef``, which is also its FF
file)::

  WORST_PATHS_SPEF=build/snap3/signoff-whole/parasitics/SS.spef \
    tools/worst_paths.sh build/mcr build/worst_paths_signoff_spef build/snap3/signoff-whole

With sign-off's extraction the session reproduces sign-off's slacks to within 0.2 ps on every endpoint
below (worst setup +8.54 ps against +8.50 ps, worst hold +9.35 ps against +9.32 ps). With the project's
extraction the worst setup path reads +10.18 ps, 1.7 ps above sign-off, and the other endpoints lie within
3 ps of sign-off's slacks. The SRAM has a typical view only, so every figure of a path through a macro is an estimate.
None of the paths in the tables below passes through a macro.

Setup, func at SS
=================

Every one of the ten worst setup endpoints lies in the warp engine and is a register-to-register path of
``core_clk``. None of them is an SRAM access, a wire across a channel between macro columns or the
correlation array's broadcast tree. Logic depth dominates every one, at 477 to 521 ps of the 714 ps
period. Eight of them also lose about 34 ps to clock skew, and the other two 19 and 26 ps, because their
launching register hangs on a deeper branch of the tree than the capturing one.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start point
     - Unit
     - Sign-off (ps)
     - Project's extraction (ps)
     - Sign-off's extraction (ps)
     - What dominates
   * - ``out_data[4]``
     - ``fraction_v_h[3]``
     - ``u_warp.u_interp``
     - +8.50
     - +10.18
     - +8.54
     - logic depth, 16 cells (499 ps), with 33.8 ps of skew and a 27 um first wire
   * - ``out_data[7]``
     - ``fraction_v_h[3]``
     - ``u_warp.u_interp``
     - +10.20
     - +11.89
     - +10.23
     - logic depth, 18 cells (505 ps), the same skew and wire
   * - ``out_data[6]``
     - ``fraction_v_h[3]``
     - ``u_warp.u_interp``
     - +14.14
     - +16.13
     - +14.17
     - logic depth, 17 cells (496 ps), the same skew and wire
   * - ``queue_count[1]``
     - ``last_tile[2]``
     - ``u_warp``
     - +16.76
     - +16.74
     - +16.77
     - logic depth, 22 cells (481 ps) and 2 buffers, 33.4 ps of skew, 40 um end to end
   * - ``tag[9]``
     - ``last_tile[2]``
     - ``u_warp``
     - +17.14
     - +14.88
     - +16.97
     - logic depth, 21 cells (506 ps), 34.0 ps of skew
   * - ``tag[4]``
     - ``last_tile[2]``
     - ``u_warp``
     - +17.58
     - +14.86
     - +17.44
     - logic depth, 21 cells (506 ps), 33.8 ps of skew
   * - ``tag[8]``
     - ``last_tile[2]``
     - ``u_warp``
     - +17.74
     - +15.54
     - +17.57
     - logic depth, 21 cells (506 ps), 34.0 ps of skew
   * - ``queue_head``
     - ``height[8]``
     - ``u_warp``
     - +17.74
     - +14.91
     - +17.70
     - logic depth, 23 cells (477 ps), 85 um end to end with 41 ps of wire and 51 ps in 2 buffers
   * - ``out_data[15]``
     - ``bottom[13]``
     - ``u_warp.u_interp``
     - +17.95
     - +17.60
     - +17.87
     - logic depth, 22 cells (521 ps), 25.9 ps of skew
   * - ``tag[5]``
     - ``last_tile[2]``
     - ``u_warp``
     - +18.07
     - +15.90
     - +17.94
     - logic depth, 21 cells (506 ps), 33.8 ps of skew

Endpoints and start points are named below the unit's hierarchy prefix, and are a register's D pin and
clock pin. Cell counts, logic time, skew and distances are those of the session on the project's
extraction, in which the logic time excludes the launching register's clock-to-output (60 to 66 ps),
buffers and wire.

The ``out_data`` endpoints are the output registers of the vertical interpolation in ``mcr_warp_interp``,
``(256 top + (bottom - top) fv + 2048) >> 12``, which the RTL writes as two 12 x 8 products of ``bottom``
and ``top`` with the fraction ``fv``, their difference and two constants summed in one cycle. The path from
``fraction_v_h[3]`` runs through the partial products, two full-adder carry cells of their compression
and the final carry into bit 4 of the pixel. ``out_data[15]`` is the same step from the ``bottom`` operand.

The ``tag``, ``queue_count`` and ``queue_head`` endpoints are the job creation of the tile prefetch in
``mcr_warp``. From ``last_tile`` the path takes the raster successor of the last tile sent and then the
successor of that (each a 5-bit increment compared with the tile columns and rows), compares the result with
both buffers' tags, and chooses in the creation multiplexer whether to create a job, for which tile and on
which buffer. ``queue_head`` starts one step earlier, at the latched frame height, whose tile row count
``(height + 31) >> 5`` is recomputed every cycle. Both starts share nine cells of the creation decision.

Hold, FF
========

The five worst hold endpoints are the same in both modes, with the same slacks, because they are scan hops
whose timing does not depend on the clock period. Each goes from a flop's QN straight to the SI pin of the
next flop of its chain, with no cell between. In func the scan enable is held at 0, but the SDFH cell's
hold check on SI has no condition on it, so the hop is still checked. What sets these slacks is the
clock-to-output of the launching flop (about 29 ps at FF) against the 8 ps uncertainty, the flop's hold
time of about 6.5 ps and about 6 ps of skew between neighbouring leaves of one branch after pessimism
removal. None of them is an SRAM access, a wire or logic depth.

.. list-table::
   :header-rows: 1

   * - Endpoint (SI pin)
     - Start point (QN)
     - Unit
     - Sign-off, func and shift (ps)
     - Project's extraction (ps)
     - Sign-off's extraction (ps)
   * - ``hold_data[51]``
     - ``hold_data[49]``
     - ``u_search_store.u_memory.g_window[15].u_bank``
     - +9.32
     - +10.75
     - +9.35
   * - ``current_phase[2]``
     - ``current_phase[0]``
     - ``u_search_store``
     - +9.43
     - +10.89
     - +9.43
   * - ``bits[42]``
     - ``bits[151]``
     - ``u_corr_array.u_normalizer``
     - +9.51
     - +11.14
     - +9.52
   * - ``hold_address[1]``
     - ``hold_address[7]``
     - ``u_search_store.u_memory.g_window[21].u_bank``
     - +9.55
     - +9.88
     - +9.56
   * - ``row_address[13]``
     - ``row_address[15]``
     - ``u_warp.u_setup``
     - +9.60
     - +10.33
     - +9.61

Each extraction gives the same slacks in func as in shift at FF. On the project's extraction the ranking
changes among slacks within 1.7 ps of each other, and its worst hold endpoint is
``u_corr_array.u_normalizer.s2_tw[9]`` (SI) at +9.46 ps. The worst functional hold endpoint that is not
an SI pin, in sign-off's run, is the SRAM address input ``addr_in[3]`` of
``u_warp.u_buffers.g_buffer[1].g_bank[2].u_sram.u_macro`` from its wrapper register ``addr_q[3]``, at
+11.7 ps in both modes, an estimate because it rests on the SRAM's typical view.

Next change for the worst setup path
====================================

The vertical fraction registers are the end of a three-stage side band (``fraction_v_delay``,
``fraction_v_a``, ``fraction_v_h``) that carries the fraction from the stepper to the interpolation, and
placement has spread them along that route. The 32 ``fraction_v_h`` registers sit on 22 clock leaves
between x = 196 and 296 um and y = 29 and 136 um. ``fraction_v_h[3]`` and ``[4]`` sit at (296, 54) in the
south band beside the normalizer, on ``clkbuf_leaf_429`` behind seven tree buffers (288 ps at SS), while
the vertical step's cells and ``out_data[4]`` sit 27 um further north, at y = 80 to 86 um, on
``clkbuf_leaf_248`` behind six (246 ps). The same cone is timed from each bit of the fraction, and the
bits that sit elsewhere have more margin: 18 ps from ``fraction_v_h[2]`` at (258, 64), 48 ps from ``[1]``
and 78 ps from ``[7]``, which sits in the channel at (290, 77).

The next change is a placement region in the warp channel, about x = 290 to 310 um and y = 75 to 90 um,
for the registers of the horizontal and vertical steps (``u_warp.u_interp.top``, ``bottom``,
``fraction_v_h`` and ``out_data``), so that the vertical step's operands start beside its logic and on the
leaves of its output registers. The registers can move freely, because the paths into the 32
``fraction_v_h`` registers have at least 396 ps of setup and 55 ps of hold slack at SS. The RTL, the 20 ps
uncertainty and the 5% OCV stay as they are.

The gain was measured by a trial in memory (``tools/trial_interp_region.tcl``, the last session of
``tools/worst_paths.sh``). It moves ``fraction_v_h[3]`` and ``[4]`` beside the first cells of the vertical
step, at (296.8, 80.5) and (298.5, 81.8), and onto ``clkbuf_leaf_248``, then reroutes the changed nets and
extracts the whole layout again, before and after the move. That extraction reads the worst path 5.2 ps
lower than the SPEF does, so both sides of the comparison use it.

.. list-table:: Placement trial, func at SS (ps)
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``fraction_v_h[3]`` to ``out_data[4]``
     - +4.99
     - +42.01
   * - worst path to ``out_data[4]`` (after the move from ``bottom[1]``)
     - +4.99
     - +14.73
   * - ``last_tile[2]`` to ``tag[9]``, the block's worst after the move
     - +9.10
     - +9.14
   * - worst hold (the moved register's scan link to ``u_corr_array.u_normalizer.s9_var_mantissa[5]``)
     - +20.74
     - +11.51

Moving the two registers gains 37 ps on their own paths. The block's worst setup slack rises only by
4.2 ps, to that of the tile control paths, which carry the same 34 ps of skew from ``last_tile`` on
``clkbuf_leaf_375``. On sign-off's figures the block would move from +8.5 ps to about +17 ps. The region
must therefore take ``top`` and ``bottom`` as well, whose paths into ``out_data`` follow at +14.7 ps,
and the same treatment, or a tighter bound on the tree's skew, is the step after for ``last_tile``,
``tag`` and ``queue_*``. In the trial the moved registers kept their scan links to the normalizer flops
27 um away, whose hold fell to +11.5 ps at SS. The flow stitches the chains by placement, so a rebuild
with the region orders them again, and hold at FF was not timed in the trial.

A pipeline cut in the vertical step would leave ample margin, but it takes the last spare cycle of the
buffered-tile latency (9 of 10 cycles now) and changes the frozen RTL. A trial synthesis of
``mcr_warp_interp`` alone with the vertical step written as one 13 x 8 signed product of ``bottom - top``
was 4.6 ps slower than the RTL as written (-31.8 against -27.2 ps in the unit's own estimate), so that
rewrite is not proposed.

Skew between core_clk and lite_clk
==================================

``lite_clk`` is timed as a second clock of twice the period with rising edges on every other rising edge of
``core_clk``. The two clocks enter at separate pins and share no tree, so a skew d at the pins moves each
crossing path one for one. If ``lite_clk`` arrives later than ``core_clk`` by d, the hold slack of
core to lite paths and the setup slack of lite to core paths fall by d, and the other two rise by d. If it
arrives earlier, the reverse holds.

Every internal crossing was reported in both directions at SS and FF, the worst 200 endpoints of each
path group. Core to lite paths reach 34 endpoints, the register file's read data (``u_regs.read_data``,
the core's status read through the register port) and the core reset's synchronizer in the lite domain.
Lite to core paths reach 1,376 endpoints from the register file's settings (``cfg_*`` and
``roadmap_*_stored``), its phase-table read index, its command pulses (``capture_lite``, ``clear_lite``)
and, on SI pins, the scan chains' lockup latches.

.. list-table:: Worst slack of each crossing check (ps), project's extraction, with sign-off's in brackets
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Worst path (the corner that limits)
   * - core to lite, setup
     - +86.1 (+85.0)
     - +354.7 (+346.3)
     - ``u_fit.last_slot[1]`` to ``u_regs.read_data[14]`` (SS)
   * - core to lite, hold
     - +216.3 (+220.7)
     - +120.4 (+126.7)
     - ``u_fit.u_phase_table.reg_entry[103]`` to ``u_regs.read_data[15]`` (FF)
   * - lite to core, setup
     - +73.1 (+89.4)
     - +386.6 (+388.0)
     - ``u_regs.reg_phase_index[1]`` to ``u_fit.u_phase_table.reg_entry[87]`` (SS); with sign-off's
       extraction ``u_regs.cfg_height[0]`` to ``u_prefilter.in_last_row[9]``
   * - lite to core, hold
     - +84.8 (+77.0)
     - +27.1 (+19.7)
     - ``u_regs.cfg_resp_scale_x[1]`` to ``u_fit.u_solver.operand_b[1]`` (FF)
   * - lite to core, hold, scan lockup latch to SI
     - +82.9 (+74.6)
     - +31.7 (+24.3)
     - ``scan_lockup_5_0`` to ``u_fit.u_phase_table.g_entry[11].value[27]`` SI
   * - core reset to its lite synchronizer, recovery and removal
     - +219.7, +348.2
     - +424.7, +196.1
     - ``u_core_reset.stage_n[1]`` to ``u_regs.u_core_reset_lite.stage_n``

The skew that keeps every crossing slack non-negative is the smaller of two slacks in each direction.

.. list-table:: Largest pin skew of lite_clk against core_clk (ps), project's extraction, with sign-off's in brackets
   :header-rows: 1

   * - Direction
     - Corner
     - Largest skew
     - Limiting path
   * - lite_clk late
     - SS
     - 73.1 (89.4)
     - lite to core setup, ``u_regs.reg_phase_index[1]`` to ``u_fit.u_phase_table.reg_entry[87]``; with
       sign-off's extraction ``u_regs.cfg_height[0]`` to ``u_prefilter.in_last_row[9]``
   * - lite_clk late
     - FF
     - 120.4 (126.7)
     - core to lite hold, ``u_fit.u_phase_table.reg_entry[103]`` to ``u_regs.read_data[15]``
   * - lite_clk early
     - SS
     - 84.8 (77.0)
     - lite to core hold, ``u_regs.cfg_det_threshold[2]`` to ``u_fit.u_solver.operand_a[2]``, with core to
       lite setup 1.3 (8.0) ps behind
   * - lite_clk early
     - FF
     - 27.1 (19.7)
     - lite to core hold, ``u_regs.cfg_resp_scale_x[1]`` to ``u_fit.u_solver.operand_b[1]``
   * - lite_clk late
     - both
     - 73 (89)
     - the SS limit
   * - lite_clk early
     - both
     - 27 (19)
     - the FF limit

The figures count the functional paths (D pins). The scan lockup paths carry no data while the scan
enable is 0 in func. Counted too, they would lower only the early figure at SS, to 82.9 (74.6) ps, and not
the figure over both corners. The reset synchronizer's recovery and removal checks have more than 190 ps.

Across both extractions the block tolerates ``lite_clk`` up to 73 ps late and up to 19 ps early at its
pin. The early limit is tight because the register file's ``lite_clk`` tree reaches its flops in about
77 ps at FF while the solver's operand registers sit behind a clock gate at about 178 ps, and the path
from ``cfg_resp_scale_x`` has five cells. The two extractions differ by up to 16 ps on the lite to core
paths. With sign-off's extraction the capture clock of ``reg_entry[87]`` arrives 13.3 ps later and its
data 5.9 ps earlier.

The register port's paths are counted apart. Its inputs and outputs have their 0.72 ns delays against
``lite_clk`` itself, at the mean arrival of its registers, and no path runs from an ``s_axil_*`` input to a
``core_clk`` register or from a ``core_clk`` register to an ``s_axil_*`` output, so a skew between the two
clock pins does not move them. Their worst slacks are input setup +423.9 ps (SS), input hold +14.7 ps
(FF, ``u_regs.write_data[22]``), output setup +386.7 ps (SS, ``s_axil_arready``) and output hold
+57.9 ps (FF). With sign-off's extraction the input hold at FF is +12.4 ps.

Not checked
===========

- TT was not timed here, nor shift at SS, whose hold endpoints sign-off gives equal to func at SS.
- The placement region itself was not built. The trial moved two registers in memory, timed func at SS
  only, and left the scan links as they were.
- Sign-off reads a copy of the sequential Liberty without the ``when`` condition on the clock gates'
  falling arc. The sessions here read the platform's files as they are, which may account for the
  residue of up to 0.2 ps against sign-off.
- The skew figures take one fixed offset between the pins. Jitter between the two clocks beyond the
  uncertainty already in the constraints, and a skew that differs between edges, were not studied.
- The trial synthesis of the vertical step was a unit run in a build folder, not part of the script, and
  its netlist was not checked for equivalence. The difference form is equal by arithmetic modulo 2^22.

Release layout
==============

The same sessions were run on the release layout of 1bd7234, the layout of the hold repair change, once
with the project's extraction and once with the sign-off's extraction and worst endpoints from the
release run's timing folder::

  WORST_PATHS_SPEF=build/mcr/checks/mcr.spef tools/worst_paths.sh build/mcr build/worst/proj
  WORST_PATHS_SPEF=build/signoff/parasitics/SS.spef tools/worst_paths.sh build/mcr build/worst/signoff build/signoff

Setting ``WORST_PATHS_SPEF`` leaves out the placement trial, which was not run again. Slacks below are the
sign-off's (``sta.tsv`` of the release run).

.. list-table:: Ten worst setup endpoints, func at SS
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ps)
   * - ``u_prefilter.g_vertical[0].u_fir.prod2[21]``
     - ``u_fir.pair2[0]``
     - +11.2
   * - ``u_warp.v_low_offset[22]``
     - ``u_warp.v_low_sum[3]``
     - +11.8
   * - ``u_warp.tag[8]``, ``[4]``, ``[3]``, ``[9]``, ``[5]``, ``[7]``
     - ``u_warp.last_tile[0]``
     - +13.1 to +14.1
   * - ``u_warp.v_low_offset[20]``
     - ``u_warp.v_low_sum[3]``
     - +14.7
   * - ``u_warp.tag[2]``
     - ``u_warp.last_tile[0]``
     - +14.7

The worst path is now a product of the pre-filter's vertical FIR, 19 cells and 625 ps of logic, most of
them full adders and majority gates. Its launch flop is clocked 49 ps after its capture flop (307 against
258 ps at SS), of which the pessimism removal gives back 16 ps. The interpolator's out_data paths of
final-4 are no longer among the ten. The tile-control paths from ``last_tile`` follow, as before.

.. list-table:: Five worst hold endpoints at FF, the same in both modes
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ps)
   * - ``u_warp.u_fill.queue[0][93]``
     - ``m_axi_rdata[93]``
     - +1.6
   * - ``u_warp.u_buffers.g_buffer[0].g_bank[3]`` SRAM ``wd_in[24]``
     - its ``wdata_q[24]``
     - +5.3
   * - ``u_warp.u_buffers.g_buffer[1].g_bank[3]`` SRAM ``wd_in[28]``, ``wd_in[24]``
     - their ``wdata_q``
     - +5.7, +5.8
   * - ``u_search_store.u_memory.g_window[9]`` SRAM ``wd_in[54]``
     - its ``wdata_q[54]``
     - +6.1

The worst hold end is an input port, timed against the SDC's minimum input delay, and the next four are
SRAM write data from their own wrapper registers, which the macro's 50 ps hold binds. The scan hops of
final-4 (+9.3 ps) are no longer among them.

.. list-table:: Worst slack of each crossing check on the release layout (ps), project's extraction, with sign-off's in brackets
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Worst path (the corner that limits)
   * - core to lite, setup
     - +81.6 (+79.9)
     - +355.2 (+346.5)
     - to ``u_regs.read_data[14]`` and ``[15]`` (SS)
   * - core to lite, hold
     - +218.0 (+220.9)
     - +121.3 (+126.4)
     - ``u_fit.u_phase_table.reg_entry[103]`` to ``u_regs.read_data[15]`` (FF)
   * - lite to core, setup
     - +59.4 (+75.9)
     - +367.5 (+366.2)
     - ``u_regs.reg_phase_index[2]`` to ``u_fit.u_phase_table.reg_entry[54]`` (SS)
   * - lite to core, hold
     - +66.2 (+58.0)
     - +16.7 (+9.1)
     - ``u_regs.cfg_resp_scale_x[4]`` and ``[6]`` to ``u_fit.u_solver.operand_b[4]`` and ``[6]`` (FF)
   * - lite to core, hold, scan lockup latch to SI
     - +96.8 (+90.9)
     - +33.7 (+26.9)
     - to ``u_fit.u_solver.upper_half[16]`` SI

.. list-table:: Largest pin skew of lite_clk against core_clk on the release layout (ps), project's extraction, with sign-off's in brackets
   :header-rows: 1

   * - Direction
     - SS
     - FF
     - Over both corners and extractions
   * - lite_clk late
     - 59.4 (75.9), lite to core setup
     - 121.3 (126.4), core to lite hold
     - 59
   * - lite_clk early
     - 66.2 (58.0), lite to core hold
     - 16.7 (9.1), lite to core hold
     - 9

The early limit fell from 19 to 9 ps. With the sign-off's extraction at FF, ``cfg_resp_scale_x[6]`` is
clocked at 81.6 ps by the ``lite_clk`` tree, the flop and six gates take 124.8 ps from its clock pin to
the D pin of ``operand_b[6]``, and that register is clocked at 188.7 ps behind the solver's operand clock
gate, so with the 8 ps hold uncertainty 9.1 ps remain. final-4's repair padded ends that already met
their margin (``added_cells.rst``), which is the likely cause of the difference. The paths of the two
layouts were not compared one by one. The late limit fell from 73 to 59 ps, on the phase table's
write path from ``reg_phase_index``.
