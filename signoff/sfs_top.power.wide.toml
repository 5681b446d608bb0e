# Written by scripts/power_sources.py from the top's final DEF: both ends of each TopMetal2 strap.
[power]
sources.VDD = [["TopMetal2", 5.80, 2196.18], ["TopMetal2", 2902.52, 2196.18], ["TopMetal2", 5.80, 2120.58], ["TopMetal2", 2902.52, 2120.58], ["TopMetal2", 5.80, 2044.98], ["TopMetal2", 2902.52, 2044.98], ["TopMetal2", 5.80, 1969.38], ["TopMetal2", 2902.52, 1969.38], ["TopMetal2", 5.80, 1893.78], ["TopMetal2", 2902.52, 1893.78], ["TopMetal2", 5.80, 1818.18], ["TopMetal2", 2902.52, 1818.18], ["TopMetal2", 5.80, 1742.58], ["TopMetal2", 2902.52, 1742.58], ["TopMetal2", 5.80, 1666.98], ["TopMetal2", 2902.52, 1666.98], ["TopMetal2", 5.80, 1591.38], ["TopMetal2", 2902.52, 1591.38], ["TopMetal2", 5.80, 1515.78], ["TopMetal2", 2902.52, 1515.78], ["TopMetal2", 5.80, 1440.18], ["TopMetal2", 2902.52, 1440.18], ["TopMetal2", 5.80, 1364.58], ["TopMetal2", 2902.52, 1364.58], ["TopMetal2", 5.80, 1288.98], ["TopMetal2", 2902.52, 1288.98], ["TopMetal2", 5.80, 1213.38], ["TopMetal2", 2902.52, 1213.38], ["TopMetal2", 5.80, 1137.78], ["TopMetal2", 2902.52, 1137.78], ["TopMetal2", 5.80, 1062.18], ["TopMetal2", 2902.52, 1062.18], ["TopMetal2", 5.80, 986.58], ["TopMetal2", 2902.52, 986.58], ["TopMetal2", 5.80, 910.98], ["TopMetal2", 2902.52, 910.98], ["TopMetal2", 5.80, 835.38], ["TopMetal2", 2902.52, 835.38], ["TopMetal2", 5.80, 759.78], ["TopMetal2", 2902.52, 759.78], ["TopMetal2", 5.80, 684.18], ["TopMetal2", 2902.52, 684.18], ["TopMetal2", 5.80, 608.58], ["TopMetal2", 2902.52, 608.58], ["TopMetal2", 5.80, 532.98], ["TopMetal2", 2902.52, 532.98], ["TopMetal2", 5.80, 457.38], ["TopMetal2", 2902.52, 457.38], ["TopMetal2", 5.80, 381.78], ["TopMetal2", 2902.52, 381.78], ["TopMetal2", 5.80, 306.18], ["TopMetal2", 2902.52, 306.18], ["TopMetal2", 5.80, 230.58], ["TopMetal2", 2902.52, 230.58], ["TopMetal2", 5.80, 154.98], ["TopMetal2", 2902.52, 154.98], ["TopMetal2", 5.80, 79.38], ["TopMetal2", 2902.52, 79.38]]
sources.VSS = [["TopMetal2", 5.80, 2158.38], ["TopMetal2", 2902.52, 2158.38], ["TopMetal2", 5.80, 2082.78], ["TopMetal2", 2902.52, 2082.78], ["TopMetal2", 5.80, 2007.18], ["TopMetal2", 2902.52, 2007.18], ["TopMetal2", 5.80, 1931.58], ["TopMetal2", 2902.52, 1931.58], ["TopMetal2", 5.80, 1855.98], ["TopMetal2", 2902.52, 1855.98], ["TopMetal2", 5.80, 1780.38], ["TopMetal2", 2902.52, 1780.38], ["TopMetal2", 5.80, 1704.78], ["TopMetal2", 2902.52, 1704.78], ["TopMetal2", 5.80, 1629.18], ["TopMetal2", 2902.52, 1629.18], ["TopMetal2", 5.80, 1553.58], ["TopMetal2", 2902.52, 1553.58], ["TopMetal2", 5.80, 1477.98], ["TopMetal2", 2902.52, 1477.98], ["TopMetal2", 5.80, 1402.38], ["TopMetal2", 2902.52, 1402.38], ["TopMetal2", 5.80, 1326.78], ["TopMetal2", 2902.52, 1326.78], ["TopMetal2", 5.80, 1251.18], ["TopMetal2", 2902.52, 1251.18], ["TopMetal2", 5.80, 1175.58], ["TopMetal2", 2902.52, 1175.58], ["TopMetal2", 5.80, 1099.98], ["TopMetal2", 2902.52, 1099.98], ["TopMetal2", 5.80, 1024.38], ["TopMetal2", 2902.52, 1024.38], ["TopMetal2", 5.80, 948.78], ["TopMetal2", 2902.52, 948.78], ["TopMetal2", 5.80, 873.18], ["TopMetal2", 2902.52, 873.18], ["TopMetal2", 5.80, 797.58], ["TopMetal2", 2902.52, 797.58], ["TopMetal2", 5.80, 721.98], ["TopMetal2", 2902.52, 721.98], ["TopMetal2", 5.80, 646.38], ["TopMetal2", 2902.52, 646.38], ["TopMetal2", 5.80, 570.78], ["TopMetal2", 2902.52, 570.78], ["TopMetal2", 5.80, 495.18], ["TopMetal2", 2902.52, 495.18], ["TopMetal2", 5.80, 419.58], ["TopMetal2", 2902.52, 419.58], ["TopMetal2", 5.80, 343.98], ["TopMetal2", 2902.52, 343.98], ["TopMetal2", 5.80, 268.38], ["TopMetal2", 2902.52, 268.38], ["TopMetal2", 5.80, 192.78], ["TopMetal2", 2902.52, 192.78], ["TopMetal2", 5.80, 117.18], ["TopMetal2", 2902.52, 117.18], ["TopMetal2", 5.80, 41.58], ["TopMetal2", 2902.52, 41.58]]
