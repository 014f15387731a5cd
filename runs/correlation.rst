=============================================
Correlation of the flow's extraction, release
=============================================

The release layout (release run of 1bd7234) was timed for hold at FF and for setup and hold at SS on
three extractions of the same routed database: sign-off's own, the flow's written file
``checks/mcr.spef`` from ``tools/write_spef.tcl``, and the extraction that the ECO makes in its own
session (``tools/eco.tcl``). Sign-off's SS, TT and FF files are equal byte for byte, so sign-off uses one
RC set for every corner, as the flow does. A difference of RC between corners therefore plays no part, and
neither does the SRAM's derate, which the constraints set alike for every extraction and which touches no
arc of a path into an SRAM input.

Two faults were found. The written file has almost no via resistance. ``tools/write_spef.tcl`` reads no
Liberty, so the session's resistance unit is the ohm, and the via values of the platform's
``setRC.tcl``, which are written in kilohms, are taken as ohms. After ``setRC.tcl`` the database holds
0.0172 for V1 in such a session and 17.2 in one that read the Liberty first. Every via of the written file
is then 0.0172 ohm, where sign-off's file holds about 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5 and
8.2 ohm on V6. The ECO reads the Liberty before
``setRC.tcl`` and gets the full values, so its own extraction is not affected. The written file, the
hand-off SPEF copied from it, the corner models, the port SDC and the port skew check that are made from it
are. The via resistance lies mostly on the clock tree, whose trunks carry many vias. Without it the
capture clock of the worst hold ends arrives a median 11 to 16 ps early by class and the launch clock 7 to
11 ps early, so hold reads up to 12.6 ps better than in sign-off.

The second fault remains in the ECO's own extraction. The flow's extraction gives the nets 12% more
capacitance than sign-off's. Sign-off's documentation gives ASAP7 one set of rules, and whether it is the
platform's file was not checked. The excess lies on the lower layers (M2 +21%, M3
+15%, M4 and M5 +7 to 9%, M6 equal, M7 -8%). It slows the cells that drive the data paths, by 4 to 5 ps
on the SRAM inputs, where a scan flop's QN drives about 10 fF. The clock trunks still reach the capture
side 2 to 4 ps early, which was not traced further. With each net's capacitance scaled to sign-off's total,
the largest gap on the 200 worst hold ends falls from 8.8 to 2.7 ps and the setup at SS agrees to 0.5 ps.
The extraction's options for coupling reach, context depth, coupling threshold and engine version leave
the excess between 8% and 10% on a sample of 3,005 nets, so the ECO keeps a margin for it. The flow now
asks 12 ps there, the block's own 6 ps and 6 ps above the largest gap of 5.3 ps on ends other than SRAM
inputs, whose hold the SRAM clock offset serves instead (``hold_causes.rst``).

Results
=======

Each column is one timing session on the same database, functional constraints, propagated clocks and the
LVT Liberty of the trimmed platform with ``fakeram_256x64.lib``. A gap is the slack on the flow's
extraction less the slack on sign-off's, over the 200 worst hold ends at FF by sign-off's extraction. It is
given as median and largest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's extraction
     - Written file (before)
     - ECO's extraction, and written file after the change
     - ECO's extraction, capacitance scaled per net
     - Rules with capacitance scaled per layer
   * - hold at FF, worst (ps)
     - +1.40
     - +6.15
     - +3.82
     - +2.50
     - +2.22
   * - setup at SS, worst (ps)
     - +11.10
     - +6.69
     - +1.61
     - +10.59
     - +8.31
   * - hold at SS, worst (ps)
     - +14.04
     - +12.09
     - +14.44
     - +13.05
     - +13.72
   * - gap, SRAM inputs, 56 ends (ps)
     -
     - +2.43, +12.57
     - +2.20, +8.81
     - +0.04, +2.38
     - +0.86, +3.09
   * - gap, scan inputs, 130 ends (ps)
     -
     - +3.00, +8.67
     - +1.51, +4.82
     - +0.18, +2.66
     - +0.79, +3.74
   * - gap, flop D inputs, 8 ends (ps)
     -
     - +7.82, +9.90
     - +3.69, +5.27
     - +1.72, +2.51
     - +1.61, +3.33
   * - gap, D inputs from ports (``m_axi_rdata`` into ``u_warp.u_fill.queue``), 6 ends (ps)
     -
     - +4.38, +4.96
     - +1.46, +2.41
     - +0.67, +1.10
     - +0.36, +0.82
   * - setup gap at SS, median over the 190 to 197 ends under 30 ps by sign-off's extraction (ps)
     -
     - -3.43
     - -6.43
     - +0.04
     - -1.87

