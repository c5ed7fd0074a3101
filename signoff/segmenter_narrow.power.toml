# Segmenter supply feed points: narrowed revision

# Supply feed points
# The chip's TopMetal2 straps feed the block where they cross its TopMetal1
# straps, at the pitch stated in the integration notes: the base's crossings
# that remain inside the narrower block. The points are written by
# scripts/check_layout.py --power-sources from the narrowed layout.
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 75.60],
  ["TopMetal1", 66.78, 226.80],
  ["TopMetal1", 66.78, 378.00],
  ["TopMetal1", 66.78, 529.20],
  ["TopMetal1", 66.78, 680.40],
  ["TopMetal1", 66.78, 831.60],
  ["TopMetal1", 66.78, 982.80],
  ["TopMetal1", 66.78, 1134.00],
  ["TopMetal1", 66.78, 1285.20],
  ["TopMetal1", 66.78, 1436.40],
  ["TopMetal1", 66.78, 1587.60],
  ["TopMetal1", 142.38, 75.60],
  ["TopMetal1", 142.38, 226.80],
  ["TopMetal1", 142.38, 378.00],
  ["TopMetal1", 142.38, 529.20],
  ["TopMetal1", 142.38, 680.40],
  ["TopMetal1", 142.38, 831.60],
  ["TopMetal1", 142.38, 982.80],
  ["TopMetal1", 142.38, 1134.00],
  ["TopMetal1", 142.38, 1285.20],
  ["TopMetal1", 142.38, 1436.40],
  ["TopMetal1", 142.38, 1587.60],
  ["TopMetal1", 217.98, 75.60],
  ["TopMetal1", 217.98, 226.80],
  ["TopMetal1", 217.98, 378.00],
  ["TopMetal1", 217.98, 529.20],
  ["TopMetal1", 217.98, 680.40],
  ["TopMetal1", 217.98, 831.60],
  ["TopMetal1", 217.98, 982.80],
  ["TopMetal1", 217.98, 1134.00],
  ["TopMetal1", 217.98, 1285.20],
  ["TopMetal1", 217.98, 1436.40],
  ["TopMetal1", 217.98, 1587.60],
  ["TopMetal1", 293.58, 75.60],
  ["TopMetal1", 293.58, 226.80],
  ["TopMetal1", 293.58, 378.00],
  ["TopMetal1", 293.58, 529.20],
  ["TopMetal1", 293.58, 680.40],
  ["TopMetal1", 293.58, 831.60],
  ["TopMetal1", 293.58, 982.80],
  ["TopMetal1", 293.58, 1134.00],
  ["TopMetal1", 293.58, 1285.20],
  ["TopMetal1", 293.58, 1436.40],
  ["TopMetal1", 293.58, 1587.60],
  ["TopMetal1", 369.18, 75.60],
  ["TopMetal1", 369.18, 226.80],
  ["TopMetal1", 369.18, 378.00],
  ["TopMetal1", 369.18, 529.20],
  ["TopMetal1", 369.18, 680.40],
  ["TopMetal1", 369.18, 831.60],
  ["TopMetal1", 369.18, 982.80],
  ["TopMetal1", 369.18, 1134.00],
  ["TopMetal1", 369.18, 1285.20],
  ["TopMetal1", 369.18, 1436.40],
  ["TopMetal1", 369.18, 1587.60],
  ["TopMetal1", 444.78, 75.60],
  ["TopMetal1", 444.78, 226.80],
  ["TopMetal1", 444.78, 378.00],
  ["TopMetal1", 444.78, 529.20],
  ["TopMetal1", 444.78, 680.40],
  ["TopMetal1", 444.78, 831.60],
  ["TopMetal1", 444.78, 982.80],
  ["TopMetal1", 444.78, 1134.00],
  ["TopMetal1", 444.78, 1285.20],
  ["TopMetal1", 444.78, 1436.40],
  ["TopMetal1", 444.78, 1587.60],
  ["TopMetal1", 520.38, 75.60],
  ["TopMetal1", 520.38, 226.80],
  ["TopMetal1", 520.38, 378.00],
  ["TopMetal1", 520.38, 529.20],
  ["TopMetal1", 520.38, 680.40],
  ["TopMetal1", 520.38, 831.60],
  ["TopMetal1", 520.38, 982.80],
  ["TopMetal1", 520.38, 1134.00],
  ["TopMetal1", 520.38, 1285.20],
  ["TopMetal1", 520.38, 1436.40],
  ["TopMetal1", 520.38, 1587.60],
  ["TopMetal1", 595.98, 75.60],
  ["TopMetal1", 595.98, 226.80],
  ["TopMetal1", 595.98, 378.00],
  ["TopMetal1", 595.98, 529.20],
  ["TopMetal1", 595.98, 680.40],
  ["TopMetal1", 595.98, 831.60],
  ["TopMetal1", 595.98, 982.80],
  ["TopMetal1", 595.98, 1134.00],
  ["TopMetal1", 595.98, 1285.20],
  ["TopMetal1", 595.98, 1436.40],
  ["TopMetal1", 595.98, 1587.60],
  ["TopMetal1", 671.58, 75.60],
  ["TopMetal1", 671.58, 226.80],
  ["TopMetal1", 671.58, 378.00],
  ["TopMetal1", 671.58, 529.20],
  ["TopMetal1", 671.58, 680.40],
  ["TopMetal1", 671.58, 831.60],
  ["TopMetal1", 671.58, 982.80],
  ["TopMetal1", 671.58, 1134.00],
  ["TopMetal1", 671.58, 1285.20],
  ["TopMetal1", 671.58, 1436.40],
  ["TopMetal1", 671.58, 1587.60],
  ["TopMetal1", 747.18, 75.60],
  ["TopMetal1", 747.18, 226.80],
  ["TopMetal1", 747.18, 378.00],
  ["TopMetal1", 747.18, 529.20],
  ["TopMetal1", 747.18, 680.40],
  ["TopMetal1", 747.18, 831.60],
  ["TopMetal1", 747.18, 982.80],
  ["TopMetal1", 747.18, 1134.00],
  ["TopMetal1", 747.18, 1285.20],
  ["TopMetal1", 747.18, 1436.40],
  ["TopMetal1", 747.18, 1587.60],
  ["TopMetal1", 822.78, 75.60],
  ["TopMetal1", 822.78, 226.80],
  ["TopMetal1", 822.78, 378.00],
  ["TopMetal1", 822.78, 529.20],
  ["TopMetal1", 822.78, 680.40],
  ["TopMetal1", 822.78, 831.60],
  ["TopMetal1", 822.78, 982.80],
  ["TopMetal1", 822.78, 1134.00],
  ["TopMetal1", 822.78, 1285.20],
  ["TopMetal1", 822.78, 1436.40],
  ["TopMetal1", 822.78, 1587.60],
  ["TopMetal1", 898.38, 75.60],
  ["TopMetal1", 898.38, 226.80],
  ["TopMetal1", 898.38, 378.00],
  ["TopMetal1", 898.38, 529.20],
  ["TopMetal1", 898.38, 680.40],
  ["TopMetal1", 898.38, 831.60],
  ["TopMetal1", 898.38, 982.80],
  ["TopMetal1", 898.38, 1134.00],
  ["TopMetal1", 898.38, 1285.20],
  ["TopMetal1", 898.38, 1436.40],
  ["TopMetal1", 898.38, 1587.60],
  ["TopMetal1", 973.98, 75.60],
  ["TopMetal1", 973.98, 226.80],
  ["TopMetal1", 973.98, 378.00],
  ["TopMetal1", 973.98, 529.20],
  ["TopMetal1", 973.98, 680.40],
  ["TopMetal1", 973.98, 831.60],
  ["TopMetal1", 973.98, 982.80],
  ["TopMetal1", 973.98, 1134.00],
  ["TopMetal1", 973.98, 1285.20],
  ["TopMetal1", 973.98, 1436.40],
  ["TopMetal1", 973.98, 1587.60],
  ["TopMetal1", 1049.58, 75.60],
  ["TopMetal1", 1049.58, 226.80],
  ["TopMetal1", 1049.58, 378.00],
  ["TopMetal1", 1049.58, 529.20],
  ["TopMetal1", 1049.58, 680.40],
  ["TopMetal1", 1049.58, 831.60],
  ["TopMetal1", 1049.58, 982.80],
  ["TopMetal1", 1049.58, 1134.00],
  ["TopMetal1", 1049.58, 1285.20],
  ["TopMetal1", 1049.58, 1436.40],
  ["TopMetal1", 1049.58, 1587.60],
  ["TopMetal1", 1125.18, 75.60],
  ["TopMetal1", 1125.18, 226.80],
  ["TopMetal1", 1125.18, 378.00],
  ["TopMetal1", 1125.18, 529.20],
  ["TopMetal1", 1125.18, 680.40],
  ["TopMetal1", 1125.18, 831.60],
  ["TopMetal1", 1125.18, 982.80],
  ["TopMetal1", 1125.18, 1134.00],
  ["TopMetal1", 1125.18, 1285.20],
  ["TopMetal1", 1125.18, 1436.40],
  ["TopMetal1", 1125.18, 1587.60],
  ["TopMetal1", 1200.78, 75.60],
  ["TopMetal1", 1200.78, 226.80],
  ["TopMetal1", 1200.78, 378.00],
  ["TopMetal1", 1200.78, 529.20],
  ["TopMetal1", 1200.78, 680.40],
  ["TopMetal1", 1200.78, 831.60],
  ["TopMetal1", 1200.78, 982.80],
  ["TopMetal1", 1200.78, 1134.00],
  ["TopMetal1", 1200.78, 1285.20],
  ["TopMetal1", 1200.78, 1436.40],
  ["TopMetal1", 1200.78, 1587.60],
  ["TopMetal1", 1276.38, 75.60],
  ["TopMetal1", 1276.38, 226.80],
  ["TopMetal1", 1276.38, 378.00],
  ["TopMetal1", 1276.38, 529.20],
  ["TopMetal1", 1276.38, 680.40],
  ["TopMetal1", 1276.38, 831.60],
  ["TopMetal1", 1276.38, 982.80],
  ["TopMetal1", 1276.38, 1134.00],
  ["TopMetal1", 1276.38, 1285.20],
  ["TopMetal1", 1276.38, 1436.40],
  ["TopMetal1", 1276.38, 1587.60],
  ["TopMetal1", 1351.98, 75.60],
  ["TopMetal1", 1351.98, 226.80],
  ["TopMetal1", 1351.98, 378.00],
  ["TopMetal1", 1351.98, 529.20],
  ["TopMetal1", 1351.98, 680.40],
  ["TopMetal1", 1351.98, 831.60],
  ["TopMetal1", 1351.98, 982.80],
  ["TopMetal1", 1351.98, 1134.00],
  ["TopMetal1", 1351.98, 1285.20],
  ["TopMetal1", 1351.98, 1436.40],
  ["TopMetal1", 1351.98, 1587.60],
  ["TopMetal1", 1427.58, 75.60],
  ["TopMetal1", 1427.58, 226.80],
  ["TopMetal1", 1427.58, 378.00],
  ["TopMetal1", 1427.58, 529.20],
  ["TopMetal1", 1427.58, 680.40],
  ["TopMetal1", 1427.58, 831.60],
  ["TopMetal1", 1427.58, 982.80],
  ["TopMetal1", 1427.58, 1134.00],
  ["TopMetal1", 1427.58, 1285.20],
  ["TopMetal1", 1427.58, 1436.40],
  ["TopMetal1", 1427.58, 1587.60],
  ["TopMetal1", 1503.18, 75.60],
  ["TopMetal1", 1503.18, 226.80],
  ["TopMetal1", 1503.18, 378.00],
  ["TopMetal1", 1503.18, 529.20],
  ["TopMetal1", 1503.18, 680.40],
  ["TopMetal1", 1503.18, 831.60],
  ["TopMetal1", 1503.18, 982.80],
  ["TopMetal1", 1503.18, 1134.00],
  ["TopMetal1", 1503.18, 1285.20],
  ["TopMetal1", 1503.18, 1436.40],
  ["TopMetal1", 1503.18, 1587.60],
  ["TopMetal1", 1578.78, 75.60],
  ["TopMetal1", 1578.78, 226.80],
  ["TopMetal1", 1578.78, 378.00],
  ["TopMetal1", 1578.78, 529.20],
  ["TopMetal1", 1578.78, 680.40],
  ["TopMetal1", 1578.78, 831.60],
  ["TopMetal1", 1578.78, 982.80],
  ["TopMetal1", 1578.78, 1134.00],
  ["TopMetal1", 1578.78, 1285.20],
  ["TopMetal1", 1578.78, 1436.40],
  ["TopMetal1", 1578.78, 1587.60]
]
sources.VSS = [
  ["TopMetal1", 28.98, 151.20],
  ["TopMetal1", 28.98, 302.40],
  ["TopMetal1", 28.98, 453.60],
  ["TopMetal1", 28.98, 604.80],
  ["TopMetal1", 28.98, 756.00],
  ["TopMetal1", 28.98, 907.20],
  ["TopMetal1", 28.98, 1058.40],
  ["TopMetal1", 28.98, 1209.60],
  ["TopMetal1", 28.98, 1360.80],
  ["TopMetal1", 28.98, 1512.00],
  ["TopMetal1", 104.58, 151.20],
  ["TopMetal1", 104.58, 302.40],
  ["TopMetal1", 104.58, 453.60],
  ["TopMetal1", 104.58, 604.80],
  ["TopMetal1", 104.58, 756.00],
  ["TopMetal1", 104.58, 907.20],
  ["TopMetal1", 104.58, 1058.40],
  ["TopMetal1", 104.58, 1209.60],
  ["TopMetal1", 104.58, 1360.80],
  ["TopMetal1", 104.58, 1512.00],
  ["TopMetal1", 180.18, 151.20],
  ["TopMetal1", 180.18, 302.40],
  ["TopMetal1", 180.18, 453.60],
  ["TopMetal1", 180.18, 604.80],
  ["TopMetal1", 180.18, 756.00],
  ["TopMetal1", 180.18, 907.20],
  ["TopMetal1", 180.18, 1058.40],
  ["TopMetal1", 180.18, 1209.60],
  ["TopMetal1", 180.18, 1360.80],
  ["TopMetal1", 180.18, 1512.00],
  ["TopMetal1", 255.78, 151.20],
  ["TopMetal1", 255.78, 302.40],
  ["TopMetal1", 255.78, 453.60],
  ["TopMetal1", 255.78, 604.80],
  ["TopMetal1", 255.78, 756.00],
  ["TopMetal1", 255.78, 907.20],
  ["TopMetal1", 255.78, 1058.40],
  ["TopMetal1", 255.78, 1209.60],
  ["TopMetal1", 255.78, 1360.80],
  ["TopMetal1", 255.78, 1512.00],
  ["TopMetal1", 331.38, 151.20],
  ["TopMetal1", 331.38, 302.40],
  ["TopMetal1", 331.38, 453.60],
  ["TopMetal1", 331.38, 604.80],
  ["TopMetal1", 331.38, 756.00],
  ["TopMetal1", 331.38, 907.20],
  ["TopMetal1", 331.38, 1058.40],
  ["TopMetal1", 331.38, 1209.60],
  ["TopMetal1", 331.38, 1360.80],
  ["TopMetal1", 331.38, 1512.00],
  ["TopMetal1", 406.98, 151.20],
  ["TopMetal1", 406.98, 302.40],
  ["TopMetal1", 406.98, 453.60],
  ["TopMetal1", 406.98, 604.80],
  ["TopMetal1", 406.98, 756.00],
  ["TopMetal1", 406.98, 907.20],
  ["TopMetal1", 406.98, 1058.40],
  ["TopMetal1", 406.98, 1209.60],
  ["TopMetal1", 406.98, 1360.80],
  ["TopMetal1", 406.98, 1512.00],
  ["TopMetal1", 482.58, 151.20],
  ["TopMetal1", 482.58, 302.40],
  ["TopMetal1", 482.58, 453.60],
  ["TopMetal1", 482.58, 604.80],
  ["TopMetal1", 482.58, 756.00],
  ["TopMetal1", 482.58, 907.20],
  ["TopMetal1", 482.58, 1058.40],
  ["TopMetal1", 482.58, 1209.60],
  ["TopMetal1", 482.58, 1360.80],
  ["TopMetal1", 482.58, 1512.00],
  ["TopMetal1", 558.18, 151.20],
  ["TopMetal1", 558.18, 302.40],
  ["TopMetal1", 558.18, 453.60],
  ["TopMetal1", 558.18, 604.80],
  ["TopMetal1", 558.18, 756.00],
  ["TopMetal1", 558.18, 907.20],
  ["TopMetal1", 558.18, 1058.40],
  ["TopMetal1", 558.18, 1209.60],
  ["TopMetal1", 558.18, 1360.80],
  ["TopMetal1", 558.18, 1512.00],
  ["TopMetal1", 633.78, 151.20],
  ["TopMetal1", 633.78, 302.40],
  ["TopMetal1", 633.78, 453.60],
  ["TopMetal1", 633.78, 604.80],
  ["TopMetal1", 633.78, 756.00],
  ["TopMetal1", 633.78, 907.20],
  ["TopMetal1", 633.78, 1058.40],
  ["TopMetal1", 633.78, 1209.60],
  ["TopMetal1", 633.78, 1360.80],
  ["TopMetal1", 633.78, 1512.00],
  ["TopMetal1", 709.38, 151.20],
  ["TopMetal1", 709.38, 302.40],
  ["TopMetal1", 709.38, 453.60],
  ["TopMetal1", 709.38, 604.80],
  ["TopMetal1", 709.38, 756.00],
  ["TopMetal1", 709.38, 907.20],
  ["TopMetal1", 709.38, 1058.40],
  ["TopMetal1", 709.38, 1209.60],
  ["TopMetal1", 709.38, 1360.80],
  ["TopMetal1", 709.38, 1512.00],
  ["TopMetal1", 784.98, 151.20],
  ["TopMetal1", 784.98, 302.40],
  ["TopMetal1", 784.98, 453.60],
  ["TopMetal1", 784.98, 604.80],
  ["TopMetal1", 784.98, 756.00],
  ["TopMetal1", 784.98, 907.20],
  ["TopMetal1", 784.98, 1058.40],
  ["TopMetal1", 784.98, 1209.60],
  ["TopMetal1", 784.98, 1360.80],
  ["TopMetal1", 784.98, 1512.00],
  ["TopMetal1", 860.58, 151.20],
  ["TopMetal1", 860.58, 302.40],
  ["TopMetal1", 860.58, 453.60],
  ["TopMetal1", 860.58, 604.80],
  ["TopMetal1", 860.58, 756.00],
  ["TopMetal1", 860.58, 907.20],
  ["TopMetal1", 860.58, 1058.40],
  ["TopMetal1", 860.58, 1209.60],
  ["TopMetal1", 860.58, 1360.80],
  ["TopMetal1", 860.58, 1512.00],
  ["TopMetal1", 936.18, 151.20],
  ["TopMetal1", 936.18, 302.40],
  ["TopMetal1", 936.18, 453.60],
  ["TopMetal1", 936.18, 604.80],
  ["TopMetal1", 936.18, 756.00],
  ["TopMetal1", 936.18, 907.20],
  ["TopMetal1", 936.18, 1058.40],
  ["TopMetal1", 936.18, 1209.60],
  ["TopMetal1", 936.18, 1360.80],
  ["TopMetal1", 936.18, 1512.00],
  ["TopMetal1", 1011.78, 151.20],
  ["TopMetal1", 1011.78, 302.40],
  ["TopMetal1", 1011.78, 453.60],
  ["TopMetal1", 1011.78, 604.80],
  ["TopMetal1", 1011.78, 756.00],
  ["TopMetal1", 1011.78, 907.20],
  ["TopMetal1", 1011.78, 1058.40],
  ["TopMetal1", 1011.78, 1209.60],
  ["TopMetal1", 1011.78, 1360.80],
  ["TopMetal1", 1011.78, 1512.00],
  ["TopMetal1", 1087.38, 151.20],
  ["TopMetal1", 1087.38, 302.40],
  ["TopMetal1", 1087.38, 453.60],
  ["TopMetal1", 1087.38, 604.80],
  ["TopMetal1", 1087.38, 756.00],
  ["TopMetal1", 1087.38, 907.20],
  ["TopMetal1", 1087.38, 1058.40],
  ["TopMetal1", 1087.38, 1209.60],
  ["TopMetal1", 1087.38, 1360.80],
  ["TopMetal1", 1087.38, 1512.00],
  ["TopMetal1", 1162.98, 151.20],
  ["TopMetal1", 1162.98, 302.40],
  ["TopMetal1", 1162.98, 453.60],
  ["TopMetal1", 1162.98, 604.80],
  ["TopMetal1", 1162.98, 756.00],
  ["TopMetal1", 1162.98, 907.20],
  ["TopMetal1", 1162.98, 1058.40],
  ["TopMetal1", 1162.98, 1209.60],
  ["TopMetal1", 1162.98, 1360.80],
  ["TopMetal1", 1162.98, 1512.00],
  ["TopMetal1", 1238.58, 151.20],
  ["TopMetal1", 1238.58, 302.40],
  ["TopMetal1", 1238.58, 453.60],
  ["TopMetal1", 1238.58, 604.80],
  ["TopMetal1", 1238.58, 756.00],
  ["TopMetal1", 1238.58, 907.20],
  ["TopMetal1", 1238.58, 1058.40],
  ["TopMetal1", 1238.58, 1209.60],
  ["TopMetal1", 1238.58, 1360.80],
  ["TopMetal1", 1238.58, 1512.00],
  ["TopMetal1", 1314.18, 151.20],
  ["TopMetal1", 1314.18, 302.40],
  ["TopMetal1", 1314.18, 453.60],
  ["TopMetal1", 1314.18, 604.80],
  ["TopMetal1", 1314.18, 756.00],
  ["TopMetal1", 1314.18, 907.20],
  ["TopMetal1", 1314.18, 1058.40],
  ["TopMetal1", 1314.18, 1209.60],
  ["TopMetal1", 1314.18, 1360.80],
  ["TopMetal1", 1314.18, 1512.00],
  ["TopMetal1", 1389.78, 151.20],
  ["TopMetal1", 1389.78, 302.40],
  ["TopMetal1", 1389.78, 453.60],
  ["TopMetal1", 1389.78, 604.80],
  ["TopMetal1", 1389.78, 756.00],
  ["TopMetal1", 1389.78, 907.20],
  ["TopMetal1", 1389.78, 1058.40],
  ["TopMetal1", 1389.78, 1209.60],
  ["TopMetal1", 1389.78, 1360.80],
  ["TopMetal1", 1389.78, 1512.00],
  ["TopMetal1", 1465.38, 151.20],
  ["TopMetal1", 1465.38, 302.40],
  ["TopMetal1", 1465.38, 453.60],
  ["TopMetal1", 1465.38, 604.80],
  ["TopMetal1", 1465.38, 756.00],
  ["TopMetal1", 1465.38, 907.20],
  ["TopMetal1", 1465.38, 1058.40],
  ["TopMetal1", 1465.38, 1209.60],
  ["TopMetal1", 1465.38, 1360.80],
  ["TopMetal1", 1465.38, 1512.00],
  ["TopMetal1", 1540.98, 151.20],
  ["TopMetal1", 1540.98, 302.40],
  ["TopMetal1", 1540.98, 453.60],
  ["TopMetal1", 1540.98, 604.80],
  ["TopMetal1", 1540.98, 756.00],
  ["TopMetal1", 1540.98, 907.20],
  ["TopMetal1", 1540.98, 1058.40],
  ["TopMetal1", 1540.98, 1209.60],
  ["TopMetal1", 1540.98, 1360.80],
  ["TopMetal1", 1540.98, 1512.00],
  ["TopMetal1", 1588.52, 151.20],
  ["TopMetal1", 1588.52, 302.40],
  ["TopMetal1", 1588.52, 453.60],
  ["TopMetal1", 1588.52, 604.80],
  ["TopMetal1", 1588.52, 756.00],
  ["TopMetal1", 1588.52, 907.20],
  ["TopMetal1", 1588.52, 1058.40],
  ["TopMetal1", 1588.52, 1209.60],
  ["TopMetal1", 1588.52, 1360.80],
  ["TopMetal1", 1588.52, 1512.00]
]
