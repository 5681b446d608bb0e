# CLOCK TREE, TOP
set htree_layers TopMetal1-TopMetal2

# ROUTING, TOP
# The top routes over the partitions on TopMetal2 between its straps. Metal2 carries the pin access of a
# spine near 80% full, so it keeps the most room.
set top_signal_layers Metal2-TopMetal2
set top_layer_adjustments {
  Metal2 0.5
  Metal3 0.3
  Metal4-TopMetal2 0.15
}
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