Over all 544 hold ends under 10 ps by sign-off's extraction, the ECO's extraction reads the SRAM inputs
up to 9.75 ps high (95% of them within 7.00 ps), the scan inputs up to 4.82 ps, the flop D inputs up to
5.27 ps and the port inputs up to 2.41 ps. This agrees with the 9.9 ps that was measured on hold-fix-1
(Hold repair of missing ends only, with the delay cells, section Why the ECO margin was too small).

The worst hold end by every extraction is the port path from ``m_axi_rdata[93]`` into
``u_warp.u_fill.queue[0][93]``. The session on sign-off's extraction reads it at +1.40 ps, against the
+1.6 ps of the release run.

Where the gap lies
==================

The largest gap is on ``wd_in[24]`` of ``u_warp.u_buffers.g_buffer[1].g_bank[3]``, whose data comes from
``wdata_q[24]`` through one inverter. Each stage's delay was taken from the full clock paths and summed by
kind. A positive figure raises the hold slack.

.. list-table::
   :header-rows: 1

   * - Part of the hold slack
     - Written file less sign-off (ps)
     - ECO's extraction less sign-off (ps)
   * - clock wires, capture less launch
     - +9.70
     - +2.04
   * - clock cells, capture less launch
     - -0.62
     - +0.55
   * - data cells (``wdata_q[24]/QN``, inverter)
     - +6.49
     - +5.05
   * - data wires
     - -2.99
     - +1.17
   * - **slack, 5.92 ps in sign-off**
     - **+12.57**
     - **+8.81**

On the capture side the written file loses 19.9 ps of wire delay on the clock trunk, most of it in steps
of 4 to 7 ps on the wires of ``clknet_0_core_clk``, ``clknet_3_6__f_core_clk`` and
``clknet_5_19__f_core_clk``. The clock cells' delays stay within 2 ps, because the loads of the clock nets
agree to 3%. The data cells are slower on the flow's extraction because ``_009808_`` carries 11.4 fF
there against 9.8 fF in sign-off's.

.. list-table::
   :header-rows: 1

   * - Net
     - Sign-off, C (fF) and R (ohm)
     - Written file
     - ECO's extraction, and written file after the change
   * - ``clknet_0_core_clk``
     - 43.37, 5,000
     - 43.51, 4,283
     - 43.51, 4,971
   * - ``clknet_5_19__f_core_clk``
     - 16.74, 2,621
     - 16.30, 1,650
     - 16.30, 2,584
   * - ``_009808_`` (``wdata_q[24]`` to the inverter)
     - 9.76, 2,669
     - 11.42, 1,958
     - 11.42, 2,642
   * - all 144,148 nets, sum
     - 168.9 pF, 47.5 Mohm
     - 188.9 pF, 23.3 Mohm
     - 188.9 pF, 46.7 Mohm

The via resistance that sign-off's file implies was fitted over all nets. The difference of each net's
resistance between sign-off's file and the written one was fitted to the net's via count per cut layer
in the final DEF, with an rms residual of 1.1 ohm. The fit lies 3 to 6% above the values of sign-off's
separate via resistors (17.2, 11.8 and 8.2 ohm), which was not traced:

.. list-table::
   :header-rows: 1

   * - Cut layer
     - Vias in the DEF
     - Sign-off less written file, per via (ohm)
     - setRC.tcl (kilohm)
   * - V1
     - 485,832
     - 17.8
     - 0.0172
   * - V2
     - 575,942
     - 18.0
     - 0.0172
   * - V3
     - 199,688
     - 17.9
     - 0.0172
   * - V4
     - 83,695
     - 12.3
     - 0.0118
   * - V5
     - 41,009
     - 12.3
     - 0.0118
   * - V6
     - 20,258
     - 8.7
     - 0.0082

