# dwe_part: the hardened partition of Alfreton-DWE, instantiated four times
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the partition estimate of 17,000

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop

[routing]
top_layer = "Metal4"           # partition signals on Metal1 to Metal4
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51               # 117.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# outline fixed at RTL freeze: 1063.20 x 1168.02 um
[[goal]]
figure = "die_area_um2"
max = 1241839
