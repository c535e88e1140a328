# ibfb_channel_g128: channel partition of the 128 MHz grade, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the partition estimate of 18,000

[limits]
ir_drop_pct = 2.0              # channel's share of the 3% per rail; the top takes 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, each held to its own mode
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 7.8125             # 128 MHz grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0               # carried on the channel's clk_smp pin in shift
uncertainty_ns = [0.05, 1.0]

# The grade keeps the committed partition outline: 1.4:1 at 54% (die 1057.44 x 1474.20 um)
[[goal]]
figure = "die_area_um2"
max = 1559000
