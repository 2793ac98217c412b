include = "signoff/vpe.limits.toml"
design = "design.json"

[files]
synth = "build/vpe/results/ihp-sg13g2/vpe/base/1_2_yosys.v"
def = "build/vpe/results/ihp-sg13g2/vpe/base/6_final.def"
gds = "build/vpe/results/ihp-sg13g2/vpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"
