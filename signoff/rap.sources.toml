# Written by signoff/power_sources.tcl from the floorplan of arrangement A3 at 34%, and again whenever the grid moves
[power]
sources.vccd1 = [
  ["met5", 25.840, 38.080],
  ["met5", 2616.400, 38.080],
  ["met5", 25.840, 65.280],
  ["met5", 2616.400, 65.280],
  ["met5", 25.840, 92.480],
  ["met5", 2616.400, 92.480],
  ["met5", 25.840, 119.680],
  ["met5", 2616.400, 119.680],
  ["met5", 25.840, 146.880],
  ["met5", 2616.400, 146.880],
  ["met5", 25.840, 174.080],
  ["met5", 2616.400, 174.080],
  ["met5", 25.840, 201.280],
  ["met5", 2616.400, 201.280],
  ["met5", 25.840, 228.480],
  ["met5", 2616.400, 228.480],
  ["met5", 25.840, 255.680],
  ["met5", 2616.400, 255.680],
  ["met5", 25.840, 282.880],
  ["met5", 2616.400, 282.880],
  ["met5", 25.840, 310.080],
  ["met5", 2616.400, 310.080],
  ["met5", 25.840, 337.280],
  ["met5", 2616.400, 337.280],
  ["met5", 25.840, 364.480],
  ["met5", 2616.400, 364.480],
  ["met5", 25.840, 391.680],
  ["met5", 2616.400, 391.680],
  ["met5", 25.840, 418.880],
  ["met5", 2616.400, 418.880],
  ["met5", 25.840, 446.080],
  ["met5", 2616.400, 446.080],
  ["met5", 25.840, 473.280],
  ["met5", 2616.400, 473.280],
  ["met5", 25.840, 500.480],
  ["met5", 2616.400, 500.480],
  ["met5", 25.840, 527.680],
  ["met5", 2616.400, 527.680],
  ["met5", 25.840, 554.880],
  ["met5", 2616.400, 554.880],
  ["met5", 25.840, 582.080],
  ["met5", 2616.400, 582.080],
  ["met5", 25.840, 620.380],
  ["met5", 2616.400, 620.380],
  ["met5", 25.840, 636.480],
  ["met5", 2616.400, 636.480],
  ["met5", 25.840, 663.680],
  ["met5", 2616.400, 663.680],
  ["met5", 25.840, 690.880],
  ["met5", 2616.400, 690.880],
  ["met5", 25.840, 718.080],
  ["met5", 2616.400, 718.080],
  ["met5", 25.840, 745.280],
  ["met5", 2616.400, 745.280],
  ["met5", 25.840, 772.480],
  ["met5", 2616.400, 772.480],
  ["met5", 25.840, 799.680],
  ["met5", 2616.400, 799.680],
  ["met5", 25.840, 826.880],
  ["met5", 2616.400, 826.880],
  ["met5", 25.840, 854.080],
  ["met5", 2616.400, 854.080],
  ["met5", 25.840, 881.280],
  ["met5", 2616.400, 881.280],
  ["met5", 25.840, 908.480],
  ["met5", 2616.400, 908.480],
  ["met5", 25.840, 935.680],
  ["met5", 2616.400, 935.680],
  ["met5", 25.840, 962.880],
  ["met5", 2616.400, 962.880],
  ["met5", 25.840, 990.080],
  ["met5", 2616.400, 990.080],
  ["met5", 25.840, 1017.280],
  ["met5", 2616.400, 1017.280],
  ["met5", 25.840, 1044.480],
  ["met5", 2616.400, 1044.480],
  ["met5", 25.840, 1071.680],
  ["met5", 2616.400, 1071.680],
  ["met5", 25.840, 1098.880],
  ["met5", 2616.400, 1098.880],
  ["met5", 25.840, 1126.080],
  ["met5", 2616.400, 1126.080],
  ["met5", 25.840, 1153.280],
  ["met5", 2616.400, 1153.280],
  ["met5", 25.840, 1180.480],
  ["met5", 2616.400, 1180.480],
  ["met5", 25.840, 1207.680],
  ["met5", 2616.400, 1207.680],
  ["met5", 25.840, 1234.880],
  ["met5", 2616.400, 1234.880],
  ["met5", 25.840, 1262.080],
  ["met5", 2616.400, 1262.080],
  ["met5", 25.840, 1285.960],
  ["met5", 2616.400, 1285.960],
]
sources.vssd1 = [
  ["met5", 25.840, 51.680],
  ["met5", 2616.400, 51.680],
  ["met5", 25.840, 78.880],
  ["met5", 2616.400, 78.880],
  ["met5", 25.840, 106.080],
  ["met5", 2616.400, 106.080],
  ["met5", 25.840, 133.280],
  ["met5", 2616.400, 133.280],
  ["met5", 25.840, 160.480],
  ["met5", 2616.400, 160.480],
  ["met5", 25.840, 187.680],
  ["met5", 2616.400, 187.680],
  ["met5", 25.840, 214.880],
  ["met5", 2616.400, 214.880],
  ["met5", 25.840, 242.080],
  ["met5", 2616.400, 242.080],
  ["met5", 25.840, 269.280],
  ["met5", 2616.400, 269.280],
  ["met5", 25.840, 296.480],
  ["met5", 2616.400, 296.480],
  ["met5", 25.840, 323.680],
  ["met5", 2616.400, 323.680],
  ["met5", 25.840, 350.880],
  ["met5", 2616.400, 350.880],
  ["met5", 25.840, 378.080],
  ["met5", 2616.400, 378.080],
  ["met5", 25.840, 405.280],
  ["met5", 2616.400, 405.280],
  ["met5", 25.840, 432.480],
  ["met5", 2616.510, 432.480],
  ["met5", 25.840, 459.680],
  ["met5", 2616.510, 459.680],
  ["met5", 25.840, 486.880],
  ["met5", 2616.510, 486.880],
  ["met5", 25.840, 514.080],
  ["met5", 2616.510, 514.080],
  ["met5", 25.840, 541.280],
  ["met5", 2616.510, 541.280],
  ["met5", 25.840, 568.480],
  ["met5", 2616.510, 568.480],
  ["met5", 25.840, 595.680],
  ["met5", 2616.510, 595.680],
  ["met5", 25.840, 610.720],
  ["met5", 2616.510, 610.720],
  ["met5", 25.840, 650.080],
  ["met5", 2616.400, 650.080],
  ["met5", 25.840, 677.280],
  ["met5", 2616.400, 677.280],
  ["met5", 25.840, 704.480],
  ["met5", 2616.400, 704.480],
  ["met5", 25.840, 731.680],
  ["met5", 2616.400, 731.680],
  ["met5", 25.840, 758.880],
  ["met5", 2616.400, 758.880],
  ["met5", 25.840, 786.080],
  ["met5", 2616.400, 786.080],
  ["met5", 25.840, 813.280],
  ["met5", 2616.400, 813.280],
  ["met5", 25.840, 840.480],
  ["met5", 2616.400, 840.480],
  ["met5", 25.840, 867.680],
  ["met5", 2616.400, 867.680],
  ["met5", 25.840, 894.880],
  ["met5", 2616.400, 894.880],
  ["met5", 25.840, 922.080],
  ["met5", 2616.400, 922.080],
  ["met5", 25.840, 949.280],
  ["met5", 2616.400, 949.280],
  ["met5", 25.840, 976.480],
  ["met5", 2616.400, 976.480],
  ["met5", 25.840, 1003.680],
  ["met5", 2616.400, 1003.680],
  ["met5", 25.840, 1030.880],
  ["met5", 2616.400, 1030.880],
  ["met5", 25.840, 1058.080],
  ["met5", 2616.400, 1058.080],
  ["met5", 25.840, 1085.280],
  ["met5", 2616.400, 1085.280],
  ["met5", 25.840, 1112.480],
  ["met5", 2616.400, 1112.480],
  ["met5", 25.840, 1139.680],
  ["met5", 2616.400, 1139.680],
  ["met5", 25.840, 1166.880],
  ["met5", 2616.400, 1166.880],
  ["met5", 25.840, 1194.080],
  ["met5", 2616.400, 1194.080],
  ["met5", 25.840, 1221.280],
  ["met5", 2616.400, 1221.280],
  ["met5", 25.840, 1248.480],
  ["met5", 2616.400, 1248.480],
  ["met5", 25.840, 1275.680],
  ["met5", 2616.400, 1275.680],
  ["met5", 25.840, 1295.620],
  ["met5", 2616.400, 1295.620],
]
