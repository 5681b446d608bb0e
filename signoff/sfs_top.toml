include = ["signoff/sfs_top.limits.toml", "signoff/sfs_top.power.$outline.toml", "signoff/sfs_top.$outline.toml"]
design = "design.json"
patience = 4

# The outline that the flow builds (flow/settings.tcl); make passes it on every run of the top. The supply feed
# points and the outline's own goals follow it.
[vars]
outline = "compact"

[files]
synth = "build/sfs_top/synth/sfs_top.v"
def = "build/sfs_top/final/sfs_top.def"
gds = "build/sfs_top/final/sfs_top.gds"

# Port entries for the modes and ports that the locked limits leave open. The budgets of a stream's handshake
# signal follow its stream; the scan ports are timed against both clocks in shift.
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sof_strobe"
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/sfs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfs_top_shift.sdc"]

# The kit's own SRAM views: the flow platform's copy of the 256x64 view gives its read data a capacitance
# limit a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "sfs_corr"
lef = "build/sfs_corr/abstract/sfs_corr.lef"
gds = "build/sfs_corr/final/sfs_corr.gds"
lib = { slow = "build/sfs_corr/abstract/sfs_corr_slow.lib", typical = "build/sfs_corr/abstract/sfs_corr_typ.lib", fast = "build/sfs_corr/abstract/sfs_corr_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
to = ["u_sym_reset.stage1", "u_sym_reset.stage2"]
modes = ["func"]
reason = "the symbol reset pin reaches only its own synchronizer, which asserts at once and releases on the second clk_sym edge"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset pin reaches only its own synchronizer, which asserts at once and releases on the second clk_apb edge"

[[crossing]]
scheme = "reset"
from = ["u_sym_reset.stage2"]
to = ["u_sym_ready.stage1", "u_sym_ready.stage2"]
modes = ["func"]
reason = "the symbol domain's synchronized reset clears the APB side's ready synchronizer at once and is released through its two clk_apb stages; the synchronizer's output is taken by u_apb_if.sym_ready_q alone, which the project's reset crossing check holds"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_addr", "u_apb_if.req_wdata", "u_apb_if.req_write"]
to = ["u_regs.addr", "u_regs.wdata", "u_regs.write"]
reason = "address, data and direction have no reset and are loaded only as the request rises, so neither reset changes them while the synchronized request can be high; the symbol side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
to = ["u_apb_if.prdata", "u_apb_if.error_q"]
reason = "read data and error have no reset and are loaded only as the acknowledge rises, so neither reset changes them while the synchronized acknowledge can be high; the APB side takes them only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are ignored; the slave starts its request in the setup phase and ends the access with apb_pready, so it needs no apb_penable"

# FAULTS
[[fault]]
patch = "tests/faults/mask_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mask_no_readback.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_words_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ack_words_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abandoned_read_acked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refusal_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refusal_drain_late.patch"
fails = "bench"