After the change the resistance of the flow's extraction is within 3% of sign-off's on 90% of the nets
over 50 ohm (median 0.98 of sign-off's). The capacitance is not changed by it, and is 19% above sign-off's
on the median net.

Change
======

The line that sources the platform's ``setRC.tcl`` is removed from ``tools/write_spef.tcl``. That
script makes no estimate, and without the line its extraction takes the kit's via resistances. The file
that it then writes equals byte for byte an extraction whose database vias were set to the ohm values. It
times like the ECO's own extraction, within 0.01 ps on every hold end at FF and every setup end at SS
under 30 ps, and differs from it on 30 nets. ``tools/eco.tcl`` is left as it is, because it reads the
Liberty first and its vias are right. Its hold margin of 10 ps stays, because the capacitance excess of
the flow's extraction leaves up to 9.75 ps on SRAM inputs at FF and reads setup at SS 9.5 ps low.

A rules file with the capacitance of each metal layer scaled by sign-off's capacitance per micron over the
flow's, fitted per layer over all nets against the wire lengths of the DEF (M2 0.828, M3
0.872, M4 0.934, M5 0.917, M6 0.995, M7 1.087) brings the largest hold gap to 3.7 ps and the worst setup
at SS to 2.8 ps under sign-off. The factors were fitted on this layout and tested on it, so they show what
such a calibration can reach, not what it holds on another layout. It is not proposed as the fix.

Commands
========

Every session ran on the release build in a scratch folder, on two threads or fewer under
``nice -n 10``, with the loading of ``tools/hold_ends.tcl``: LVT Liberty of one corner and the SRAM's,
the final database, one SPEF, ``set ::clock_tree_built 1`` and ``constraints/mcr_func.sdc``, propagated
clocks. Each wrote every hold end under 30 ps with its slack and clock arrivals, and the full clock paths
of ten named ends. A session took 12 s and an extraction 8 to 10 s. The extractions were made in sessions
of their own from the final database and the rules file of the trimmed platform:

- as ``tools/write_spef.tcl`` does now;
- without ``setRC.tcl``;
- with ``setRC.tcl`` and the database's via resistances multiplied by 1,000;
- with the Liberty read first, as ``tools/eco.tcl`` does, written out, and once more inside the timing
  session for timing alone;
- with coupling reach 3 and 10 tracks, context depth 2 and 5, coupling threshold 0 and 1 fF, and the four
  older engine versions, on a sample of 3,005 nets;
- with the scaled rules file.

The SPEF files, the DEF's via counts and wire lengths were compared in Python. The scratch scripts are
not part of the repository.

What was not checked
====================

Sign-off was not run. Its extraction was taken from the release run's files, and its timing is stood in
for by the timer on its file, which reads the worst hold end 0.2 ps below the release run's report. The
change to ``tools/write_spef.tcl`` was not made in the repository and no build ran with it, so the
hand-off SPEF, the corner models, the port SDC and the port skew check of the release still come from the
written file without via resistance and were not made again. The shift mode was not timed. The hold repair
inside the ECO extracts only selected nets exactly, and what this adds to the gap was not measured. Why the
clock trunks remain 2 to 4 ps faster after the capacitance is scaled was not traced. Only this one layout
was compared. The SRAM has a typical view only, so every figure through a macro is an estimate.

Later: OpenROAD's extraction
============================

On the head's layout G (``hold_causes.rst``) the same extraction was run once more in each tool, in
scratch sessions from the final DEF: the technology, cell and SRAM LEFs, the via resistances of 17.2,
11.8 and 8.2 ohm, ``define_process_corner -ext_model_index 0`` and ``extract_parasitics`` with the
platform's rules file. OpenROAD 26Q2 gave 174.5 pF over 134,111 nets, the router 195.5 pF over 134,122
(11 more port nets). OpenROAD's file has the same body as sign-off's ``SS.spef`` of that layout byte for
byte, so sign-off's extraction is OpenROAD's with these settings, and the excess above is the router's
own. Net by net, the router's capacitance is 1.063 times OpenROAD's plus 0.075 fF (least squares), 25%
more on nets under 1 fF and 5% more on nets over 10 fF. Reading the DEF in place of the database changed
nothing in the router's total.

The per-layer factors above were tried on G as well: the scaled rules gave 180.6 pF, still 3.5% over, so
they do not carry over to another layout, as was feared.

The flow now extracts the routed layouts with OpenROAD (``flow/extract.tcl``) for the hold pass after the
ECO, the final report, the own checks and the views, and the ECO's margin is no longer a pad for the
extraction (``hold_causes.rst``, trial H). On H, the flow's final report on that file reads setup +5.1 ps
at SS, and sign-off's slack check +5.103 ps.
