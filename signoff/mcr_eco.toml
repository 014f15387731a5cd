# Release 1.2: the blank of untracked overlays, made as an ECO on the routed database of release 1.1. The
# patched copies of the RTL, bench, model and cases are made in the build folder by make eco-src.
include = ["signoff/mcr_eco.limits.toml", "signoff/coverage.toml"]
design = "eco/blank_untracked/design.json"
# The bench takes about 450 s on the RTL, from which the patience was first set to 4. On the netlists of
# e1e1588 the track run took 15 times its RTL time on the synthesized netlist and over 42 times on the final
# one, so the time-outs are tripled.
patience = 12

# lite_clk is core_clk divided by two outside the block, each rising edge on a rising edge of core_clk
related_clocks = [["core_clk", "lite_clk"]]

[vars]
build = "build/mcr_eco"
base = "build/mcr"

# the synthesis of the patched RTL is the reference of the equivalence check
[files]
synth = "$build/synth/mcr.v"
def = "$build/final/mcr.def"
gds = "$build/final/mcr.gds"

[platform]
lef = ["$base/platform/asap7/lef/asap7_tech_1x_201209.lef", "$base/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]

# Flat timing of a chip reads hold inside a block a few picoseconds worse than the block alone, so the block
# keeps 6 ps of hold slack at every end, in both modes and at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# targets of the ECO on the figures of the frozen check: the estimate written before the first ECO run is 125
# cells (the ECO's run record)
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[frozen]
start = "$base/final/mcr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change adds three registers and their gates, so the netlist, the logic and the clock tree's sinks differ from release 1.1, and the new cells and their wires change the base layers and the routing"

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
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in every domain that it clears"

# The hand-off views committed in views/, written again by make views from the final layout before each
# whole run reads them
[[rebuilt]]
committed = "views/mcr.lef"
built = "$build/views/mcr.lef"

[[rebuilt]]
committed = "views/mcr_*.lib"
built = "$build/views/mcr_*.lib"

# Faults special to this block, each a fault of the design review put back into a copy of the RTL, which a
# top-level bench run on the patched copies must catch
[[fault]]
patch = "tests/faults/flat_patch_eligible.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/first_tile_unheld.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/first_tile_stale.patch"
build = "make eco-src"
fails = "bench"

# the review's fault E1 of the change, put into the patched copies after they are made
[[fault]]
name = "blank_flag_every_end"
build = "make eco-src && patch -s -p1 -d build/mcr_eco/src < tests/faults/blank_flag_every_end.patch"
fails = "bench"
