include = ["signoff/sfs_top.limits.toml", "signoff/sfs_top.power.$outline.toml", "signoff/sfs_top.$outline.toml"]
design = "build/revb/design.json"
patience = 4

# The outline that the flow builds (flow/settings.tcl); make passes it on every run of the top. The supply feed
# points and the outline's own goals follow it.
[vars]
outline = "compact"

[files]
synth = "build/revb/sfs_top/synth/sfs_top.v"
def = "build/revb/sfs_top/final/sfs_top.def"
gds = "build/revb/sfs_top/final/sfs_top.gds"

# Revision B is a metal-only change of revision A's routed top through the ECO reserve.
[frozen]
start = "build/sfs_top/final/sfs_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B takes spare cells only, and routes its nets on Metal1 to Metal4, so the masks of Via4 and above are those of revision A"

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
modes = ["func"]
reason = "the symbol domain's synchronized reset clears the APB side's ready synchronizer at once, so the APB side sees the symbol reset without delay, and releases through two clk_apb stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.req_addr", "u_apb_if.req_wdata", "u_apb_if.req_write"]
reason = "address, data and direction are held stable while the request is up, and are taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "read data and error are held stable while the acknowledge is up, and are taken only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are ignored; the slave starts its request in the setup phase and ends the access with apb_pready, so it needs no apb_penable"

# The ECO's own targets: spare cells only, and no more nets routed again than the ECO note derives.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 17 nets of revision A whose pins change, strobe_pass, which leaves the strobe register's data pin, the 7 nets
# that the change adds, and the mask register's output net, which takes the RTL's name and so counts twice, once
# under each name (specification, section Revision B).
[[goal]]
figure = "nets_rerouted"
max = 27

# Faults of the change, planted in the patched copy of the RTL that the bench reads.
[[fault]]
patch = "tests/faults/revb_mask_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_no_readback.patch"
fails = "bench"
