include = ["signoff/pcu.limits.toml", "signoff/pcu.power.toml", "signoff/pcu.common.toml"]
design = "eco/design.json"
patience = 3

# The repair stage has the routed layout's parasitics extracted here (-D layout=route).
[vars]
layout = "final"

[files]
synth = "build/pcu_eco/synth.v"
def = "build/pcu_eco/$layout.def"
gds = "build/pcu_eco/final.gds"

[frozen]
start = "build/pcu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Excepted: the registers that ECO 1 adds and the copies of clock and reset leaf buffers that take
# them (clock_tree), and the cells of the old logic that the changed registers no longer read, which
# the patch stage removes (placement). scripts/eco_except.py writes the list from the patch stage's
# build/pcu_eco/reports/eco_swept.txt, here as of run 028.
except = [
    "*_eco1_*", "*u_engine.product*", "*u_engine.coherence*", "*u_engine.square_step*", "*u_engine.squaring*",
    "*u_engine.square_done*", "*u_context.unresolved*", "*u_queue.verdict_context*", "*u_queue.early_*",
    "u_estimator.early_target*", "u_estimator.bind_unresolved*", "u_binder.bound_unresolved*",
    "u_binder.early_*", "u_binder.window_recent*", "u_binder.window_near*", "u_binder.window_behind*",
    "u_pair_test.decided_*", "u_ahb.unresolved_read*", "u_bist.u_reset_delay.*", "u_report_fifo.g_entry*word*61*",
    "u_front.check_*", "u_front.state_*", "u_front.run_*", "u_front.stretch_*", "u_front.crowd_*",
    "u_sum.pair_active*", "u_sum.group_active*", "u_sum.sum_active*", "u_output.active_delay*",
    "u_output.stage_checked*", "_12897_", "fanout34796", "fanout35419", "fanout35484", "rebuffer13036",
    "rebuffer13039", "rebuffer13040", "rebuffer13041", "rebuffer13043", "rebuffer13044", "rebuffer13047",
    "rebuffer13049", "rebuffer13054", "rebuffer14593", "rebuffer14638", "rebuffer14655", "rebuffer15358",
    "rebuffer15560", "rebuffer15833", "rebuffer15835", "rebuffer15836", "rebuffer15837", "rebuffer15838",
    "rebuffer15839", "rebuffer15843", "rebuffer15845", "rebuffer15938", "rebuffer15941", "rebuffer20021",
    "rebuffer20040", "rebuffer20041", "rebuffer20101", "rebuffer20766", "rebuffer20767", "rebuffer21406",
    "rebuffer21713", "rebuffer23020", "rebuffer23935", "rebuffer23977", "rebuffer24018", "rebuffer24068",
    "rebuffer24184", "rebuffer24647", "rebuffer24968", "rebuffer24974", "rebuffer25730", "rebuffer25731",
    "rebuffer25732", "rebuffer25735", "rebuffer25743", "rebuffer25745", "rebuffer25746", "rebuffer25748",
    "rebuffer25758", "rebuffer25759", "rebuffer25761", "rebuffer26632", "rebuffer27298", "rebuffer27449",
    "rebuffer2745", "rebuffer27452", "rebuffer27457", "rebuffer27525", "rebuffer2763", "rebuffer27771",
    "rebuffer27825", "rebuffer27890", "rebuffer27918", "rebuffer27919", "rebuffer27923", "rebuffer27925",
    "rebuffer27926", "rebuffer27927", "rebuffer27928", "rebuffer27931", "rebuffer27959", "rebuffer30064",
    "rebuffer30144", "rebuffer30582", "rebuffer30626", "rebuffer30671", "rebuffer30962", "rebuffer30963",
    "rebuffer30964", "rebuffer3135", "rebuffer3144", "rebuffer3180", "rebuffer32263", "rebuffer32318",
    "rebuffer32319", "rebuffer32359", "rebuffer32361", "rebuffer32362", "rebuffer32850", "rebuffer32851",
    "rebuffer32853", "rebuffer32949", "rebuffer32969", "rebuffer33181", "rebuffer33219", "rebuffer33220",
    "rebuffer36035", "rebuffer36722", "rebuffer37067", "rebuffer37074", "rebuffer37152", "rebuffer37154",
    "rebuffer39069", "rebuffer43253", "rebuffer43255", "rebuffer43598", "rebuffer43599", "rebuffer43708",
    "rebuffer44756", "rebuffer44757", "rebuffer44861", "rebuffer44953", "rebuffer44954", "rebuffer44955",
    "rebuffer46550", "rebuffer46694", "rebuffer46695", "rebuffer46696", "rebuffer46697", "rebuffer46698",
    "rebuffer46699", "rebuffer46700", "rebuffer46701", "rebuffer8470", "rebuffer8471", "rebuffer8477",
    "rebuffer8478", "rebuffer8485", "rebuffer8486", "rebuffer8487", "rebuffer8488", "rebuffer8493",
    "remap40775", "remap40977", "remap40978", "remap41040", "remap41041", "remap41095", "remap41096",
    "remap41120", "remap41121", "remap41131", "remap41132", "remap41133", "remap41134", "remap42366",
    "remap42367", "remap42402", "remap42403", "remap42433", "remap42434", "remap42435", "u_binder._1212_",
    "u_binder._1216_", "u_binder._1226_", "u_binder._1301_", "u_binder._1302_", "u_binder._1315_",
    "u_binder._1316_", "u_binder._1317_", "u_binder._1318_", "u_binder._1319_", "u_binder._1320_",
    "u_binder._1321_", "u_binder._1322_", "u_binder._1323_", "u_binder._1324_", "u_binder._1328_",
    "u_binder._1330_", "u_binder._1332_", "u_binder._1333_", "u_binder._1336_", "u_binder._1337_",
    "u_binder._1338_", "u_binder._1339_", "u_binder._1340_", "u_binder._1341_", "u_binder._1342_",
    "u_binder._1343_", "u_binder._1344_", "u_binder._1345_", "u_binder._1346_", "u_binder._1347_",
    "u_binder._1348_", "u_binder._1349_", "u_binder._1350_", "u_binder._1351_", "u_binder._1352_",
    "u_binder._1353_", "u_binder._1354_", "u_binder._1355_", "u_binder._1356_", "u_binder._1357_",
    "u_binder._1358_", "u_binder._1359_", "u_binder._1360_", "u_binder._1361_", "u_binder._1362_",
    "u_binder._1363_", "u_binder._1364_", "u_binder._1365_", "u_binder._1366_", "u_binder._1367_",
    "u_binder._1368_", "u_binder._1369_", "u_binder._1370_", "u_binder._1371_", "u_binder._1372_",
    "u_binder._1373_", "u_binder._1374_", "u_binder._1375_", "u_binder._1376_", "u_binder._1377_",
    "u_binder._1378_", "u_binder._1379_", "u_binder._1380_", "u_binder._1381_", "u_binder._1382_",
    "u_binder._1383_", "u_binder._1384_", "u_binder._1385_", "u_binder._1391_", "u_binder._1398_",
    "u_binder._1399_", "u_binder._1400_", "u_binder._1401_", "u_binder._1402_", "u_binder._1403_",
    "u_binder._1404_", "u_binder._1405_", "u_binder._1406_", "u_binder._1407_", "u_binder._1408_",
    "u_binder._1409_", "u_binder._1410_", "u_binder._1411_", "u_binder._1412_", "u_binder._1413_",
    "u_binder._1414_", "u_binder._1415_", "u_binder._1416_", "u_binder._1417_", "u_binder._1418_",
    "u_binder._1419_", "u_binder._1420_", "u_binder._1421_", "u_binder._1422_", "u_binder._1423_",
    "u_binder._1424_", "u_binder._1425_", "u_binder._1426_", "u_binder._1427_", "u_binder._1428_",
    "u_binder._1429_", "u_binder._1430_", "u_binder._1431_", "u_binder._1432_", "u_binder._1433_",
    "u_binder._1434_", "u_binder._1435_", "u_binder._1436_", "u_binder._1437_", "u_binder._1438_",
    "u_binder._1439_", "u_binder._1440_", "u_binder._1441_", "u_binder._1442_", "u_binder._1443_",
    "u_binder._1444_", "u_binder._1451_", "u_binder._1452_", "u_binder._1469_", "u_binder._1470_",
    "u_binder._1471_", "u_binder._1472_", "u_binder._1473_", "u_binder._1474_", "u_binder._1475_",
    "u_binder._1476_", "u_binder._1477_", "u_binder._1478_", "u_binder._1479_", "u_binder._1480_",
    "u_binder._1481_", "u_binder._1482_", "u_binder._1483_", "u_binder._1484_", "u_binder._1485_",
    "u_binder._1486_", "u_binder._1487_", "u_binder._1504_", "u_binder._1505_", "u_binder._1506_",
    "u_binder._1508_", "u_binder._1509_", "u_binder._1510_", "u_binder._1511_", "u_binder._1512_",
    "u_binder._1513_", "u_binder._1514_", "u_binder._1515_", "u_binder._1516_", "u_binder._1517_",
    "u_binder._1518_", "u_binder._1519_", "u_binder._1520_", "u_binder._1521_", "u_binder._1522_",
    "u_binder._1523_", "u_binder._1524_", "u_binder._1525_", "u_binder._1526_", "u_binder._1527_",
    "u_binder._1528_", "u_binder._1529_", "u_binder._1530_", "u_binder._1531_", "u_binder._1532_",
    "u_binder._1533_", "u_binder._1534_", "u_binder._1535_", "u_binder._1536_", "u_binder._1537_",
    "u_binder._1538_", "u_binder._1539_", "u_binder._1540_", "u_binder._1541_", "u_binder._1542_",
    "u_binder._1543_", "u_binder._1544_", "u_binder._1545_", "u_binder._1546_", "u_binder._1547_",
    "u_binder._1548_", "u_binder._1549_", "u_binder._1550_", "u_binder._1551_", "u_binder._1552_",
    "u_binder._1553_", "u_binder._1554_", "u_binder._1555_", "u_binder._1556_", "u_binder._1557_",
    "u_binder._1558_", "u_binder._1559_", "u_binder._1560_", "u_binder._1561_", "u_binder._1562_",
    "u_binder._1563_", "u_binder._1564_", "u_binder._1565_", "u_binder._1566_", "u_binder._1567_",
    "u_binder._1569_", "u_binder._1570_", "u_binder._1571_", "u_binder._1572_", "u_binder._1573_",
    "u_binder._1574_", "u_binder._1575_", "u_binder._1576_", "u_binder._1577_", "u_binder._1578_",
    "u_binder._1579_", "u_binder._1580_", "u_binder._1581_", "u_binder._1582_", "u_binder._1583_",
    "u_binder._1584_", "u_binder._1585_", "u_binder._1586_", "u_binder._1587_", "u_binder._1588_",
    "u_binder._1589_", "u_binder._1590_", "u_binder._1591_", "u_binder._1592_", "u_binder._1593_",
    "u_binder._1594_", "u_binder._1595_", "u_binder._1596_", "u_binder._1597_", "u_binder._1598_",
    "u_binder._1599_", "u_binder._1600_", "u_binder._1601_", "u_binder._1602_", "u_binder._1603_",
    "u_binder._1604_", "u_binder._1605_", "u_binder._1606_", "u_binder._1607_", "u_binder._1608_",
    "u_binder._1609_", "u_binder._1610_", "u_binder._1611_", "u_binder._1612_", "u_binder._1613_",
    "u_binder._1614_", "u_binder._1615_", "u_binder._1616_", "u_binder._1618_", "u_binder._1619_",
    "u_binder._1620_", "u_binder._1621_", "u_binder._1623_", "u_binder._1624_", "u_binder._1625_",
    "u_binder._1626_", "u_binder._1627_", "u_binder._1628_", "u_binder._1629_", "u_binder._1630_",
    "u_binder._1631_", "u_binder._1632_", "u_binder._1633_", "u_binder._1634_", "u_binder._1635_",
    "u_binder._1636_", "u_binder._1637_", "u_binder._1638_", "u_binder._1639_", "u_binder._1640_",
    "u_binder._1641_", "u_binder._1642_", "u_binder._1643_", "u_binder._1644_", "u_binder._1645_",
    "u_binder._1729_", "u_binder._1730_", "u_binder._1731_", "u_binder._1732_", "u_binder._1733_",
    "u_binder._1734_", "u_binder._1735_", "u_binder._1736_", "u_binder._1737_", "u_binder._1738_",
    "u_binder._1739_", "u_binder._1740_", "u_binder._1741_", "u_binder._1742_", "u_binder._1743_",
    "u_binder._1744_", "u_binder._1745_", "u_binder._1746_", "u_binder._1747_", "u_binder._1748_",
    "u_binder._1749_", "u_binder._1750_", "u_binder._1751_", "u_binder._1752_", "u_binder._1753_",
    "u_binder._1754_", "u_binder._1755_", "u_binder._1756_", "u_binder._1757_", "u_binder._1758_",
    "u_binder._1759_", "u_binder._1761_", "u_binder._1778_", "u_binder._1782_", "u_binder._1783_",
    "u_binder._1790_", "u_binder._1791_", "u_binder._1792_", "u_binder._1793_", "u_binder._1794_",
    "u_binder._1795_", "u_binder._1796_", "u_binder._1797_", "u_binder._1798_", "u_binder._1799_",
    "u_binder._1800_", "u_binder._1801_", "u_binder._1802_", "u_binder._1803_", "u_binder._1804_",
    "u_binder._1805_", "u_binder._1812_", "u_binder._1813_", "u_binder._1814_", "u_binder._1815_",
    "u_binder._1816_", "u_binder._1817_", "u_binder._1818_", "u_binder._1819_", "u_binder._1820_",
    "u_binder._1821_", "u_binder._1822_", "u_binder._1823_", "u_binder._1824_", "u_binder._1825_",
    "u_binder._1826_", "u_binder._1827_", "u_binder._1828_", "u_binder._1835_", "u_binder._1836_",
    "u_binder._1837_", "u_binder._1838_", "u_binder._1839_", "u_binder._1840_", "u_binder._1841_",
    "u_binder._1842_", "u_binder._1843_", "u_binder._1844_", "u_binder._1845_", "u_binder._1846_",
    "u_binder._1847_", "u_binder._1848_", "u_binder._1849_", "u_binder._1850_", "u_binder._1851_",
    "u_binder._1852_", "u_binder._1853_", "u_binder._1854_", "u_binder._1860_", "u_binder._1861_",
    "u_binder._1862_", "u_binder._1863_", "u_binder._1864_", "u_binder._1865_", "u_binder._1866_",
    "u_binder._1867_", "u_binder._1868_", "u_binder._1869_", "u_binder._1870_", "u_binder._1871_",
    "u_binder._1872_", "u_binder._1873_", "u_binder._1874_", "u_binder._1875_", "u_binder._1876_",
    "u_binder._1879_", "u_binder._1881_", "u_binder._1882_", "u_binder._1885_", "u_binder._1886_",
    "u_binder._1893_", "u_binder._1894_", "u_binder._1895_", "u_binder._1901_", "u_binder._1904_",
    "u_binder._1905_", "u_binder._1907_", "u_binder._1908_", "u_binder._1909_", "u_binder._1951_",
    "u_binder._1952_", "u_binder._1953_", "u_binder._1954_", "u_binder._1955_", "u_binder._1956_",
    "u_binder._1957_", "u_binder._1958_", "u_binder._1959_", "u_binder._1960_", "u_binder._1961_",
    "u_binder._1962_", "u_binder._1963_", "u_binder._1964_", "u_binder._1965_", "u_binder._1966_",
    "u_binder._1967_", "u_binder._1968_", "u_binder._1969_", "u_binder._1970_", "u_binder._1971_",
    "u_binder._1972_", "u_binder._1973_", "u_binder._1974_", "u_binder._1975_", "u_binder._1976_",
    "u_binder._1977_", "u_binder._1978_", "u_binder._1979_", "u_binder._1980_", "u_binder._1981_",
    "u_binder._1982_", "u_binder._1983_", "u_binder._1984_", "u_binder._1985_", "u_binder._1986_",
    "u_binder._1987_", "u_binder._1988_", "u_binder._1989_", "u_binder._1990_", "u_binder._1991_",
    "u_binder._1992_", "u_binder._1993_", "u_binder._1994_", "u_binder._1995_", "u_binder._1996_",
    "u_binder._1997_", "u_binder._1998_", "u_binder._1999_", "u_binder._2000_", "u_binder._2001_",
    "u_binder._2002_", "u_binder._2003_", "u_binder._2004_", "u_binder._2005_", "u_binder._2006_",
    "u_binder._2007_", "u_binder._2008_", "u_binder._2009_", "u_binder._2010_", "u_binder._2011_",
    "u_binder._2012_", "u_binder._2013_", "u_binder._2014_", "u_binder._2015_", "u_binder._2016_",
    "u_binder._2017_", "u_binder._2018_", "u_binder._2019_", "u_binder._2020_", "u_binder._2021_",
    "u_binder._2022_", "u_binder._2023_", "u_binder._2024_", "u_binder._2025_", "u_binder._2026_",
    "u_binder._2027_", "u_binder._2028_", "u_binder._2032_", "u_binder._2033_", "u_binder._2034_",
    "u_binder._2035_", "u_binder._2036_", "u_binder._2037_", "u_binder._2038_", "u_binder._2047_",
    "u_binder._2048_", "u_binder._2052_", "u_binder._2058_", "u_binder._2083_", "u_binder._2084_",
    "u_binder._2085_", "u_binder._2086_", "u_binder._2087_", "u_binder._2088_", "u_binder._2089_",
    "u_binder._2090_", "u_binder._2091_", "u_binder._2092_", "u_binder._2093_", "u_binder._2094_",
    "u_binder._2095_", "u_binder._2096_", "u_binder._2097_", "u_binder._2142_", "u_binder._2143_",
    "u_binder._2144_", "u_binder._2145_", "u_binder._2149_", "u_binder._2150_", "u_binder._2157_",
    "u_binder._2158_", "u_binder._2159_", "u_binder._2160_", "u_binder._2162_", "u_binder._2163_",
    "u_binder._2164_", "u_binder._2165_", "u_binder._2166_", "u_binder._2167_", "u_binder._2168_",
    "u_binder._2169_", "u_binder._2170_", "u_binder._2171_", "u_binder._2172_", "u_binder._2173_",
    "u_binder._2174_", "u_binder._2175_", "u_binder._2176_", "u_binder._2177_", "u_binder._2178_",
    "u_binder._2179_", "u_binder._2180_", "u_binder._2181_", "u_binder._2182_", "u_binder._2183_",
    "u_binder._2184_", "u_binder._2185_", "u_binder._2186_", "u_binder._2187_", "u_binder._2188_",
    "u_binder._2189_", "u_binder._2190_", "u_binder._2191_", "u_binder._2192_", "u_binder._2193_",
    "u_binder._2194_", "u_binder._2195_", "u_binder._2196_", "u_binder._2197_", "u_binder._2198_",
    "u_binder._2199_", "u_binder._2200_", "u_binder._2202_", "u_binder._2204_", "u_binder._2206_",
    "u_binder._2207_", "u_binder._2208_", "u_binder._2209_", "u_binder._2210_", "u_binder._2211_",
    "u_binder._2212_", "u_binder._2213_", "u_binder._2214_", "u_binder._2215_", "u_binder._2216_",
    "u_binder._2217_", "u_binder._2218_", "u_binder._2219_", "u_binder._2220_", "u_binder._2221_",
    "u_binder._2222_", "u_binder._2223_", "u_binder._2224_", "u_binder._2225_", "u_binder._2226_",
    "u_binder._2227_", "u_binder._2228_", "u_binder._2229_", "u_binder._2230_", "u_binder._2231_",
    "u_binder._2232_", "u_binder._2233_", "u_binder._2234_", "u_binder._2235_", "u_binder._2236_",
    "u_binder._2237_", "u_binder._2238_", "u_binder._2239_", "u_binder._2240_", "u_binder._2241_",
    "u_binder._2242_", "u_binder._2243_", "u_binder._2244_", "u_binder._2245_", "u_binder._2246_",
    "u_binder._2247_", "u_binder._2248_", "u_binder._2249_", "u_binder._2250_", "u_binder._2251_",
    "u_binder._2252_", "u_binder._2253_", "u_binder._2254_", "u_binder._2255_", "u_binder._2256_",
    "u_binder._2257_", "u_binder._2258_", "u_binder._2259_", "u_binder._2260_", "u_binder._2261_",
    "u_binder._2262_", "u_binder._2263_", "u_binder._2264_", "u_binder._2265_", "u_binder._2266_",
    "u_binder._2267_", "u_binder._2268_", "u_binder._2269_", "u_binder._2270_", "u_binder._2271_",
    "u_binder._2272_", "u_binder._2273_", "u_binder._2274_", "u_binder._2275_", "u_binder._2276_",
    "u_binder._2277_", "u_binder._2278_", "u_binder._2279_", "u_binder._2280_", "u_binder._2281_",
    "u_binder._2282_", "u_binder._2283_", "u_binder._2284_", "u_binder._2285_", "u_binder._2286_",
    "u_binder._2287_", "u_binder._2288_", "u_binder._2289_", "u_binder._2290_", "u_binder._2291_",
    "u_binder._2292_", "u_binder._2293_", "u_binder._2294_", "u_binder._2295_", "u_binder._2296_",
    "u_binder._2297_", "u_binder._2298_", "u_binder._2299_", "u_binder._2300_", "u_binder._2301_",
    "u_binder._2302_", "u_binder._2303_", "u_binder._2304_", "u_binder._2305_", "u_binder._2306_",
    "u_binder._2307_", "u_binder._2308_", "u_binder._2309_", "u_binder._2310_", "u_binder._2311_",
    "u_binder._2319_", "u_binder._2332_", "u_bist._0463_", "u_estimator.g_channel*0*.u_channel.u_engine_gate._02_",
    "u_estimator.g_channel*1*.u_channel.u_engine_gate._02_", "u_estimator.g_channel*2*.u_channel.u_engine_gate._02_",
    "u_estimator.g_channel*3*.u_channel.u_engine_gate._02_", "u_pair_test._3173_", "u_pair_test._3174_",
    "u_pair_test._3175_", "u_pair_test._3176_", "u_pair_test._3177_", "u_pair_test._3178_", "u_pair_test._3179_",
    "u_pair_test._3180_", "u_pair_test._3181_", "u_pair_test._3182_", "u_pair_test._3183_", "u_pair_test._3184_",
    "u_pair_test._3185_", "u_pair_test._3186_", "u_pair_test._3187_", "u_pair_test._3188_", "u_pair_test._3189_",
    "u_pair_test._3190_", "u_pair_test._3195_", "u_pair_test._3196_", "u_pair_test._3197_", "u_pair_test._3198_",
    "u_pair_test._3495_", "u_pair_test._3496_", "u_pair_test._3497_", "u_pair_test._3498_", "u_pair_test._3514_",
    "u_pair_test._3515_", "u_pair_test._3516_", "u_pair_test._3517_", "u_pair_test._3518_", "u_pair_test._3519_",
    "u_pair_test._3520_", "u_pair_test._3521_", "u_pair_test._3522_", "u_pair_test._3523_", "u_pair_test._3524_",
    "u_pair_test._3525_", "u_pair_test._3526_", "u_pair_test._3527_", "u_pair_test._3528_", "u_pair_test._3529_",
    "u_pair_test._3530_", "u_pair_test._3531_", "u_pair_test._3532_", "u_pair_test._3533_", "u_pair_test._3536_",
    "u_pair_test._3537_", "u_pair_test._3538_", "u_pair_test._3539_", "u_pair_test._3540_", "u_pair_test._3541_",
    "u_pair_test._3542_", "u_pair_test._3543_", "u_pair_test._3544_", "u_pair_test._3545_", "u_pair_test._3643_",
    "u_pair_test._3644_", "u_pair_test._3645_", "u_pair_test._3646_", "u_pair_test._3647_", "u_pair_test._3648_",
    "u_pair_test._3649_", "u_pair_test._3650_", "u_pair_test._3651_", "u_pair_test._3652_", "u_pair_test._3653_",
    "u_pair_test._3654_", "u_pair_test._3655_", "u_pair_test._3656_", "u_pair_test._3736_", "u_pair_test._3737_",
    "u_pair_test._3738_", "u_pair_test._3739_", "u_pair_test._3740_", "u_pair_test._3741_", "u_pair_test._3742_",
    "u_pair_test._3743_", "u_pair_test._3744_", "u_pair_test._3745_", "u_pair_test._3746_", "u_pair_test._3747_",
    "u_pair_test._3748_", "u_pair_test._3749_", "u_pair_test._3750_", "u_pair_test._3751_", "u_pair_test._3754_",
    "u_pair_test._3755_", "u_pair_test._3756_", "u_pair_test._3757_", "u_pair_test._3758_", "u_pair_test._3759_",
    "u_pair_test._3760_", "u_pair_test._3761_", "u_pair_test._3762_", "u_pair_test._3763_", "u_pair_test._3764_",
    "u_pair_test._3765_", "u_pair_test._3766_", "u_pair_test._3767_", "u_pair_test._3768_", "u_pair_test._3769_",
    "u_pair_test._3770_", "u_pair_test._3771_", "u_pair_test._3772_", "u_pair_test._3773_", "u_pair_test._3774_",
    "u_pair_test._3775_", "u_pair_test._3776_", "u_pair_test._3777_", "u_pair_test._3778_", "u_pair_test._3779_",
    "u_pair_test._3780_", "u_pair_test._3781_", "u_pair_test._3782_", "u_pair_test._3783_", "u_pair_test._3784_",
    "u_pair_test._3785_", "u_pair_test._3786_", "u_pair_test._3787_", "u_pair_test._3788_", "u_pair_test._3789_",
    "u_pair_test._3790_", "u_pair_test._3791_", "u_pair_test._3792_", "u_pair_test._3793_", "u_pair_test._3794_",
    "u_pair_test._3795_", "u_pair_test._3796_", "u_pair_test._3797_", "u_pair_test._3798_", "u_pair_test._3799_",
    "u_pair_test._3800_", "u_pair_test._3801_", "u_pair_test._3874_", "u_pair_test._3932_", "u_pair_test._3933_",
    "u_pair_test._3934_", "u_pair_test._3935_", "u_pair_test._3936_", "u_pair_test._3937_", "u_pair_test._3967_",
    "u_pair_test._3987_", "u_pair_test._3988_", "u_pair_test._3989_", "u_pair_test._3990_", "u_pair_test._3991_",
    "u_pair_test._3992_", "u_pair_test._3993_", "u_pair_test._3994_", "u_pair_test._3995_", "u_pair_test._3996_",
    "u_pair_test._3997_", "u_pair_test._3998_", "u_pair_test._3999_", "u_pair_test._4000_", "u_pair_test._4001_",
    "u_pair_test._4002_", "u_pair_test._4003_", "u_pair_test._4004_", "u_pair_test._4005_", "u_pair_test._4006_",
    "u_pair_test._4007_", "u_pair_test._4008_", "u_pair_test._4009_", "u_pair_test._4010_", "u_pair_test._4011_",
    "u_pair_test._4012_", "u_pair_test._4013_", "u_pair_test._4014_", "u_pair_test._4015_", "u_pair_test._4016_",
    "u_pair_test._4017_", "u_pair_test._4018_", "u_pair_test._4034_", "u_pair_test._4035_", "u_pair_test._4036_",
    "u_pair_test._4037_", "u_pair_test._4418_", "u_pair_test._4419_", "u_pair_test._4420_", "u_pair_test._4421_",
    "u_pair_test._4422_", "u_pair_test._4423_", "u_pair_test._4424_", "u_pair_test._4425_",
]
reason = "ECO 1 adds logic to release 1.2's final database: new cells go on free sites and no cell of the start moves; its added flops join the clock tree through copies of the nearest leaf buffers, and the logic that only the old registers read is removed"

[[goal]]
figure = "bench_uncancelled_unflagged_samples"
max = 0

# ECO 1's added cells, at most twice the plan's estimate of 1,040 to 1,210 (doc/floorplan.rst, ECO 1)
[[goal]]
figure = "cells_added"
max = 2420
