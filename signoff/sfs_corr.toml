include = "signoff/sfs_corr.limits.toml"
name = "sfs_corr-$context"
design = "designs/sfs_corr.json"
patience = 4

[vars]
context = "ne"

[files]
synth = "build/sfs_corr/synth/sfs_corr.v"
def = "build/sfs_corr/place/sfs_corr.def"

[[mode]]
name = "func"
sdc = ["constraints/sfs_corr_func.sdc"]
vars = { CONTEXT = "$context" }

[[mode]]
name = "shift"
sdc = ["constraints/sfs_corr_shift.sdc"]
vars = { CONTEXT = "$context" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"
