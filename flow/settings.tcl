# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set corner_names {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
set sram_corner_names {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Both clock gate cells stay barred for repair: only the gates that the RTL instantiates are wanted.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# OUTLINE
# wide: release 1.0, each slice's two memories in one row beside a 200 um inner column, and a spine of the
# height that the aspect ratio leaves. compact: slice 0's delay memory on the spine-facing edge, its sum
# memory alone in the row between the slices, and the spine that the top needs.
set outline compact

# FLOORPLAN, BOTH LEVELS
set utilization 0.63               ;# cells with scan flops over core less macros
set aspect_ratio 1.3               ;# die width over die height, at the top
set max_die_area 7.0e6             ;# um2
set channel_sites 83               ;# 39.84 um, the vertical channel in sites
# The compact spine is 96 rows (362.88 um), the least that holds the top's cells at 60% and its wires past
# the candidate table, on the strap lines (specification, Floorplan).
if {$outline eq "compact"} {
  set least_spine_rows 96
} else {
  set least_spine_rows 69          ;# 260.82 um, for the top's own logic
}
set track_pitch_x 0.48
set track_pitch_y 0.42

# FLOORPLAN, PARTITION
set partition_margin_sites 10      ;# core to die on the east and west edges
set partition_margin_rows 1        ;# core to die on the north and south edges
set column_width 200.0             ;# inner column beside the memory rows (wide)
set least_passage 300.0            ;# east of the row between the slices (compact)
set macro_gap 20.0                 ;# between the two memories of a slice
set macro_halo 2.0
set pin_keepout 10.0               ;# soft blockage below a memory's pin edge
set partition_pin_layer Metal4
set partition_pin_margin 10.0      ;# from the inner corner
set clock_pin_gap 20.0             ;# free edge east of clk_sym
set partition_pin_order {
  clk_sym
  rst_n
  scan_en
  scan_mode
  cfg_we
  cfg_addr*
  cfg_wdata*
  part_id*
  ctl_state*
  ctl_win
  ctl_first
  ctl_addr*
  sym_valid
  sym_i*
  sym_q*
  scan_in*
  scan_out*
  chain_out_valid
  chain_out_id*
  chain_out_score*
  chain_in_valid
  chain_in_id*
  chain_in_score*
}

# FLOORPLAN, TOP
set partition_places {
  u_corr_nw {R0   west north}
  u_corr_ne {MY   east north}
  u_corr_sw {MX   west south}
  u_corr_se {R180 east south}
}
set top_pin_layers {Metal3 Metal5}
set top_pin_pitch 0.84
set top_margin_sites 10            ;# core to die on the east and west edges, clear of the rails
set top_macro_gap 20.0             ;# candidate table to channel, header buffer to east edge
set partition_halo 2.0

# POWER GRID
set rail_width 0.44
set strap_width 2.2                ;# TopMetal1
set top_strap_width 10.0           ;# TopMetal2, fed from its ends
set strap_pitch 75.6
set strap_offset 13.6
# The top's TopMetal2 straps, VDD and VSS in turn at half the pitch, cross every partition on the same lines in
# the partition's own frame however the copy is mirrored: their centres lie top_strap_phase plus whole
# half-pitches above the partition's spine-facing edge (its y = 0). The kit's global TopMetal2 density minimum
# (TM2.c, 25%) is judged on each hardened block, so the partition carries floating TopMetal2 fill between those
# lines, in its GDS alone. The top places its straps on the lines and checks them, and keeps its TopMetal2 wires
# off the fill with routing obstructions.
set top_strap_phase 26.46
set top_strap_fill_space 4.0       ;# partition fill to the edge of a strap line
set partition_fill_edge 4.0        ;# partition TopMetal2 fill to the partition's edge
set partition_fill_keepout 1.0     ;# the top's TopMetal2 routing obstruction beyond the fill
set sram_strap_width 2.0           ;# Metal5 over the memories
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# SCAN
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 4
set clock_ports {clk_sym clk_apb}
set first_stage_pattern {(^|[./])stage1(\$.*)?$}  ;# the synchronizers' first register
set scan_row_band 15.12            ;# four rows per serpentine pass

# ECO RESERVE
# One cluster of spare cells in each tile of a grid over the partition's core and over the top's spine, sized in
# the specification's Floorplan section. Every spare cell and its tie cells carry the prefix.
set spare_prefix spare_
set spare_pitch 180.0              ;# target tile edge, both levels
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_xor2_1    1
  sg13g2_xnor2_1   1
  sg13g2_mux2_1    1
  sg13g2_a21o_1    1
  sg13g2_buf_2     1
  sg13g2_buf_8     1
  sg13g2_dlygate4sd3_1 1
}
set spare_tie_fanout 7             ;# the kit's fanout limit of 8, less one
set spare_reach 200.0              ;# a second clock's register within this of a cluster gets a spare flop

# PLACEMENT
set signal_layers Metal2-Metal5
# The top's spine needs about 0.87, to which the placer raises this. Asking for 0.86 or 0.95 there cost the
# top 0.4 to 0.7 ns of setup slack at placement.
set place_density 0.70
set max_placed_utilization 0.75

# METAL FILL
# Metal2 and Metal3 fill sits at the kit's minimum space to drawn shapes, and adds most to the clock nets and to
# long wires. The finish stage lists the clock nets and the nets of every path with less setup slack than
# fill_keepout_slack, and the GDS step keeps the fill of those two layers fill_keepout_space from their wires.
set fill_keepout_slack 0.7         ;# ns, worst corner, finish stage's own extraction
set fill_keepout_space 1.0         ;# um
