include = "signoff/obv.limits.toml"
design = "design.json"

[files]
synth = "build/obv/synth.v"
def = "build/obv/final.def"
gds = "build/obv/final.gds"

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
name = "lite_*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rate_*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "clk_cfg_out"
modes = ["scan"]
output_pct = [0, 40]

[[timing.port]]
name = "rst_*"
modes = ["scan"]
input_pct = [0, 5]
