# Written by scripts/power_sources.py from the top's final DEF: both ends of each TopMetal2 strap.
[power]
sources.VDD = [["TopMetal2", 5.80, 2033.64], ["TopMetal2", 2676.92, 2033.64], ["TopMetal2", 5.80, 1958.04], ["TopMetal2", 2676.92, 1958.04], ["TopMetal2", 5.80, 1882.44], ["TopMetal2", 2676.92, 1882.44], ["TopMetal2", 5.80, 1806.84], ["TopMetal2", 2676.92, 1806.84], ["TopMetal2", 5.80, 1731.24], ["TopMetal2", 2676.92, 1731.24], ["TopMetal2", 5.80, 1655.64], ["TopMetal2", 2676.92, 1655.64], ["TopMetal2", 5.80, 1580.04], ["TopMetal2", 2676.92, 1580.04], ["TopMetal2", 5.80, 1504.44], ["TopMetal2", 2676.92, 1504.44], ["TopMetal2", 5.80, 1428.84], ["TopMetal2", 2676.92, 1428.84], ["TopMetal2", 5.80, 1353.24], ["TopMetal2", 2676.92, 1353.24], ["TopMetal2", 5.80, 1277.64], ["TopMetal2", 2676.92, 1277.64], ["TopMetal2", 5.80, 1202.04], ["TopMetal2", 2676.92, 1202.04], ["TopMetal2", 5.80, 1126.44], ["TopMetal2", 2676.92, 1126.44], ["TopMetal2", 5.80, 1050.84], ["TopMetal2", 2676.92, 1050.84], ["TopMetal2", 5.80, 975.24], ["TopMetal2", 2676.92, 975.24], ["TopMetal2", 5.80, 899.64], ["TopMetal2", 2676.92, 899.64], ["TopMetal2", 5.80, 824.04], ["TopMetal2", 2676.92, 824.04], ["TopMetal2", 5.80, 748.44], ["TopMetal2", 2676.92, 748.44], ["TopMetal2", 5.80, 672.84], ["TopMetal2", 2676.92, 672.84], ["TopMetal2", 5.80, 597.24], ["TopMetal2", 2676.92, 597.24], ["TopMetal2", 5.80, 521.64], ["TopMetal2", 2676.92, 521.64], ["TopMetal2", 5.80, 446.04], ["TopMetal2", 2676.92, 446.04], ["TopMetal2", 5.80, 370.44], ["TopMetal2", 2676.92, 370.44], ["TopMetal2", 5.80, 294.84], ["TopMetal2", 2676.92, 294.84], ["TopMetal2", 5.80, 219.24], ["TopMetal2", 2676.92, 219.24], ["TopMetal2", 5.80, 143.64], ["TopMetal2", 2676.92, 143.64], ["TopMetal2", 5.80, 68.04], ["TopMetal2", 2676.92, 68.04]]
sources.VSS = [["TopMetal2", 5.80, 1995.84], ["TopMetal2", 2676.92, 1995.84], ["TopMetal2", 5.80, 1920.24], ["TopMetal2", 2676.92, 1920.24], ["TopMetal2", 5.80, 1844.64], ["TopMetal2", 2676.92, 1844.64], ["TopMetal2", 5.80, 1769.04], ["TopMetal2", 2676.92, 1769.04], ["TopMetal2", 5.80, 1693.44], ["TopMetal2", 2676.92, 1693.44], ["TopMetal2", 5.80, 1617.84], ["TopMetal2", 2676.92, 1617.84], ["TopMetal2", 5.80, 1542.24], ["TopMetal2", 2676.92, 1542.24], ["TopMetal2", 5.80, 1466.64], ["TopMetal2", 2676.92, 1466.64], ["TopMetal2", 5.80, 1391.04], ["TopMetal2", 2676.92, 1391.04], ["TopMetal2", 5.80, 1315.44], ["TopMetal2", 2676.92, 1315.44], ["TopMetal2", 5.80, 1239.84], ["TopMetal2", 2676.92, 1239.84], ["TopMetal2", 5.80, 1164.24], ["TopMetal2", 2676.92, 1164.24], ["TopMetal2", 5.80, 1088.64], ["TopMetal2", 2676.92, 1088.64], ["TopMetal2", 5.80, 1013.04], ["TopMetal2", 2676.92, 1013.04], ["TopMetal2", 5.80, 937.44], ["TopMetal2", 2676.92, 937.44], ["TopMetal2", 5.80, 861.84], ["TopMetal2", 2676.92, 861.84], ["TopMetal2", 5.80, 786.24], ["TopMetal2", 2676.92, 786.24], ["TopMetal2", 5.80, 710.64], ["TopMetal2", 2676.92, 710.64], ["TopMetal2", 5.80, 635.04], ["TopMetal2", 2676.92, 635.04], ["TopMetal2", 5.80, 559.44], ["TopMetal2", 2676.92, 559.44], ["TopMetal2", 5.80, 483.84], ["TopMetal2", 2676.92, 483.84], ["TopMetal2", 5.80, 408.24], ["TopMetal2", 2676.92, 408.24], ["TopMetal2", 5.80, 332.64], ["TopMetal2", 2676.92, 332.64], ["TopMetal2", 5.80, 257.04], ["TopMetal2", 2676.92, 257.04], ["TopMetal2", 5.80, 181.44], ["TopMetal2", 2676.92, 181.44], ["TopMetal2", 5.80, 105.84], ["TopMetal2", 2676.92, 105.84], ["TopMetal2", 5.80, 30.24], ["TopMetal2", 2676.92, 30.24]]
