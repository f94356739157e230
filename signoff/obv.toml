# The feed points come from scripts/power_sources.py (make power-sources)
include = ["signoff/obv.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The layout judged; -D layout=... names another, such as a placed DEF
[vars]
layout = "build/obv"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, each with its own case analysis
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Line buffers and prediction FIFO
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan inserted in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are inserted after synthesis; the RTL declares the scan ports and ties scan_out low"

# The kit's own technology and cell LEFs, which the layout is built with
# The flow platform's copy of the technology LEF names its TopVia1 generate rule
# differently and carries other TopMetal1 rules, so a database made with the kit's
# LEF must be judged with it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Functional ports in scan mode, driven and sampled by the tester on clk_scan
# The specification budgets only the scan ports in this mode; the others are timed
# at the same 40% of the scan period, and the port resets, which the tester sets
# at the start of a cycle, at 5%.
[[timing.port]]
name = "axi_*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "tap_*"
modes = ["scan"]
input_pct = [0, 40]

[[timing.port]]
name = "flt_*"
modes = ["scan"]
output_pct = [0, 40]

[[timing.port]]
name = "rate_*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rst_*"
modes = ["scan"]
input_pct = [0, 5]

# AXI4-Lite slave in scan mode, timed from the forwarded clock
# In test mode clk_cfg_out is a generated clock of clk_scan, and the chip clocks its
# AXI4-Lite master from it as in the functional modes, so the SDC gives these budgets
# on clk_cfg_out and the tester does not sample clk_cfg_out.
[[timing.port]]
name = "lite_*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]

# Lockup latches between clock trees in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches join scan chain segments of two clock trees"

# Inputs the function does not read
[[allow]]
what = "unread_input"
names = ["lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]", "tap_hsync"]
reason = "registers are 32-bit words, so the two low address bits are ignored; the raster position comes from DE and vsync, as the interface specification states, so hsync is taken at the tap but not needed"

# Asynchronous inputs into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rate_ack"]
to = ["u_frame.u_sync_rate_ack.sync_q"]
reason = "the chip's confirmation of the rate switch, a level from chip logic on another clock"

# Levels, toggles and Gray pointers between the core, pixel and cfg domains
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_frame.abort_tgl", "u_frame.frame_go_apply", "u_frame.frame_go_tag", "u_frame.frame_go_tgl", "u_frame.rate_target", "u_frame.switching", "u_pred.core_idle", "u_regs.commit_q", "u_regs.rate_q", "u_regs.u_bridge.ack_tgl_q", "u_regs.u_bridge.req_tgl_q"]
reason = "FIFO Gray pointers; frame start and abort toggles with the frame tag and apply bit held while the toggle settles; the core's idle level; the programmed rate, the pending commit, the switch status and the rate that a switch reaches as levels; the register bridge's request and acknowledge toggles"

# Payload held while its toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.req_wdata_q", "u_regs.u_bridge.req_addr_q", "u_regs.u_bridge.req_write_q"]
to = ["u_regs.u_bridge.wdata_q", "u_regs.u_bridge.addr_q", "u_regs.u_bridge.rd_q", "u_regs.u_bridge.wr_q"]
gated_by = ["u_regs.u_bridge.req_tgl_q"]
reason = "the bridge's address, data and direction are held from before the request toggle changes until the pixel side has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.ack_err_q", "u_regs.u_bridge.ack_rdata_q"]
to = ["u_lite.resp_q", "u_lite.rdata_q"]
gated_by = ["u_regs.u_bridge.ack_tgl_q"]
reason = "the bridge's read data and error are held from before the acknowledge toggle changes until the cfg side has taken them"

# Port resets into their synchronizers and the block reset
[[crossing]]
scheme = "reset"
from = ["rst_cfg_n", "rst_core_n", "rst_pix_n", "u_regs.u_bridge.pix_up_q"]
modes = ["func_a", "func_b"]
reason = "each port reset enters its own domain's two-flop synchronizer, and all three together form the block reset, released by a synchronizer on each clock; the bridge clears its pixel-side state from the synchronized pixel reset"

# Applied rate into the clock muxes and the status register
# Each glitch-free mux takes the applied rate into a two-flop chain on each source,
# gated by the other source's enable, which is the mux's own handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_frame.rate_applied"]
to = ["u_clocks.u_clkmux_core.u_select_a.sync_q", "u_clocks.u_clkmux_core.u_select_b.sync_q", "u_clocks.u_clkmux_pix.u_select_a.sync_q", "u_clocks.u_clkmux_pix.u_select_b.sync_q", "u_regs.u_status_sync.sync_q"]
gated_by = ["u_clocks.u_clkmux_core.u_select_a.sync_q[1]", "u_clocks.u_clkmux_core.u_select_b.sync_q[1]", "u_clocks.u_clkmux_pix.u_select_a.sync_q[1]", "u_clocks.u_clkmux_pix.u_select_b.sync_q[1]"]
reason = "the applied rate, a level that changes only in vertical blanking; into the muxes it is gated by the other source's enable, and the mode-switch run checks that no clock pulse is shorter than half the faster period"

# Each mux source's enable into the other source's chain
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_clkmux_core.u_select_a.sync_q[1]", "u_clocks.u_clkmux_core.u_select_b.sync_q[1]", "u_clocks.u_clkmux_pix.u_select_a.sync_q[1]", "u_clocks.u_clkmux_pix.u_select_b.sync_q[1]"]
to = ["u_clocks.u_clkmux_core.u_select_a.sync_q", "u_clocks.u_clkmux_core.u_select_b.sync_q", "u_clocks.u_clkmux_pix.u_select_a.sync_q", "u_clocks.u_clkmux_pix.u_select_b.sync_q"]
gated_by = ["u_frame.rate_applied"]
reason = "a source starts only after the other source's enable, synchronized into its own chain, has fallen; with the applied rate this is the mux's handshake"

# Scan chain ends in the functional modes
[[crossing]]
scheme = "other"
from = ["u_checker.*"]
to = ["scan_out"]
modes = ["func_a", "func_b"]
reason = "chains that end in the pixel domain reach scan_out, which carries data only in scan mode; the path is bounded by set_max_delay in the functional modes"

# Port resets in test mode
[[crossing]]
scheme = "other"
from = ["rst_cfg_n", "rst_core_n", "rst_pix_n"]
modes = ["scan"]
reason = "in test mode the port resets bypass their synchronizers and reach the flops directly, as the tester drives them on clk_scan; the clock-mux flops on the functional sources take them through their own release synchronizers"

# Registers clocked apart from their tree
[[timing.offset]]
name = ["u_clocks.clkdiv_q*"]
reason = "the divider flop stands at the core clock root, ahead of the configuration tree it drives; it holds no port data, and in scan mode its output reaches clk_cfg_out only through the cfg test mux, which test mode holds on clk_scan"

# Kit DRC without the extra rule decks
# At this size the extra decks take over an hour on one core each, as at a
# release run of a block this large; the run prints that they were left out.
[decks]
extra_rules = false
