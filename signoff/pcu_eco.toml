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
# the patch stage removes (placement). The removed cells are those that the patch stage lists in
# build/pcu_eco/reports/eco_swept.txt, as of run 023.
except = [
    "*_eco1_*", "*u_engine.product*", "*u_engine.coherence*",
    "*u_engine.square_step*", "*u_engine.squaring*", "*u_engine.square_done*",
    "*u_context.unresolved*", "*u_queue.verdict_context*", "u_estimator.bind_unresolved*",
    "u_binder.bound_unresolved*", "u_ahb.unresolved_read*", "u_bist.u_reset_delay.*",
    "u_report_fifo.g_entry*word*61*",
    "rebuffer13039", "rebuffer13041", "rebuffer13047",
    "rebuffer20041", "rebuffer24974", "rebuffer27457",
    "rebuffer27525", "rebuffer32263", "rebuffer32318",
    "rebuffer32319", "rebuffer44756", "remap41095",
    "remap41096", "u_binder._1216_", "u_binder._1627_",
    "u_binder._1638_", "u_binder._1743_", "u_binder._1744_",
    "u_binder._1745_", "u_binder._1746_", "u_binder._1747_",
    "u_binder._1748_", "u_binder._1749_", "u_binder._1750_",
    "u_binder._1751_", "u_binder._1752_", "u_binder._1753_",
    "u_binder._1754_", "u_binder._1755_", "u_binder._1756_",
    "u_binder._1757_", "u_binder._1758_", "u_binder._1759_",
    "u_binder._1761_", "u_binder._1800_", "u_binder._1801_",
    "u_binder._1802_", "u_binder._1803_", "u_binder._1822_",
    "u_binder._1823_", "u_binder._1824_", "u_binder._1825_",
    "u_binder._1826_", "u_binder._1847_", "u_binder._1848_",
    "u_binder._1849_", "u_binder._1850_", "u_binder._1851_",
    "u_binder._1854_", "u_binder._1872_", "u_binder._1873_",
    "u_binder._1874_", "u_binder._1875_", "u_binder._1876_",
    "u_binder._1893_", "u_binder._1970_", "u_binder._1971_",
    "u_binder._1972_", "u_binder._1973_", "u_binder._1974_",
    "u_binder._1975_", "u_binder._1976_", "u_binder._1977_",
    "u_binder._1978_", "u_binder._1979_", "u_binder._1980_",
    "u_binder._1981_", "u_binder._1982_", "u_binder._1983_",
    "u_binder._1984_", "u_binder._1985_", "u_binder._1986_",
    "u_binder._1987_", "u_binder._1988_", "u_binder._1989_",
    "u_binder._1990_", "u_binder._1991_", "u_binder._1992_",
    "u_binder._1993_", "u_binder._1994_", "u_binder._1995_",
    "u_binder._1996_", "u_binder._1997_", "u_binder._1998_",
    "u_binder._1999_", "u_binder._2000_", "u_binder._2001_",
    "u_binder._2002_", "u_binder._2003_", "u_binder._2004_",
    "u_binder._2005_", "u_binder._2006_", "u_binder._2007_",
    "u_binder._2008_", "u_binder._2009_", "u_binder._2010_",
    "u_binder._2011_", "u_binder._2012_", "u_binder._2013_",
    "u_binder._2014_", "u_binder._2015_", "u_binder._2016_",
    "u_binder._2017_", "u_binder._2018_", "u_binder._2019_",
    "u_binder._2020_", "u_binder._2021_", "u_binder._2022_",
    "u_binder._2023_", "u_binder._2024_", "u_binder._2025_",
    "u_binder._2026_", "u_binder._2027_", "u_binder._2028_",
    "u_binder._2032_", "u_binder._2058_", "u_estimator.g_channel*0*.u_channel.u_engine_gate._02_",
    "u_estimator.g_channel*1*.u_channel.u_engine_gate._02_", "u_estimator.g_channel*2*.u_channel.u_engine_gate._02_", "u_estimator.g_channel*3*.u_channel.u_engine_gate._02_",
]
reason = "ECO 1 adds logic to release 1.2's final database: new cells go on free sites and no cell of the start moves; its added flops join the clock tree through copies of the nearest leaf buffers, and the logic that only the old registers read is removed"

[[goal]]
figure = "bench_uncancelled_unflagged_samples"
max = 0

# ECO 1's added cells, at most twice the plan's estimate of 1,040 to 1,210 (doc/floorplan.rst, ECO 1)
[[goal]]
figure = "cells_added"
max = 2420
