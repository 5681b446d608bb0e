include = "signoff/sfs_corr.limits.toml"
name = "sfs_corr-$context"
design = "designs/sfs_corr.json"
patience = 4

[vars]
context = "ne"

[files]
synth = "build/sfs_corr/synth/sfs_corr.v"
def = "build/sfs_corr/final/sfs_corr.def"
gds = "build/sfs_corr/final/sfs_corr.gds"

# The partition's own port budgets, derived in the constraints' notes from the pipeline and the hop lengths.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "chain_in_*"
input_ns = [0.0, 2.71]

[[timing.port]]
name = "chain_out_*"
output_ns = [0.0, 4.41]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 50

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/sfs_corr_func.sdc"]
vars = { CONTEXT = "$context" }

[[mode]]
name = "shift"
sdc = ["constraints/sfs_corr_shift.sdc"]
vars = { CONTEXT = "$context" }

# The kit's own SRAM views: the flow platform's copy of the 256x64 view gives its read data a capacitance
# limit a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# The top's candidate table, which the partition's bench builds with the rest of the RTL.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition takes its reset from the top's synchronizer and has none to bypass; the port is declared so that its abstract matches the plan's port list"
