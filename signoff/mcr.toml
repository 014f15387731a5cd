include = ["signoff/mcr.limits.toml", "signoff/coverage.toml"]
design = "design.json"
# The bench takes about 450 s on the RTL, from which the patience was first set to 4. On the netlists of
# e1e1588 the track run took 15 times its RTL time on the synthesized netlist and over 42 times on the final
# one, so the time-outs are tripled.
patience = 12

# lite_clk is core_clk divided by two outside the block, each rising edge on a rising edge of core_clk
related_clocks = [["core_clk", "lite_clk"]]

[vars]
build = "build/mcr"

[files]
synth = "$build/synth/mcr.v"
def = "$build/final/mcr.def"
gds = "$build/final/mcr.gds"

[platform]
lef = ["$build/platform/asap7/lef/asap7_tech_1x_201209.lef", "$build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]

# Flat timing of a chip reads hold inside a block a few picoseconds worse than the block alone, so the block
# keeps 6 ps of hold slack at every end, in both modes and at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[mode]]
name = "func"
sdc = ["constraints/mcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low and leaves the scan inputs unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, transparent while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize", "s_axil_bresp", "s_axil_rresp"]
reason = "every read is an incrementing burst of 16-byte beats, and every register access answers OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot"]
reason = "registers are word aligned, protection attributes are ignored, and SLVERR and DECERR are both taken as a read error by the upper response bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_input.u_fifo.wr_gray*", "u_pixel_input.u_fifo.rd_gray*"]
reason = "pixel FIFO pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_input.overrun_toggle*"]
reason = "a FIFO overrun toggles a level that the core side turns into a one-cycle event"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_input.u_fifo.fifo_mem*"]
reason = "a FIFO word is read only after the synchronized write pointer covers it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pix_rst_n", "lite_rst_n"]
reason = "each reset asserts asynchronously in its synchronizers and at the port handshakes, reaches the logic through a register on the clock of each domain that it clears, and is released through a two-flop synchronizer there"

# The hand-off views committed in views/, written again by make views from the final layout before each
# whole run reads them
[[rebuilt]]
committed = "views/mcr.lef"
built = "$build/views/mcr.lef"

[[rebuilt]]
committed = "views/mcr_*.lib"
built = "$build/views/mcr_*.lib"

# Faults special to this block, each a fault of the design review put back into a copy of the RTL, which a
# top-level bench run must catch
[[fault]]
patch = "tests/faults/flat_patch_eligible.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_tile_unheld.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_tile_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/blank_flag_every_end.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cut_capture_pending.patch"
fails = "bench"

# The reset faults are found in the synthesized netlist by the own reset reach check. The platform is made
# again in the copy, since large built files need not be copied into it.
[[fault]]
patch = "tests/faults/regs_async_core_reset.patch"
command = "rm -f build/mcr/stamps/platform.done && make check-reset-reach"
says = "not forced by the reset"

[[fault]]
patch = "tests/faults/prefilter_async_abort.patch"
command = "rm -f build/mcr/stamps/platform.done && make check-reset-reach"
says = "not forced by the reset"
