include = ["signoff/nfe.limits.toml", "signoff/power_sources.toml", "signoff/coverage.toml"]
design = "design.json"

# about 112,000 instances and a 2.8 x 1.8 mm die: every tool gets three times
# its usual time-out
patience = 3

# the flow's build folder; another is given with -D build=FOLDER
[vars]
build = "build/nfe"

# the synthesized netlist is taken after the floorplan removed the buffers
# that ABC's area script inserts, which are counted in no cell figure
[files]
synth = "$build/2_floorplan.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/nfe.sdc"]
vars = { NFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/nfe.sdc"]
vars = { NFE_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after global placement"

# scan ports in func, where chains 0 to 7 run at the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# interface budgets hold in shift too
[[timing.port]]
name = "pcie_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "be_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# clocks, resets and the mode strap, driven like every other input
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "mode_nvme"
driver = "sg13g2_buf_2"
