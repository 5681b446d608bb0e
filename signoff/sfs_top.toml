include = "signoff/sfs_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sfs_top/synth/sfs_top.v"
def = "build/sfs_top/place/sfs_top.def"

[[mode]]
name = "func"
sdc = ["constraints/sfs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "sfs_corr"
lef = "build/sfs_corr/abstract/sfs_corr.lef"
lib = { slow = "build/sfs_corr/abstract/sfs_corr_slow.lib", typical = "build/sfs_corr/abstract/sfs_corr_typ.lib", fast = "build/sfs_corr/abstract/sfs_corr_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"
