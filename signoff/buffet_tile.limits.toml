kind = "block"
kit = "asap7"
cells = 64000                      # twice the tile's planned 32,000 instances

[limits]
ir_drop_pct = 0.5                  # tile's share of 3% at 1.25 times peak power (2.4% at peak, top 1.9%)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896                 # 1.45 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# OUTLINE
[[goal]]
figure = "die_area_um2"              # 70 x 105 um on the placement grid: the tile's cells at 62% utilization, fixed at RTL freeze
max = 7352.0
