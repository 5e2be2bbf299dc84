# Written by signoff/power_sources.tcl from build/flow/A1/results/sky130hd/rap/base/2_floorplan.odb, and again whenever the grid moves
[power]
sources.vccd1 = [
  ["met5", 25.840, 38.080],
  ["met5", 2505.540, 38.080],
  ["met5", 25.840, 65.280],
  ["met5", 2505.540, 65.280],
  ["met5", 25.840, 92.480],
  ["met5", 2505.540, 92.480],
  ["met5", 25.840, 119.680],
  ["met5", 2505.540, 119.680],
  ["met5", 25.840, 146.880],
  ["met5", 2505.540, 146.880],
  ["met5", 25.840, 174.080],
  ["met5", 2505.540, 174.080],
  ["met5", 25.840, 201.280],
  ["met5", 2505.540, 201.280],
  ["met5", 25.840, 228.480],
  ["met5", 2505.540, 228.480],
  ["met5", 25.840, 255.680],
  ["met5", 2505.540, 255.680],
  ["met5", 25.840, 282.880],
  ["met5", 2505.540, 282.880],
  ["met5", 25.840, 310.080],
  ["met5", 2505.540, 310.080],
  ["met5", 25.840, 337.280],
  ["met5", 2505.540, 337.280],
  ["met5", 25.840, 364.480],
  ["met5", 2505.540, 364.480],
  ["met5", 25.840, 391.680],
  ["met5", 2505.540, 391.680],
  ["met5", 25.840, 418.880],
  ["met5", 2505.540, 418.880],
  ["met5", 25.840, 446.080],
  ["met5", 2505.540, 446.080],
  ["met5", 25.840, 473.280],
  ["met5", 2505.540, 473.280],
  ["met5", 25.840, 500.480],
  ["met5", 2505.540, 500.480],
  ["met5", 25.840, 527.680],
  ["met5", 2505.540, 527.680],
  ["met5", 25.840, 567.200],
  ["met5", 2505.540, 567.200],
  ["met5", 25.840, 582.080],
  ["met5", 2505.540, 582.080],
  ["met5", 25.840, 609.280],
  ["met5", 2505.540, 609.280],
  ["met5", 25.840, 636.480],
  ["met5", 2505.540, 636.480],
  ["met5", 25.840, 663.680],
  ["met5", 2505.540, 663.680],
  ["met5", 25.840, 690.880],
  ["met5", 2505.540, 690.880],
  ["met5", 25.840, 718.080],
  ["met5", 2505.540, 718.080],
  ["met5", 25.840, 745.280],
  ["met5", 2505.540, 745.280],
  ["met5", 25.840, 772.480],
  ["met5", 2505.540, 772.480],
  ["met5", 25.840, 799.680],
  ["met5", 2505.540, 799.680],
  ["met5", 25.840, 826.880],
  ["met5", 2505.540, 826.880],
  ["met5", 25.840, 854.080],
  ["met5", 2505.540, 854.080],
  ["met5", 25.840, 881.280],
  ["met5", 2505.540, 881.280],
  ["met5", 25.840, 908.480],
  ["met5", 2505.540, 908.480],
  ["met5", 25.840, 935.680],
  ["met5", 2505.540, 935.680],
  ["met5", 25.840, 962.880],
  ["met5", 2505.540, 962.880],
  ["met5", 25.840, 990.080],
  ["met5", 2505.540, 990.080],
  ["met5", 25.840, 1017.280],
  ["met5", 2505.540, 1017.280],
  ["met5", 25.840, 1044.480],
  ["met5", 2505.540, 1044.480],
  ["met5", 25.840, 1071.680],
  ["met5", 2505.540, 1071.680],
  ["met5", 25.840, 1098.880],
  ["met5", 2505.540, 1098.880],
  ["met5", 25.840, 1126.080],
  ["met5", 2505.540, 1126.080],
  ["met5", 25.840, 1153.280],
  ["met5", 2505.540, 1153.280],
  ["met5", 25.840, 1180.480],
  ["met5", 2505.540, 1180.480],
  ["met5", 25.840, 1207.680],
  ["met5", 2505.540, 1207.680],
  ["met5", 25.840, 1235.780],
  ["met5", 2505.540, 1235.780],
]
sources.vssd1 = [
  ["met5", 25.840, 51.680],
  ["met5", 2505.540, 51.680],
  ["met5", 25.840, 78.880],
  ["met5", 2505.540, 78.880],
  ["met5", 25.840, 106.080],
  ["met5", 2505.540, 106.080],
  ["met5", 25.840, 133.280],
  ["met5", 2505.540, 133.280],
  ["met5", 25.840, 160.480],
  ["met5", 2505.540, 160.480],
  ["met5", 25.840, 187.680],
  ["met5", 2505.540, 187.680],
  ["met5", 25.840, 214.880],
  ["met5", 2505.540, 214.880],
  ["met5", 25.840, 242.080],
  ["met5", 2505.540, 242.080],
  ["met5", 25.840, 269.280],
  ["met5", 2505.540, 269.280],
  ["met5", 25.840, 296.480],
  ["met5", 2505.540, 296.480],
  ["met5", 25.840, 323.680],
  ["met5", 2505.540, 323.680],
  ["met5", 25.840, 350.880],
  ["met5", 2505.540, 350.880],
  ["met5", 25.840, 378.080],
  ["met5", 2505.540, 378.080],
  ["met5", 25.840, 405.280],
  ["met5", 2505.540, 405.280],
  ["met5", 25.840, 432.480],
  ["met5", 2505.540, 432.480],
  ["met5", 25.840, 459.680],
  ["met5", 2505.540, 459.680],
  ["met5", 25.840, 486.880],
  ["met5", 2505.540, 486.880],
  ["met5", 25.840, 514.080],
  ["met5", 2505.540, 514.080],
  ["met5", 25.840, 541.280],
  ["met5", 2505.540, 541.280],
  ["met5", 25.840, 560.540],
  ["met5", 2505.540, 560.540],
  ["met5", 25.840, 595.680],
  ["met5", 2505.540, 595.680],
  ["met5", 25.840, 622.880],
  ["met5", 2505.540, 622.880],
  ["met5", 25.840, 650.080],
  ["met5", 2505.540, 650.080],
  ["met5", 25.840, 677.280],
  ["met5", 2505.540, 677.280],
  ["met5", 25.840, 704.480],
  ["met5", 2505.540, 704.480],
  ["met5", 25.840, 731.680],
  ["met5", 2505.540, 731.680],
  ["met5", 25.840, 758.880],
  ["met5", 2505.540, 758.880],
  ["met5", 25.840, 786.080],
  ["met5", 2505.540, 786.080],
  ["met5", 25.840, 813.280],
  ["met5", 2505.540, 813.280],
  ["met5", 25.840, 840.480],
  ["met5", 2505.540, 840.480],
  ["met5", 25.840, 867.680],
  ["met5", 2505.540, 867.680],
  ["met5", 25.840, 894.880],
  ["met5", 2505.540, 894.880],
  ["met5", 25.840, 922.080],
  ["met5", 2505.540, 922.080],
  ["met5", 25.840, 949.280],
  ["met5", 2505.540, 949.280],
  ["met5", 25.840, 976.480],
  ["met5", 2505.540, 976.480],
  ["met5", 25.840, 1003.680],
  ["met5", 2505.540, 1003.680],
  ["met5", 25.840, 1030.880],
  ["met5", 2505.540, 1030.880],
  ["met5", 25.840, 1058.080],
  ["met5", 2505.540, 1058.080],
  ["met5", 25.840, 1085.280],
  ["met5", 2505.540, 1085.280],
  ["met5", 25.840, 1112.480],
  ["met5", 2505.540, 1112.480],
  ["met5", 25.840, 1139.680],
  ["met5", 2505.540, 1139.680],
  ["met5", 25.840, 1166.880],
  ["met5", 2505.540, 1166.880],
  ["met5", 25.840, 1194.080],
  ["met5", 2505.540, 1194.080],
  ["met5", 25.840, 1221.280],
  ["met5", 2505.540, 1221.280],
  ["met5", 25.840, 1242.440],
  ["met5", 2505.540, 1242.440],
]
