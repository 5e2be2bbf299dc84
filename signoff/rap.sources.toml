# Written by signoff/power_sources.tcl from build/flow/A4/results/sky130hd/rap/base/2_floorplan.odb, and again whenever the grid moves
[power]
sources.vccd1 = [
  ["met5", 25.840, 33.390],
  ["met5", 2777.400, 33.390],
  ["met5", 25.840, 65.280],
  ["met5", 2777.400, 65.280],
  ["met5", 25.840, 92.480],
  ["met5", 2777.400, 92.480],
  ["met5", 25.840, 119.680],
  ["met5", 2777.400, 119.680],
  ["met5", 25.840, 146.880],
  ["met5", 2777.400, 146.880],
  ["met5", 25.840, 174.080],
  ["met5", 2777.400, 174.080],
  ["met5", 25.840, 201.280],
  ["met5", 2777.400, 201.280],
  ["met5", 25.840, 228.480],
  ["met5", 2777.400, 228.480],
  ["met5", 25.840, 255.680],
  ["met5", 2777.400, 255.680],
  ["met5", 25.840, 282.880],
  ["met5", 2777.400, 282.880],
  ["met5", 25.840, 310.080],
  ["met5", 2777.400, 310.080],
  ["met5", 25.840, 337.280],
  ["met5", 2777.400, 337.280],
  ["met5", 25.840, 364.480],
  ["met5", 2777.400, 364.480],
  ["met5", 25.840, 391.680],
  ["met5", 2777.400, 391.680],
  ["met5", 25.840, 418.880],
  ["met5", 2777.400, 418.880],
  ["met5", 25.840, 446.080],
  ["met5", 2777.400, 446.080],
  ["met5", 25.840, 473.280],
  ["met5", 2777.400, 473.280],
  ["met5", 25.840, 495.650],
  ["met5", 2777.400, 495.650],
  ["met5", 25.840, 527.680],
  ["met5", 2777.400, 527.680],
  ["met5", 25.840, 554.880],
  ["met5", 2777.400, 554.880],
  ["met5", 25.840, 582.080],
  ["met5", 2777.400, 582.080],
  ["met5", 25.840, 609.280],
  ["met5", 2777.400, 609.280],
  ["met5", 25.840, 636.480],
  ["met5", 2777.400, 636.480],
  ["met5", 25.840, 663.680],
  ["met5", 2777.400, 663.680],
  ["met5", 25.840, 701.830],
  ["met5", 2777.400, 701.830],
  ["met5", 25.840, 718.080],
  ["met5", 2777.400, 718.080],
  ["met5", 25.840, 745.280],
  ["met5", 2777.400, 745.280],
  ["met5", 25.840, 772.480],
  ["met5", 2777.400, 772.480],
  ["met5", 25.840, 799.680],
  ["met5", 2777.400, 799.680],
  ["met5", 25.840, 826.880],
  ["met5", 2777.400, 826.880],
  ["met5", 25.840, 854.080],
  ["met5", 2777.400, 854.080],
  ["met5", 25.840, 881.280],
  ["met5", 2777.400, 881.280],
  ["met5", 25.840, 905.150],
  ["met5", 2777.400, 905.150],
  ["met5", 25.840, 935.680],
  ["met5", 2777.400, 935.680],
  ["met5", 25.840, 962.880],
  ["met5", 2777.400, 962.880],
  ["met5", 25.840, 990.080],
  ["met5", 2777.400, 990.080],
  ["met5", 25.840, 1017.280],
  ["met5", 2777.400, 1017.280],
  ["met5", 25.840, 1044.480],
  ["met5", 2777.400, 1044.480],
  ["met5", 25.840, 1071.680],
  ["met5", 2777.400, 1071.680],
  ["met5", 25.840, 1098.880],
  ["met5", 2777.400, 1098.880],
  ["met5", 25.840, 1126.080],
  ["met5", 2777.400, 1126.080],
  ["met5", 25.840, 1153.280],
  ["met5", 2777.400, 1153.280],
  ["met5", 25.840, 1180.480],
  ["met5", 2777.400, 1180.480],
  ["met5", 25.840, 1207.680],
  ["met5", 2777.400, 1207.680],
  ["met5", 25.840, 1234.880],
  ["met5", 2777.400, 1234.880],
  ["met5", 25.840, 1262.080],
  ["met5", 2777.400, 1262.080],
  ["met5", 25.840, 1289.280],
  ["met5", 2777.400, 1289.280],
  ["met5", 25.840, 1316.480],
  ["met5", 2777.400, 1316.480],
  ["met5", 25.840, 1343.680],
  ["met5", 2777.400, 1343.680],
  ["met5", 25.840, 1367.410],
  ["met5", 2777.400, 1367.410],
]
sources.vssd1 = [
  ["met5", 25.840, 23.730],
  ["met5", 2777.400, 23.730],
  ["met5", 25.840, 51.680],
  ["met5", 2777.400, 51.680],
  ["met5", 25.840, 78.880],
  ["met5", 2777.400, 78.880],
  ["met5", 25.840, 106.080],
  ["met5", 2777.400, 106.080],
  ["met5", 25.840, 133.280],
  ["met5", 2777.400, 133.280],
  ["met5", 25.840, 160.480],
  ["met5", 2777.400, 160.480],
  ["met5", 25.840, 187.680],
  ["met5", 2777.400, 187.680],
  ["met5", 25.840, 214.880],
  ["met5", 2777.400, 214.880],
  ["met5", 25.840, 242.080],
  ["met5", 2777.400, 242.080],
  ["met5", 25.840, 269.280],
  ["met5", 2777.400, 269.280],
  ["met5", 25.840, 296.480],
  ["met5", 2777.400, 296.480],
  ["met5", 25.840, 323.680],
  ["met5", 2777.400, 323.680],
  ["met5", 25.840, 350.880],
  ["met5", 2777.400, 350.880],
  ["met5", 25.840, 378.080],
  ["met5", 2777.400, 378.080],
  ["met5", 25.840, 405.280],
  ["met5", 2777.400, 405.280],
  ["met5", 25.840, 432.480],
  ["met5", 2777.400, 432.480],
  ["met5", 25.840, 459.680],
  ["met5", 2777.400, 459.680],
  ["met5", 25.840, 486.880],
  ["met5", 2777.400, 486.880],
  ["met5", 25.840, 505.310],
  ["met5", 2777.400, 505.310],
  ["met5", 25.840, 514.080],
  ["met5", 2777.400, 514.080],
  ["met5", 25.840, 541.280],
  ["met5", 2777.400, 541.280],
  ["met5", 25.840, 568.480],
  ["met5", 2777.400, 568.480],
  ["met5", 25.840, 595.680],
  ["met5", 2777.400, 595.680],
  ["met5", 25.840, 622.880],
  ["met5", 2777.400, 622.880],
  ["met5", 25.840, 650.080],
  ["met5", 2777.400, 650.080],
  ["met5", 25.840, 677.280],
  ["met5", 2777.400, 677.280],
  ["met5", 25.840, 692.170],
  ["met5", 2777.400, 692.170],
  ["met5", 25.840, 731.680],
  ["met5", 2777.400, 731.680],
  ["met5", 25.840, 758.880],
  ["met5", 2777.400, 758.880],
  ["met5", 25.840, 786.080],
  ["met5", 2777.400, 786.080],
  ["met5", 25.840, 813.280],
  ["met5", 2777.400, 813.280],
  ["met5", 25.840, 840.480],
  ["met5", 2777.400, 840.480],
  ["met5", 25.840, 867.680],
  ["met5", 2777.400, 867.680],
  ["met5", 25.840, 895.490],
  ["met5", 2777.400, 895.490],
  ["met5", 25.840, 922.080],
  ["met5", 2777.400, 922.080],
  ["met5", 25.840, 949.280],
  ["met5", 2777.400, 949.280],
  ["met5", 25.840, 976.480],
  ["met5", 2777.400, 976.480],
  ["met5", 25.840, 1003.680],
  ["met5", 2777.400, 1003.680],
  ["met5", 25.840, 1030.880],
  ["met5", 2777.400, 1030.880],
  ["met5", 25.840, 1058.080],
  ["met5", 2777.400, 1058.080],
  ["met5", 25.840, 1085.280],
  ["met5", 2777.400, 1085.280],
  ["met5", 25.840, 1112.480],
  ["met5", 2777.400, 1112.480],
  ["met5", 25.840, 1139.680],
  ["met5", 2777.400, 1139.680],
  ["met5", 25.840, 1166.880],
  ["met5", 2777.400, 1166.880],
  ["met5", 25.840, 1194.080],
  ["met5", 2777.400, 1194.080],
  ["met5", 25.840, 1221.280],
  ["met5", 2777.400, 1221.280],
  ["met5", 25.840, 1248.480],
  ["met5", 2777.400, 1248.480],
  ["met5", 25.840, 1275.680],
  ["met5", 2777.400, 1275.680],
  ["met5", 25.840, 1302.880],
  ["met5", 2777.400, 1302.880],
  ["met5", 25.840, 1330.080],
  ["met5", 2777.400, 1330.080],
  ["met5", 25.840, 1357.280],
  ["met5", 2777.400, 1357.280],
  ["met5", 25.840, 1377.070],
  ["met5", 2777.400, 1377.070],
]
