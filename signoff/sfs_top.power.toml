# Written by scripts/power_sources.py from the top's final DEF: both ends of each TopMetal2 strap.
[power]
sources.VDD = [["TopMetal2", 5.80, 2168.20], ["TopMetal2", 2902.52, 2168.20], ["TopMetal2", 5.80, 2092.60], ["TopMetal2", 2902.52, 2092.60], ["TopMetal2", 5.80, 2017.00], ["TopMetal2", 2902.52, 2017.00], ["TopMetal2", 5.80, 1941.40], ["TopMetal2", 2902.52, 1941.40], ["TopMetal2", 5.80, 1865.80], ["TopMetal2", 2902.52, 1865.80], ["TopMetal2", 5.80, 1790.20], ["TopMetal2", 2902.52, 1790.20], ["TopMetal2", 5.80, 1714.60], ["TopMetal2", 2902.52, 1714.60], ["TopMetal2", 5.80, 1639.00], ["TopMetal2", 2902.52, 1639.00], ["TopMetal2", 5.80, 1563.40], ["TopMetal2", 2902.52, 1563.40], ["TopMetal2", 5.80, 1487.80], ["TopMetal2", 2902.52, 1487.80], ["TopMetal2", 5.80, 1412.20], ["TopMetal2", 2902.52, 1412.20], ["TopMetal2", 5.80, 1336.60], ["TopMetal2", 2902.52, 1336.60], ["TopMetal2", 5.80, 1261.00], ["TopMetal2", 2902.52, 1261.00], ["TopMetal2", 5.80, 1185.40], ["TopMetal2", 2902.52, 1185.40], ["TopMetal2", 5.80, 1109.80], ["TopMetal2", 2902.52, 1109.80], ["TopMetal2", 5.80, 1034.20], ["TopMetal2", 2902.52, 1034.20], ["TopMetal2", 5.80, 958.60], ["TopMetal2", 2902.52, 958.60], ["TopMetal2", 5.80, 883.00], ["TopMetal2", 2902.52, 883.00], ["TopMetal2", 5.80, 807.40], ["TopMetal2", 2902.52, 807.40], ["TopMetal2", 5.80, 731.80], ["TopMetal2", 2902.52, 731.80], ["TopMetal2", 5.80, 656.20], ["TopMetal2", 2902.52, 656.20], ["TopMetal2", 5.80, 580.60], ["TopMetal2", 2902.52, 580.60], ["TopMetal2", 5.80, 505.00], ["TopMetal2", 2902.52, 505.00], ["TopMetal2", 5.80, 429.40], ["TopMetal2", 2902.52, 429.40], ["TopMetal2", 5.80, 353.80], ["TopMetal2", 2902.52, 353.80], ["TopMetal2", 5.80, 278.20], ["TopMetal2", 2902.52, 278.20], ["TopMetal2", 5.80, 202.60], ["TopMetal2", 2902.52, 202.60], ["TopMetal2", 5.80, 127.00], ["TopMetal2", 2902.52, 127.00], ["TopMetal2", 5.80, 51.40], ["TopMetal2", 2902.52, 51.40]]
sources.VSS = [["TopMetal2", 5.80, 2206.00], ["TopMetal2", 2902.52, 2206.00], ["TopMetal2", 5.80, 2130.40], ["TopMetal2", 2902.52, 2130.40], ["TopMetal2", 5.80, 2054.80], ["TopMetal2", 2902.52, 2054.80], ["TopMetal2", 5.80, 1979.20], ["TopMetal2", 2902.52, 1979.20], ["TopMetal2", 5.80, 1903.60], ["TopMetal2", 2902.52, 1903.60], ["TopMetal2", 5.80, 1828.00], ["TopMetal2", 2902.52, 1828.00], ["TopMetal2", 5.80, 1752.40], ["TopMetal2", 2902.52, 1752.40], ["TopMetal2", 5.80, 1676.80], ["TopMetal2", 2902.52, 1676.80], ["TopMetal2", 5.80, 1601.20], ["TopMetal2", 2902.52, 1601.20], ["TopMetal2", 5.80, 1525.60], ["TopMetal2", 2902.52, 1525.60], ["TopMetal2", 5.80, 1450.00], ["TopMetal2", 2902.52, 1450.00], ["TopMetal2", 5.80, 1374.40], ["TopMetal2", 2902.52, 1374.40], ["TopMetal2", 5.80, 1298.80], ["TopMetal2", 2902.52, 1298.80], ["TopMetal2", 5.80, 1223.20], ["TopMetal2", 2902.52, 1223.20], ["TopMetal2", 5.80, 1147.60], ["TopMetal2", 2902.52, 1147.60], ["TopMetal2", 5.80, 1072.00], ["TopMetal2", 2902.52, 1072.00], ["TopMetal2", 5.80, 996.40], ["TopMetal2", 2902.52, 996.40], ["TopMetal2", 5.80, 920.80], ["TopMetal2", 2902.52, 920.80], ["TopMetal2", 5.80, 845.20], ["TopMetal2", 2902.52, 845.20], ["TopMetal2", 5.80, 769.60], ["TopMetal2", 2902.52, 769.60], ["TopMetal2", 5.80, 694.00], ["TopMetal2", 2902.52, 694.00], ["TopMetal2", 5.80, 618.40], ["TopMetal2", 2902.52, 618.40], ["TopMetal2", 5.80, 542.80], ["TopMetal2", 2902.52, 542.80], ["TopMetal2", 5.80, 467.20], ["TopMetal2", 2902.52, 467.20], ["TopMetal2", 5.80, 391.60], ["TopMetal2", 2902.52, 391.60], ["TopMetal2", 5.80, 316.00], ["TopMetal2", 2902.52, 316.00], ["TopMetal2", 5.80, 240.40], ["TopMetal2", 2902.52, 240.40], ["TopMetal2", 5.80, 164.80], ["TopMetal2", 2902.52, 164.80], ["TopMetal2", 5.80, 89.20], ["TopMetal2", 2902.52, 89.20], ["TopMetal2", 5.80, 13.60], ["TopMetal2", 2902.52, 13.60]]
