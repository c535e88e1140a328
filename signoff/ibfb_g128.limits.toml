# ibfb_g128: block top of the 128 MHz grade, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                  # twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 1.0              # top's share of the 3% per rail; the channel takes 2%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks, each held to its own mode
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 7.8125             # 128 MHz grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Port budgets by interface
# The sample budget is 65% of the period, as the specification gives it,
# with its 0.4 ns minimum; the marker and kick budgets are given in ns
[[timing.port]]
name = "pu_*"
modes = ["func"]
input_ns = [0.4, 5.08]

[[timing.port]]
name = "rev_marker"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "kick_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]        # scan ports, and any port timed in shift
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_slices_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# The grade keeps the committed outline: four partitions at 54% in a row
# over the south strip (die 4366.08 x 1821.96 um)
[[goal]]
figure = "die_area_um2"
max = 7955000
