# Written by signoff/power_sources.tcl from build/flow/A4/results/sky130hd/rap/base/2_floorplan.odb, and again whenever the grid moves
[power]
sources.vccd1 = [
  ["met5", 25.840, 33.390],
  ["met5", 2725.880, 33.390],
  ["met5", 25.840, 65.280],
  ["met5", 2725.880, 65.280],
  ["met5", 25.840, 92.480],
  ["met5", 2725.880, 92.480],
  ["met5", 25.840, 119.680],
  ["met5", 2725.880, 119.680],
  ["met5", 25.840, 146.880],
  ["met5", 2725.880, 146.880],
  ["met5", 25.840, 174.080],
  ["met5", 2725.880, 174.080],
  ["met5", 25.840, 201.280],
  ["met5", 2725.880, 201.280],
  ["met5", 25.840, 228.480],
  ["met5", 2725.880, 228.480],
  ["met5", 25.840, 255.680],
  ["met5", 2725.880, 255.680],
  ["met5", 25.840, 282.880],
  ["met5", 2725.880, 282.880],
  ["met5", 25.840, 310.080],
  ["met5", 2725.880, 310.080],
  ["met5", 25.840, 337.280],
  ["met5", 2725.880, 337.280],
  ["met5", 25.840, 364.480],
  ["met5", 2725.880, 364.480],
  ["met5", 25.840, 391.680],
  ["met5", 2725.880, 391.680],
  ["met5", 25.840, 418.880],
  ["met5", 2725.880, 418.880],
  ["met5", 25.840, 446.080],
  ["met5", 2725.880, 446.080],
  ["met5", 25.840, 473.280],
  ["met5", 2725.880, 473.280],
  ["met5", 25.840, 495.650],
  ["met5", 2725.880, 495.650],
  ["met5", 25.840, 527.680],
  ["met5", 2725.880, 527.680],
  ["met5", 25.840, 554.880],
  ["met5", 2725.880, 554.880],
  ["met5", 25.840, 582.080],
  ["met5", 2725.880, 582.080],
  ["met5", 25.840, 609.280],
  ["met5", 2725.880, 609.280],
  ["met5", 25.840, 636.480],
  ["met5", 2725.880, 636.480],
  ["met5", 25.840, 674.630],
  ["met5", 2725.880, 674.630],
  ["met5", 25.840, 690.880],
  ["met5", 2725.880, 690.880],
  ["met5", 25.840, 718.080],
  ["met5", 2725.880, 718.080],
  ["met5", 25.840, 745.280],
  ["met5", 2725.880, 745.280],
  ["met5", 25.840, 772.480],
  ["met5", 2725.880, 772.480],
  ["met5", 25.840, 799.680],
  ["met5", 2725.880, 799.680],
  ["met5", 25.840, 826.880],
  ["met5", 2725.880, 826.880],
  ["met5", 25.840, 854.080],
  ["met5", 2725.880, 854.080],
  ["met5", 25.840, 877.950],
  ["met5", 2725.880, 877.950],
  ["met5", 25.840, 908.480],
  ["met5", 2725.880, 908.480],
  ["met5", 25.840, 935.680],
  ["met5", 2725.880, 935.680],
  ["met5", 25.840, 962.880],
  ["met5", 2725.880, 962.880],
  ["met5", 25.840, 990.080],
  ["met5", 2725.880, 990.080],
  ["met5", 25.840, 1017.280],
  ["met5", 2725.880, 1017.280],
  ["met5", 25.840, 1044.480],
  ["met5", 2725.880, 1044.480],
  ["met5", 25.840, 1071.680],
  ["met5", 2725.880, 1071.680],
  ["met5", 25.840, 1098.880],
  ["met5", 2725.880, 1098.880],
  ["met5", 25.840, 1126.080],
  ["met5", 2725.880, 1126.080],
  ["met5", 25.840, 1153.280],
  ["met5", 2725.880, 1153.280],
  ["met5", 25.840, 1180.480],
  ["met5", 2725.880, 1180.480],
  ["met5", 25.840, 1207.680],
  ["met5", 2725.880, 1207.680],
  ["met5", 25.840, 1234.880],
  ["met5", 2725.880, 1234.880],
  ["met5", 25.840, 1262.080],
  ["met5", 2725.880, 1262.080],
  ["met5", 25.840, 1289.280],
  ["met5", 2725.880, 1289.280],
  ["met5", 25.840, 1316.480],
  ["met5", 2725.880, 1316.480],
  ["met5", 25.840, 1340.210],
  ["met5", 2725.880, 1340.210],
]
sources.vssd1 = [
  ["met5", 25.840, 23.730],
  ["met5", 2725.880, 23.730],
  ["met5", 25.840, 51.680],
  ["met5", 2725.880, 51.680],
  ["met5", 25.840, 78.880],
  ["met5", 2725.880, 78.880],
  ["met5", 25.840, 106.080],
  ["met5", 2725.880, 106.080],
  ["met5", 25.840, 133.280],
  ["met5", 2725.880, 133.280],
  ["met5", 25.840, 160.480],
  ["met5", 2725.880, 160.480],
  ["met5", 25.840, 187.680],
  ["met5", 2725.880, 187.680],
  ["met5", 25.840, 214.880],
  ["met5", 2725.880, 214.880],
  ["met5", 25.840, 242.080],
  ["met5", 2725.880, 242.080],
  ["met5", 25.840, 269.280],
  ["met5", 2725.880, 269.280],
  ["met5", 25.840, 296.480],
  ["met5", 2725.880, 296.480],
  ["met5", 25.840, 323.680],
  ["met5", 2725.880, 323.680],
  ["met5", 25.840, 350.880],
  ["met5", 2725.880, 350.880],
  ["met5", 25.840, 378.080],
  ["met5", 2725.880, 378.080],
  ["met5", 25.840, 405.280],
  ["met5", 2725.880, 405.280],
  ["met5", 25.840, 432.480],
  ["met5", 2725.880, 432.480],
  ["met5", 25.840, 459.680],
  ["met5", 2725.880, 459.680],
  ["met5", 25.840, 486.880],
  ["met5", 2725.880, 486.880],
  ["met5", 25.840, 505.310],
  ["met5", 2725.880, 505.310],
  ["met5", 25.840, 514.080],
  ["met5", 2725.880, 514.080],
  ["met5", 25.840, 541.280],
  ["met5", 2725.880, 541.280],
  ["met5", 25.840, 568.480],
  ["met5", 2725.880, 568.480],
  ["met5", 25.840, 595.680],
  ["met5", 2725.880, 595.680],
  ["met5", 25.840, 622.880],
  ["met5", 2725.880, 622.880],
  ["met5", 25.840, 650.080],
  ["met5", 2725.880, 650.080],
  ["met5", 25.840, 664.970],
  ["met5", 2725.880, 664.970],
  ["met5", 25.840, 704.480],
  ["met5", 2725.880, 704.480],
  ["met5", 25.840, 731.680],
  ["met5", 2725.880, 731.680],
  ["met5", 25.840, 758.880],
  ["met5", 2725.880, 758.880],
  ["met5", 25.840, 786.080],
  ["met5", 2725.880, 786.080],
  ["met5", 25.840, 813.280],
  ["met5", 2725.880, 813.280],
  ["met5", 25.840, 840.480],
  ["met5", 2725.880, 840.480],
  ["met5", 25.840, 868.290],
  ["met5", 2725.880, 868.290],
  ["met5", 25.840, 894.880],
  ["met5", 2725.880, 894.880],
  ["met5", 25.840, 922.080],
  ["met5", 2725.880, 922.080],
  ["met5", 25.840, 949.280],
  ["met5", 2725.880, 949.280],
  ["met5", 25.840, 976.480],
  ["met5", 2725.880, 976.480],
  ["met5", 25.840, 1003.680],
  ["met5", 2725.880, 1003.680],
  ["met5", 25.840, 1030.880],
  ["met5", 2725.880, 1030.880],
  ["met5", 25.840, 1058.080],
  ["met5", 2725.880, 1058.080],
  ["met5", 25.840, 1085.280],
  ["met5", 2725.880, 1085.280],
  ["met5", 25.840, 1112.480],
  ["met5", 2725.880, 1112.480],
  ["met5", 25.840, 1139.680],
  ["met5", 2725.880, 1139.680],
  ["met5", 25.840, 1166.880],
  ["met5", 2725.880, 1166.880],
  ["met5", 25.840, 1194.080],
  ["met5", 2725.880, 1194.080],
  ["met5", 25.840, 1221.280],
  ["met5", 2725.880, 1221.280],
  ["met5", 25.840, 1248.480],
  ["met5", 2725.880, 1248.480],
  ["met5", 25.840, 1275.680],
  ["met5", 2725.880, 1275.680],
  ["met5", 25.840, 1302.880],
  ["met5", 2725.880, 1302.880],
  ["met5", 25.840, 1330.080],
  ["met5", 2725.880, 1330.080],
  ["met5", 25.840, 1349.870],
  ["met5", 2725.880, 1349.870],
]
