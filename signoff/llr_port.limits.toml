# llr_port: one port partition of Cecina-LLR, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells of the partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the block's 3% per rail; the top has 2.0

[routing]
top_layer = "M5"               # partitions route to M5

# Clocks: 3% setup uncertainty of each period, 8 ps hold
[[timing.clock]]
name = "clk_lnk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "clk_fab*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = "clk_sb*"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: the 46.008 um strip at the specification's 52%
# partition utilization, about 12,900 um2, within 51.2% to 52.8%
[[goal]]
figure = "die_area_um2"
min = 12700.0
max = 13100.0
