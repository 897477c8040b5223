include = "signoff/nfe.limits.toml"
design = "design.json"

[files]
synth = "build/nfe/1_synth.v"
odb = "build/nfe/6_final.odb"
gds = "build/nfe/6_final.gds"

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
