# CLOCK TREE, TOP
# Least lead of a top memory's clock over its registers' at the tree stage (ns); see flow/cts_top.tcl.
set memory_lead_margin 0.03
set htree_layers TopMetal1-TopMetal2

# ROUTING, TOP
# The top routes over the partitions on TopMetal2 between its straps. Metal2 carries the pin access of a
# spine near 80% full, so it keeps the most room.
set top_signal_layers Metal2-TopMetal2
# The kit asks 5.0 um between a TopMetal2 line wider than 2.5 um and any line beside it over more than 50 um
# (its wide-line spacing), where the technology LEF holds the router to 2.0 um. The 10 um straps get a routing
# keep-out along both long edges, so that the router's own spacing to the keep-out makes up the rest.
set wide_strap_layer TopMetal2
set wide_strap_width 2.5
set wide_strap_spacing 5.0
set top_layer_adjustments {
  Metal2 0.5
  Metal3 0.3
  Metal4-TopMetal2 0.15
}
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# REPAIR, TOP
# The setup repairs at global routing and on the routed top keep this much in hand. Sign-off's own extraction
# read up to 0.054 ns worse than the flow's on the same path, and the timing with the metal fill took up to
# 0.213 ns more at the top (release 1.2: +0.429 ns without the fill, +0.216 ns with it).
set setup_margin 0.3
