# dwe_top: the top level of Alfreton-DWE with four partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the top estimate of 14,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop

[routing]
top_layer = "TopMetal1"        # signals on Metal1 to Metal5, H-tree trunks on TopMetal1
top_supply_layer = "TopMetal2" # power only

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

# functional mode: AXI at the south edge, 3.4 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# command and status streams, 4.3 ns
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift: 40% of the 40 ns period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput, from the sustained workload
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1569                     # 184.32 Msamples/s (four 1280x800 4:2:0 cameras at 30 fps) at 117.5 MHz

[[goal]]
figure = "bench_peak_samples_per_kcycle"
min = 1900                     # 95% of 2 samples a cycle (235 Msamples/s)

# tall, narrow boxes of 768 samples (16 x 48 and 12 x 64) at a 64-cycle read latency
[[goal]]
figure = "bench_narrow_samples_per_kcycle"
min = 1569

# outline fixed at RTL freeze: 5492.80 x 1168.02 um, a 4.70:1 strip
[[goal]]
figure = "die_area_um2"
max = 6415701
