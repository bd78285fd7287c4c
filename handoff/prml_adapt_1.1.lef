# Release 1.1's abstract, written by flow/scripts/views.tcl of commit 0c829e8 (make views), kept as the reference for pin compatibility (make abstract-compare).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO prml_adapt
  FOREIGN prml_adapt 0 0 ;
  CLASS BLOCK ;
  SIZE 3274.56 BY 903.42 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3223.58 901.78 3226.58 903.42 ;
        RECT  3223.58 0 3226.58 1.64 ;
        RECT  3223.58 0 3226.58 903.42 ;
        RECT  3173.58 901.78 3176.58 903.42 ;
        RECT  3173.58 0 3176.58 1.64 ;
        RECT  3173.58 0 3176.58 903.42 ;
        RECT  3123.58 901.78 3126.58 903.42 ;
        RECT  3123.58 0 3126.58 1.64 ;
        RECT  3123.58 0 3126.58 903.42 ;
        RECT  3073.58 901.78 3076.58 903.42 ;
        RECT  3073.58 0 3076.58 1.64 ;
        RECT  3073.58 0 3076.58 903.42 ;
        RECT  3023.58 901.78 3026.58 903.42 ;
        RECT  3023.58 0 3026.58 1.64 ;
        RECT  3023.58 0 3026.58 903.42 ;
        RECT  2973.58 901.78 2976.58 903.42 ;
        RECT  2973.58 0 2976.58 1.64 ;
        RECT  2973.58 0 2976.58 903.42 ;
        RECT  2923.58 901.78 2926.58 903.42 ;
        RECT  2923.58 0 2926.58 1.64 ;
        RECT  2923.58 0 2926.58 903.42 ;
        RECT  2873.58 901.78 2876.58 903.42 ;
        RECT  2873.58 0 2876.58 1.64 ;
        RECT  2873.58 0 2876.58 903.42 ;
        RECT  2823.58 901.78 2826.58 903.42 ;
        RECT  2823.58 0 2826.58 1.64 ;
        RECT  2823.58 0 2826.58 903.42 ;
        RECT  2773.58 901.78 2776.58 903.42 ;
        RECT  2773.58 0 2776.58 1.64 ;
        RECT  2773.58 0 2776.58 903.42 ;
        RECT  2723.58 901.78 2726.58 903.42 ;
        RECT  2723.58 0 2726.58 1.64 ;
        RECT  2723.58 0 2726.58 903.42 ;
        RECT  2673.58 901.78 2676.58 903.42 ;
        RECT  2673.58 0 2676.58 1.64 ;
        RECT  2673.58 0 2676.58 903.42 ;
        RECT  2623.58 901.78 2626.58 903.42 ;
        RECT  2623.58 0 2626.58 1.64 ;
        RECT  2623.58 0 2626.58 903.42 ;
        RECT  2573.58 901.78 2576.58 903.42 ;
        RECT  2573.58 0 2576.58 1.64 ;
        RECT  2573.58 0 2576.58 903.42 ;
        RECT  2523.58 901.78 2526.58 903.42 ;
        RECT  2523.58 0 2526.58 1.64 ;
        RECT  2523.58 0 2526.58 903.42 ;
        RECT  2473.58 901.78 2476.58 903.42 ;
        RECT  2473.58 0 2476.58 1.64 ;
        RECT  2473.58 0 2476.58 903.42 ;
        RECT  2423.58 901.78 2426.58 903.42 ;
        RECT  2423.58 0 2426.58 1.64 ;
        RECT  2423.58 0 2426.58 903.42 ;
        RECT  2373.58 901.78 2376.58 903.42 ;
        RECT  2373.58 0 2376.58 1.64 ;
        RECT  2373.58 0 2376.58 903.42 ;
        RECT  2323.58 901.78 2326.58 903.42 ;
        RECT  2323.58 0 2326.58 1.64 ;
        RECT  2323.58 0 2326.58 903.42 ;
        RECT  2273.58 901.78 2276.58 903.42 ;
        RECT  2273.58 0 2276.58 1.64 ;
        RECT  2273.58 0 2276.58 903.42 ;
        RECT  2223.58 901.78 2226.58 903.42 ;
        RECT  2223.58 0 2226.58 1.64 ;
        RECT  2223.58 0 2226.58 903.42 ;
        RECT  2173.58 901.78 2176.58 903.42 ;
        RECT  2173.58 0 2176.58 1.64 ;
        RECT  2173.58 0 2176.58 903.42 ;
        RECT  2123.58 901.78 2126.58 903.42 ;
        RECT  2123.58 0 2126.58 1.64 ;
        RECT  2123.58 0 2126.58 903.42 ;
        RECT  2073.58 901.78 2076.58 903.42 ;
        RECT  2073.58 0 2076.58 1.64 ;
        RECT  2073.58 0 2076.58 903.42 ;
        RECT  2023.58 901.78 2026.58 903.42 ;
        RECT  2023.58 0 2026.58 1.64 ;
        RECT  2023.58 0 2026.58 903.42 ;
        RECT  1973.58 901.78 1976.58 903.42 ;
        RECT  1973.58 0 1976.58 1.64 ;
        RECT  1973.58 0 1976.58 903.42 ;
        RECT  1923.58 901.78 1926.58 903.42 ;
        RECT  1923.58 0 1926.58 1.64 ;
        RECT  1923.58 0 1926.58 903.42 ;
        RECT  1873.58 901.78 1876.58 903.42 ;
        RECT  1873.58 0 1876.58 1.64 ;
        RECT  1873.58 0 1876.58 903.42 ;
        RECT  1823.58 901.78 1826.58 903.42 ;
        RECT  1823.58 0 1826.58 1.64 ;
        RECT  1823.58 0 1826.58 903.42 ;
        RECT  1773.58 901.78 1776.58 903.42 ;
        RECT  1773.58 0 1776.58 1.64 ;
        RECT  1773.58 0 1776.58 903.42 ;
        RECT  1723.58 901.78 1726.58 903.42 ;
        RECT  1723.58 0 1726.58 1.64 ;
        RECT  1723.58 0 1726.58 903.42 ;
        RECT  1673.58 901.78 1676.58 903.42 ;
        RECT  1673.58 0 1676.58 1.64 ;
        RECT  1673.58 0 1676.58 903.42 ;
        RECT  1623.58 901.78 1626.58 903.42 ;
        RECT  1623.58 0 1626.58 1.64 ;
        RECT  1623.58 0 1626.58 903.42 ;
        RECT  1573.58 901.78 1576.58 903.42 ;
        RECT  1573.58 0 1576.58 1.64 ;
        RECT  1573.58 0 1576.58 903.42 ;
        RECT  1523.58 901.78 1526.58 903.42 ;
        RECT  1523.58 0 1526.58 1.64 ;
        RECT  1523.58 0 1526.58 903.42 ;
        RECT  1473.58 901.78 1476.58 903.42 ;
        RECT  1473.58 0 1476.58 1.64 ;
        RECT  1473.58 0 1476.58 903.42 ;
        RECT  1423.58 901.78 1426.58 903.42 ;
        RECT  1423.58 0 1426.58 1.64 ;
        RECT  1423.58 0 1426.58 903.42 ;
        RECT  1373.58 901.78 1376.58 903.42 ;
        RECT  1373.58 0 1376.58 1.64 ;
        RECT  1373.58 0 1376.58 903.42 ;
        RECT  1323.58 901.78 1326.58 903.42 ;
        RECT  1323.58 0 1326.58 1.64 ;
        RECT  1323.58 0 1326.58 903.42 ;
        RECT  1273.58 901.78 1276.58 903.42 ;
        RECT  1273.58 0 1276.58 1.64 ;
        RECT  1273.58 0 1276.58 903.42 ;
        RECT  1223.58 901.78 1226.58 903.42 ;
        RECT  1223.58 0 1226.58 1.64 ;
        RECT  1223.58 0 1226.58 903.42 ;
        RECT  1173.58 901.78 1176.58 903.42 ;
        RECT  1173.58 0 1176.58 1.64 ;
        RECT  1173.58 0 1176.58 903.42 ;
        RECT  1123.58 901.78 1126.58 903.42 ;
        RECT  1123.58 0 1126.58 1.64 ;
        RECT  1123.58 0 1126.58 903.42 ;
        RECT  1073.58 901.78 1076.58 903.42 ;
        RECT  1073.58 0 1076.58 1.64 ;
        RECT  1073.58 0 1076.58 903.42 ;
        RECT  1023.58 901.78 1026.58 903.42 ;
        RECT  1023.58 0 1026.58 1.64 ;
        RECT  1023.58 0 1026.58 903.42 ;
        RECT  973.58 901.78 976.58 903.42 ;
        RECT  973.58 0 976.58 1.64 ;
        RECT  973.58 0 976.58 903.42 ;
        RECT  923.58 901.78 926.58 903.42 ;
        RECT  923.58 0 926.58 1.64 ;
        RECT  923.58 0 926.58 903.42 ;
        RECT  873.58 901.78 876.58 903.42 ;
        RECT  873.58 0 876.58 1.64 ;
        RECT  873.58 0 876.58 903.42 ;
        RECT  823.58 901.78 826.58 903.42 ;
        RECT  823.58 0 826.58 1.64 ;
        RECT  823.58 0 826.58 903.42 ;
        RECT  773.58 901.78 776.58 903.42 ;
        RECT  773.58 0 776.58 1.64 ;
        RECT  773.58 0 776.58 903.42 ;
        RECT  723.58 901.78 726.58 903.42 ;
        RECT  723.58 0 726.58 1.64 ;
        RECT  723.58 0 726.58 903.42 ;
        RECT  673.58 901.78 676.58 903.42 ;
        RECT  673.58 0 676.58 1.64 ;
        RECT  673.58 0 676.58 903.42 ;
        RECT  623.58 901.78 626.58 903.42 ;
        RECT  623.58 0 626.58 1.64 ;
        RECT  623.58 0 626.58 903.42 ;
        RECT  573.58 901.78 576.58 903.42 ;
        RECT  573.58 0 576.58 1.64 ;
        RECT  573.58 0 576.58 903.42 ;
        RECT  523.58 901.78 526.58 903.42 ;
        RECT  523.58 0 526.58 1.64 ;
        RECT  523.58 0 526.58 903.42 ;
        RECT  473.58 901.78 476.58 903.42 ;
        RECT  473.58 0 476.58 1.64 ;
        RECT  473.58 0 476.58 903.42 ;
        RECT  423.58 901.78 426.58 903.42 ;
        RECT  423.58 0 426.58 1.64 ;
        RECT  423.58 0 426.58 903.42 ;
        RECT  373.58 901.78 376.58 903.42 ;
        RECT  373.58 0 376.58 1.64 ;
        RECT  373.58 0 376.58 903.42 ;
        RECT  323.58 901.78 326.58 903.42 ;
        RECT  323.58 0 326.58 1.64 ;
        RECT  323.58 0 326.58 903.42 ;
        RECT  273.58 901.78 276.58 903.42 ;
        RECT  273.58 0 276.58 1.64 ;
        RECT  273.58 0 276.58 903.42 ;
        RECT  223.58 901.78 226.58 903.42 ;
        RECT  223.58 0 226.58 1.64 ;
        RECT  223.58 0 226.58 903.42 ;
        RECT  173.58 901.78 176.58 903.42 ;
        RECT  173.58 0 176.58 1.64 ;
        RECT  173.58 0 176.58 903.42 ;
        RECT  123.58 901.78 126.58 903.42 ;
        RECT  123.58 0 126.58 1.64 ;
        RECT  123.58 0 126.58 903.42 ;
        RECT  73.58 901.78 76.58 903.42 ;
        RECT  73.58 0 76.58 1.64 ;
        RECT  73.58 0 76.58 903.42 ;
        RECT  23.58 901.78 26.58 903.42 ;
        RECT  23.58 0 26.58 1.64 ;
        RECT  23.58 0 26.58 903.42 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3218.58 901.78 3221.58 903.42 ;
        RECT  3218.58 0 3221.58 1.64 ;
        RECT  3218.58 0 3221.58 903.42 ;
        RECT  3168.58 901.78 3171.58 903.42 ;
        RECT  3168.58 0 3171.58 1.64 ;
        RECT  3168.58 0 3171.58 903.42 ;
        RECT  3118.58 901.78 3121.58 903.42 ;
        RECT  3118.58 0 3121.58 1.64 ;
        RECT  3118.58 0 3121.58 903.42 ;
        RECT  3068.58 901.78 3071.58 903.42 ;
        RECT  3068.58 0 3071.58 1.64 ;
        RECT  3068.58 0 3071.58 903.42 ;
        RECT  3018.58 901.78 3021.58 903.42 ;
        RECT  3018.58 0 3021.58 1.64 ;
        RECT  3018.58 0 3021.58 903.42 ;
        RECT  2968.58 901.78 2971.58 903.42 ;
        RECT  2968.58 0 2971.58 1.64 ;
        RECT  2968.58 0 2971.58 903.42 ;
        RECT  2918.58 901.78 2921.58 903.42 ;
        RECT  2918.58 0 2921.58 1.64 ;
        RECT  2918.58 0 2921.58 903.42 ;
        RECT  2868.58 901.78 2871.58 903.42 ;
        RECT  2868.58 0 2871.58 1.64 ;
        RECT  2868.58 0 2871.58 903.42 ;
        RECT  2818.58 901.78 2821.58 903.42 ;
        RECT  2818.58 0 2821.58 1.64 ;
        RECT  2818.58 0 2821.58 903.42 ;
        RECT  2768.58 901.78 2771.58 903.42 ;
        RECT  2768.58 0 2771.58 1.64 ;
        RECT  2768.58 0 2771.58 903.42 ;
        RECT  2718.58 901.78 2721.58 903.42 ;
        RECT  2718.58 0 2721.58 1.64 ;
        RECT  2718.58 0 2721.58 903.42 ;
        RECT  2668.58 901.78 2671.58 903.42 ;
        RECT  2668.58 0 2671.58 1.64 ;
        RECT  2668.58 0 2671.58 903.42 ;
        RECT  2618.58 901.78 2621.58 903.42 ;
        RECT  2618.58 0 2621.58 1.64 ;
        RECT  2618.58 0 2621.58 903.42 ;
        RECT  2568.58 901.78 2571.58 903.42 ;
        RECT  2568.58 0 2571.58 1.64 ;
        RECT  2568.58 0 2571.58 903.42 ;
        RECT  2518.58 901.78 2521.58 903.42 ;
        RECT  2518.58 0 2521.58 1.64 ;
        RECT  2518.58 0 2521.58 903.42 ;
        RECT  2468.58 901.78 2471.58 903.42 ;
        RECT  2468.58 0 2471.58 1.64 ;
        RECT  2468.58 0 2471.58 903.42 ;
        RECT  2418.58 901.78 2421.58 903.42 ;
        RECT  2418.58 0 2421.58 1.64 ;
        RECT  2418.58 0 2421.58 903.42 ;
        RECT  2368.58 901.78 2371.58 903.42 ;
        RECT  2368.58 0 2371.58 1.64 ;
        RECT  2368.58 0 2371.58 903.42 ;
        RECT  2318.58 901.78 2321.58 903.42 ;
        RECT  2318.58 0 2321.58 1.64 ;
        RECT  2318.58 0 2321.58 903.42 ;
        RECT  2268.58 901.78 2271.58 903.42 ;
        RECT  2268.58 0 2271.58 1.64 ;
        RECT  2268.58 0 2271.58 903.42 ;
        RECT  2218.58 901.78 2221.58 903.42 ;
        RECT  2218.58 0 2221.58 1.64 ;
        RECT  2218.58 0 2221.58 903.42 ;
        RECT  2168.58 901.78 2171.58 903.42 ;
        RECT  2168.58 0 2171.58 1.64 ;
        RECT  2168.58 0 2171.58 903.42 ;
        RECT  2118.58 901.78 2121.58 903.42 ;
        RECT  2118.58 0 2121.58 1.64 ;
        RECT  2118.58 0 2121.58 903.42 ;
        RECT  2068.58 901.78 2071.58 903.42 ;
        RECT  2068.58 0 2071.58 1.64 ;
        RECT  2068.58 0 2071.58 903.42 ;
        RECT  2018.58 901.78 2021.58 903.42 ;
        RECT  2018.58 0 2021.58 1.64 ;
        RECT  2018.58 0 2021.58 903.42 ;
        RECT  1968.58 901.78 1971.58 903.42 ;
        RECT  1968.58 0 1971.58 1.64 ;
        RECT  1968.58 0 1971.58 903.42 ;
        RECT  1918.58 901.78 1921.58 903.42 ;
        RECT  1918.58 0 1921.58 1.64 ;
        RECT  1918.58 0 1921.58 903.42 ;
        RECT  1868.58 901.78 1871.58 903.42 ;
        RECT  1868.58 0 1871.58 1.64 ;
        RECT  1868.58 0 1871.58 903.42 ;
        RECT  1818.58 901.78 1821.58 903.42 ;
        RECT  1818.58 0 1821.58 1.64 ;
        RECT  1818.58 0 1821.58 903.42 ;
        RECT  1768.58 901.78 1771.58 903.42 ;
        RECT  1768.58 0 1771.58 1.64 ;
        RECT  1768.58 0 1771.58 903.42 ;
        RECT  1718.58 901.78 1721.58 903.42 ;
        RECT  1718.58 0 1721.58 1.64 ;
        RECT  1718.58 0 1721.58 903.42 ;
        RECT  1668.58 901.78 1671.58 903.42 ;
        RECT  1668.58 0 1671.58 1.64 ;
        RECT  1668.58 0 1671.58 903.42 ;
        RECT  1618.58 901.78 1621.58 903.42 ;
        RECT  1618.58 0 1621.58 1.64 ;
        RECT  1618.58 0 1621.58 903.42 ;
        RECT  1568.58 901.78 1571.58 903.42 ;
        RECT  1568.58 0 1571.58 1.64 ;
        RECT  1568.58 0 1571.58 903.42 ;
        RECT  1518.58 901.78 1521.58 903.42 ;
        RECT  1518.58 0 1521.58 1.64 ;
        RECT  1518.58 0 1521.58 903.42 ;
        RECT  1468.58 901.78 1471.58 903.42 ;
        RECT  1468.58 0 1471.58 1.64 ;
        RECT  1468.58 0 1471.58 903.42 ;
        RECT  1418.58 901.78 1421.58 903.42 ;
        RECT  1418.58 0 1421.58 1.64 ;
        RECT  1418.58 0 1421.58 903.42 ;
        RECT  1368.58 901.78 1371.58 903.42 ;
        RECT  1368.58 0 1371.58 1.64 ;
        RECT  1368.58 0 1371.58 903.42 ;
        RECT  1318.58 901.78 1321.58 903.42 ;
        RECT  1318.58 0 1321.58 1.64 ;
        RECT  1318.58 0 1321.58 903.42 ;
        RECT  1268.58 901.78 1271.58 903.42 ;
        RECT  1268.58 0 1271.58 1.64 ;
        RECT  1268.58 0 1271.58 903.42 ;
        RECT  1218.58 901.78 1221.58 903.42 ;
        RECT  1218.58 0 1221.58 1.64 ;
        RECT  1218.58 0 1221.58 903.42 ;
        RECT  1168.58 901.78 1171.58 903.42 ;
        RECT  1168.58 0 1171.58 1.64 ;
        RECT  1168.58 0 1171.58 903.42 ;
        RECT  1118.58 901.78 1121.58 903.42 ;
        RECT  1118.58 0 1121.58 1.64 ;
        RECT  1118.58 0 1121.58 903.42 ;
        RECT  1068.58 901.78 1071.58 903.42 ;
        RECT  1068.58 0 1071.58 1.64 ;
        RECT  1068.58 0 1071.58 903.42 ;
        RECT  1018.58 901.78 1021.58 903.42 ;
        RECT  1018.58 0 1021.58 1.64 ;
        RECT  1018.58 0 1021.58 903.42 ;
        RECT  968.58 901.78 971.58 903.42 ;
        RECT  968.58 0 971.58 1.64 ;
        RECT  968.58 0 971.58 903.42 ;
        RECT  918.58 901.78 921.58 903.42 ;
        RECT  918.58 0 921.58 1.64 ;
        RECT  918.58 0 921.58 903.42 ;
        RECT  868.58 901.78 871.58 903.42 ;
        RECT  868.58 0 871.58 1.64 ;
        RECT  868.58 0 871.58 903.42 ;
        RECT  818.58 901.78 821.58 903.42 ;
        RECT  818.58 0 821.58 1.64 ;
        RECT  818.58 0 821.58 903.42 ;
        RECT  768.58 901.78 771.58 903.42 ;
        RECT  768.58 0 771.58 1.64 ;
        RECT  768.58 0 771.58 903.42 ;
        RECT  718.58 901.78 721.58 903.42 ;
        RECT  718.58 0 721.58 1.64 ;
        RECT  718.58 0 721.58 903.42 ;
        RECT  668.58 901.78 671.58 903.42 ;
        RECT  668.58 0 671.58 1.64 ;
        RECT  668.58 0 671.58 903.42 ;
        RECT  618.58 901.78 621.58 903.42 ;
        RECT  618.58 0 621.58 1.64 ;
        RECT  618.58 0 621.58 903.42 ;
        RECT  568.58 901.78 571.58 903.42 ;
        RECT  568.58 0 571.58 1.64 ;
        RECT  568.58 0 571.58 903.42 ;
        RECT  518.58 901.78 521.58 903.42 ;
        RECT  518.58 0 521.58 1.64 ;
        RECT  518.58 0 521.58 903.42 ;
        RECT  468.58 901.78 471.58 903.42 ;
        RECT  468.58 0 471.58 1.64 ;
        RECT  468.58 0 471.58 903.42 ;
        RECT  418.58 901.78 421.58 903.42 ;
        RECT  418.58 0 421.58 1.64 ;
        RECT  418.58 0 421.58 903.42 ;
        RECT  368.58 901.78 371.58 903.42 ;
        RECT  368.58 0 371.58 1.64 ;
        RECT  368.58 0 371.58 903.42 ;
        RECT  318.58 901.78 321.58 903.42 ;
        RECT  318.58 0 321.58 1.64 ;
        RECT  318.58 0 321.58 903.42 ;
        RECT  268.58 901.78 271.58 903.42 ;
        RECT  268.58 0 271.58 1.64 ;
        RECT  268.58 0 271.58 903.42 ;
        RECT  218.58 901.78 221.58 903.42 ;
        RECT  218.58 0 221.58 1.64 ;
        RECT  218.58 0 221.58 903.42 ;
        RECT  168.58 901.78 171.58 903.42 ;
        RECT  168.58 0 171.58 1.64 ;
        RECT  168.58 0 171.58 903.42 ;
        RECT  118.58 901.78 121.58 903.42 ;
        RECT  118.58 0 121.58 1.64 ;
        RECT  118.58 0 121.58 903.42 ;
        RECT  68.58 901.78 71.58 903.42 ;
        RECT  68.58 0 71.58 1.64 ;
        RECT  68.58 0 71.58 903.42 ;
        RECT  18.58 901.78 21.58 903.42 ;
        RECT  18.58 0 21.58 1.64 ;
        RECT  18.58 0 21.58 903.42 ;
    END
  END VSS
  PIN clk_chan
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1637.18 902.7 1637.38 903.42 ;
    END
  END clk_chan
  PIN clk_ctrl
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  3273.84 451.82 3274.56 452.02 ;
    END
  END clk_ctrl
  PIN ctl_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 435.44 3274.56 435.64 ;
    END
  END ctl_in_data[0]
  PIN ctl_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 459.8 3274.56 460 ;
    END
  END ctl_in_data[10]
  PIN ctl_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 450.56 3274.56 450.76 ;
    END
  END ctl_in_data[11]
  PIN ctl_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 452.24 3274.56 452.44 ;
    END
  END ctl_in_data[12]
  PIN ctl_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 449.72 3274.56 449.92 ;
    END
  END ctl_in_data[13]
  PIN ctl_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 448.88 3274.56 449.08 ;
    END
  END ctl_in_data[14]
  PIN ctl_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 460.64 3274.56 460.84 ;
    END
  END ctl_in_data[15]
  PIN ctl_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 453.08 3274.56 453.28 ;
    END
  END ctl_in_data[1]
  PIN ctl_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 464.84 3274.56 465.04 ;
    END
  END ctl_in_data[2]
  PIN ctl_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 446.36 3274.56 446.56 ;
    END
  END ctl_in_data[3]
  PIN ctl_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 466.52 3274.56 466.72 ;
    END
  END ctl_in_data[4]
  PIN ctl_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 461.48 3274.56 461.68 ;
    END
  END ctl_in_data[5]
  PIN ctl_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 445.52 3274.56 445.72 ;
    END
  END ctl_in_data[6]
  PIN ctl_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 443.84 3274.56 444.04 ;
    END
  END ctl_in_data[7]
  PIN ctl_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 447.2 3274.56 447.4 ;
    END
  END ctl_in_data[8]
  PIN ctl_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 454.76 3274.56 454.96 ;
    END
  END ctl_in_data[9]
  PIN ctl_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 462.32 3274.56 462.52 ;
    END
  END ctl_in_first
  PIN ctl_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 441.32 3274.56 441.52 ;
    END
  END ctl_in_ready
  PIN ctl_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 440.48 3274.56 440.68 ;
    END
  END ctl_in_valid
  PIN ctl_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 456.44 3274.56 456.64 ;
    END
  END ctl_out_data[0]
  PIN ctl_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 448.04 3274.56 448.24 ;
    END
  END ctl_out_data[10]
  PIN ctl_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 463.16 3274.56 463.36 ;
    END
  END ctl_out_data[11]
  PIN ctl_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 467.36 3274.56 467.56 ;
    END
  END ctl_out_data[12]
  PIN ctl_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 457.28 3274.56 457.48 ;
    END
  END ctl_out_data[13]
  PIN ctl_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 437.96 3274.56 438.16 ;
    END
  END ctl_out_data[14]
  PIN ctl_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 437.12 3274.56 437.32 ;
    END
  END ctl_out_data[15]
  PIN ctl_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 438.8 3274.56 439 ;
    END
  END ctl_out_data[1]
  PIN ctl_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 458.12 3274.56 458.32 ;
    END
  END ctl_out_data[2]
  PIN ctl_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 436.28 3274.56 436.48 ;
    END
  END ctl_out_data[3]
  PIN ctl_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 442.16 3274.56 442.36 ;
    END
  END ctl_out_data[4]
  PIN ctl_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 443 3274.56 443.2 ;
    END
  END ctl_out_data[5]
  PIN ctl_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 458.96 3274.56 459.16 ;
    END
  END ctl_out_data[6]
  PIN ctl_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 464 3274.56 464.2 ;
    END
  END ctl_out_data[7]
  PIN ctl_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 451.4 3274.56 451.6 ;
    END
  END ctl_out_data[8]
  PIN ctl_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 453.92 3274.56 454.12 ;
    END
  END ctl_out_data[9]
  PIN ctl_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 455.6 3274.56 455.8 ;
    END
  END ctl_out_first
  PIN ctl_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 444.68 3274.56 444.88 ;
    END
  END ctl_out_ready
  PIN ctl_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 439.64 3274.56 439.84 ;
    END
  END ctl_out_valid
  PIN det_decision[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1609.34 0 1609.54 0.72 ;
    END
  END det_decision[0]
  PIN det_decision[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1659.26 0 1659.46 0.72 ;
    END
  END det_decision[1]
  PIN det_decision[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1636.22 0 1636.42 0.72 ;
    END
  END det_decision[2]
  PIN det_decision[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1635.26 0 1635.46 0.72 ;
    END
  END det_decision[3]
  PIN det_decision_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1653.5 0 1653.7 0.72 ;
    END
  END det_decision_valid
  PIN det_eq_sample[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1634.3 0 1634.5 0.72 ;
    END
  END det_eq_sample[0]
  PIN det_eq_sample[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1652.54 0 1652.74 0.72 ;
    END
  END det_eq_sample[10]
  PIN det_eq_sample[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1632.38 0 1632.58 0.72 ;
    END
  END det_eq_sample[11]
  PIN det_eq_sample[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1639.1 0 1639.3 0.72 ;
    END
  END det_eq_sample[12]
  PIN det_eq_sample[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1631.42 0 1631.62 0.72 ;
    END
  END det_eq_sample[13]
  PIN det_eq_sample[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1663.1 0 1663.3 0.72 ;
    END
  END det_eq_sample[14]
  PIN det_eq_sample[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1660.22 0 1660.42 0.72 ;
    END
  END det_eq_sample[15]
  PIN det_eq_sample[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1640.06 0 1640.26 0.72 ;
    END
  END det_eq_sample[16]
  PIN det_eq_sample[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1628.54 0 1628.74 0.72 ;
    END
  END det_eq_sample[17]
  PIN det_eq_sample[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1633.34 0 1633.54 0.72 ;
    END
  END det_eq_sample[18]
  PIN det_eq_sample[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1626.62 0 1626.82 0.72 ;
    END
  END det_eq_sample[19]
  PIN det_eq_sample[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1654.46 0 1654.66 0.72 ;
    END
  END det_eq_sample[1]
  PIN det_eq_sample[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1625.66 0 1625.86 0.72 ;
    END
  END det_eq_sample[20]
  PIN det_eq_sample[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1624.7 0 1624.9 0.72 ;
    END
  END det_eq_sample[21]
  PIN det_eq_sample[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.74 0 1623.94 0.72 ;
    END
  END det_eq_sample[22]
  PIN det_eq_sample[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1641.98 0 1642.18 0.72 ;
    END
  END det_eq_sample[23]
  PIN det_eq_sample[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1655.42 0 1655.62 0.72 ;
    END
  END det_eq_sample[24]
  PIN det_eq_sample[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1661.18 0 1661.38 0.72 ;
    END
  END det_eq_sample[25]
  PIN det_eq_sample[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1620.86 0 1621.06 0.72 ;
    END
  END det_eq_sample[26]
  PIN det_eq_sample[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1642.94 0 1643.14 0.72 ;
    END
  END det_eq_sample[27]
  PIN det_eq_sample[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1619.9 0 1620.1 0.72 ;
    END
  END det_eq_sample[28]
  PIN det_eq_sample[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1656.38 0 1656.58 0.72 ;
    END
  END det_eq_sample[29]
  PIN det_eq_sample[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1621.82 0 1622.02 0.72 ;
    END
  END det_eq_sample[2]
  PIN det_eq_sample[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1643.9 0 1644.1 0.72 ;
    END
  END det_eq_sample[30]
  PIN det_eq_sample[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1618.94 0 1619.14 0.72 ;
    END
  END det_eq_sample[31]
  PIN det_eq_sample[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1617.02 0 1617.22 0.72 ;
    END
  END det_eq_sample[3]
  PIN det_eq_sample[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1622.78 0 1622.98 0.72 ;
    END
  END det_eq_sample[4]
  PIN det_eq_sample[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1644.86 0 1645.06 0.72 ;
    END
  END det_eq_sample[5]
  PIN det_eq_sample[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1638.14 0 1638.34 0.72 ;
    END
  END det_eq_sample[6]
  PIN det_eq_sample[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1615.1 0 1615.3 0.72 ;
    END
  END det_eq_sample[7]
  PIN det_eq_sample[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1664.06 0 1664.26 0.72 ;
    END
  END det_eq_sample[8]
  PIN det_eq_sample[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1645.82 0 1646.02 0.72 ;
    END
  END det_eq_sample[9]
  PIN det_eq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1657.34 0 1657.54 0.72 ;
    END
  END det_eq_valid
  PIN det_level[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1662.14 0 1662.34 0.72 ;
    END
  END det_level[0]
  PIN det_level[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1614.14 0 1614.34 0.72 ;
    END
  END det_level[1]
  PIN det_level[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1629.5 0 1629.7 0.72 ;
    END
  END det_level[2]
  PIN det_level[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1647.74 0 1647.94 0.72 ;
    END
  END det_level[3]
  PIN det_level[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1665.02 0 1665.22 0.72 ;
    END
  END det_level[4]
  PIN det_level[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1611.26 0 1611.46 0.72 ;
    END
  END det_level[5]
  PIN det_level[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1616.06 0 1616.26 0.72 ;
    END
  END det_level[6]
  PIN det_level[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1658.3 0 1658.5 0.72 ;
    END
  END det_level[7]
  PIN det_level[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1610.3 0 1610.5 0.72 ;
    END
  END det_level[8]
  PIN det_level[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1649.66 0 1649.86 0.72 ;
    END
  END det_level[9]
  PIN det_level_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1613.18 0 1613.38 0.72 ;
    END
  END det_level_index[0]
  PIN det_level_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1651.58 0 1651.78 0.72 ;
    END
  END det_level_index[1]
  PIN det_level_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1630.46 0 1630.66 0.72 ;
    END
  END det_level_index[2]
  PIN det_level_index[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1627.58 0 1627.78 0.72 ;
    END
  END det_level_index[3]
  PIN det_level_index[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1612.22 0 1612.42 0.72 ;
    END
  END det_level_index[4]
  PIN det_level_index[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1650.62 0 1650.82 0.72 ;
    END
  END det_level_index[5]
  PIN det_level_index[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1617.98 0 1618.18 0.72 ;
    END
  END det_level_index[6]
  PIN det_level_index[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1641.02 0 1641.22 0.72 ;
    END
  END det_level_index[7]
  PIN det_level_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1648.7 0 1648.9 0.72 ;
    END
  END det_level_last
  PIN det_level_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1637.18 0 1637.38 0.72 ;
    END
  END det_level_ready
  PIN det_level_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1646.78 0 1646.98 0.72 ;
    END
  END det_level_valid
  PIN fe_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1642.94 902.7 1643.14 903.42 ;
    END
  END fe_sample[0]
  PIN fe_sample[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.74 902.7 1623.94 903.42 ;
    END
  END fe_sample[10]
  PIN fe_sample[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1628.54 902.7 1628.74 903.42 ;
    END
  END fe_sample[11]
  PIN fe_sample[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1634.3 902.7 1634.5 903.42 ;
    END
  END fe_sample[12]
  PIN fe_sample[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1640.06 902.7 1640.26 903.42 ;
    END
  END fe_sample[13]
  PIN fe_sample[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1627.58 902.7 1627.78 903.42 ;
    END
  END fe_sample[14]
  PIN fe_sample[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1635.26 902.7 1635.46 903.42 ;
    END
  END fe_sample[15]
  PIN fe_sample[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1620.86 902.7 1621.06 903.42 ;
    END
  END fe_sample[16]
  PIN fe_sample[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1641.98 902.7 1642.18 903.42 ;
    END
  END fe_sample[17]
  PIN fe_sample[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1630.46 902.7 1630.66 903.42 ;
    END
  END fe_sample[18]
  PIN fe_sample[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1626.62 902.7 1626.82 903.42 ;
    END
  END fe_sample[19]
  PIN fe_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1632.38 902.7 1632.58 903.42 ;
    END
  END fe_sample[1]
  PIN fe_sample[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1645.82 902.7 1646.02 903.42 ;
    END
  END fe_sample[20]
  PIN fe_sample[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1646.78 902.7 1646.98 903.42 ;
    END
  END fe_sample[21]
  PIN fe_sample[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1633.34 902.7 1633.54 903.42 ;
    END
  END fe_sample[22]
  PIN fe_sample[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1622.78 902.7 1622.98 903.42 ;
    END
  END fe_sample[23]
  PIN fe_sample[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1648.7 902.7 1648.9 903.42 ;
    END
  END fe_sample[24]
  PIN fe_sample[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1643.9 902.7 1644.1 903.42 ;
    END
  END fe_sample[25]
  PIN fe_sample[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1625.66 902.7 1625.86 903.42 ;
    END
  END fe_sample[26]
  PIN fe_sample[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1636.22 902.7 1636.42 903.42 ;
    END
  END fe_sample[27]
  PIN fe_sample[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1621.82 902.7 1622.02 903.42 ;
    END
  END fe_sample[28]
  PIN fe_sample[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1641.02 902.7 1641.22 903.42 ;
    END
  END fe_sample[29]
  PIN fe_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1631.42 902.7 1631.62 903.42 ;
    END
  END fe_sample[2]
  PIN fe_sample[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1644.86 902.7 1645.06 903.42 ;
    END
  END fe_sample[30]
  PIN fe_sample[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1638.14 902.7 1638.34 903.42 ;
    END
  END fe_sample[31]
  PIN fe_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1650.62 902.7 1650.82 903.42 ;
    END
  END fe_sample[3]
  PIN fe_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1624.7 902.7 1624.9 903.42 ;
    END
  END fe_sample[4]
  PIN fe_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1651.58 902.7 1651.78 903.42 ;
    END
  END fe_sample[5]
  PIN fe_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1649.66 902.7 1649.86 903.42 ;
    END
  END fe_sample[6]
  PIN fe_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1652.54 902.7 1652.74 903.42 ;
    END
  END fe_sample[7]
  PIN fe_sample[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1629.5 902.7 1629.7 903.42 ;
    END
  END fe_sample[8]
  PIN fe_sample[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1639.1 902.7 1639.3 903.42 ;
    END
  END fe_sample[9]
  PIN fe_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1653.5 902.7 1653.7 903.42 ;
    END
  END fe_valid
  PIN rst_chan_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1647.74 902.7 1647.94 903.42 ;
    END
  END rst_chan_n
  PIN rst_ctrl_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3273.84 465.68 3274.56 465.88 ;
    END
  END rst_ctrl_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.96 0.72 480.16 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.12 0.72 479.32 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.28 0.72 478.48 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 477.44 0.72 477.64 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 476.6 0.72 476.8 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 475.76 0.72 475.96 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.92 0.72 475.12 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 474.08 0.72 474.28 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 473.24 0.72 473.44 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.04 0.72 448.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 449.72 0.72 449.92 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 452.24 0.72 452.44 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.08 0.72 453.28 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.92 0.72 454.12 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 450.56 0.72 450.76 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 454.76 0.72 454.96 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 451.4 0.72 451.6 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.88 0.72 449.08 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT 0 0 3274.56 903.42 ;
    LAYER Metal2 ;
     RECT 0 0 3274.56 903.42 ;
    LAYER Metal3 ;
     RECT 0 0 1.14 447.62 ;
     RECT 0 455.38 1.14 472.82 ;
     RECT 0 480.58 1.14 903.42 ;
     RECT 1.14 0 3273.42 903.42 ;
     RECT 3273.42 0 3274.56 435.02 ;
     RECT 3273.42 467.98 3274.56 903.42 ;
    LAYER Metal4 ;
     RECT 0 0 1608.86 903.42 ;
     RECT 1608.86 1.2 1620.38 903.42 ;
     RECT 1620.38 1.2 1654.18 902.22 ;
     RECT 1654.18 1.2 1665.7 903.42 ;
     RECT 1665.7 0 3274.56 903.42 ;
    LAYER Metal5 ;
     RECT 0 0 3273.42 903.42 ;
     RECT 3273.42 0 3274.56 451.4 ;
     RECT 3273.42 452.44 3274.56 903.42 ;
  END
END prml_adapt
END LIBRARY
