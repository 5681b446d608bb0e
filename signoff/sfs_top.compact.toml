# The compact outline recovers the spine's empty rows, so its die is held to 5.7 mm2.
[[goal]]
figure = "die_area_um2"
max = 5700000
