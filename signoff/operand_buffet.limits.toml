kind = "block"
kit = "asap7"
cells = 56000                      # twice the top's own planned 28,000 instances

[limits]
ir_drop_pct = 1.9                  # top's share of 3% at 1.25 times peak power (2.4% at peak, tile 0.5%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0     # estimate, the macro has no power model

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896                 # 1.45 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = "gbuf_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 0.245]
output_ns = [0.0, 0.245]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ctrl_req", "ctrl_ack", "ctrl_we", "ctrl_addr", "ctrl_wdata", "ctrl_rdata"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "ctrl_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_fills_per_cycle"     # FIGURE fills_per_cycle, steady-state window of the workload
min = 1.0

[[goal]]
figure = "bench_drains_per_cycle"    # FIGURE drains_per_cycle
min = 1.0

[[goal]]
figure = "bench_child_reads_per_cycle"   # FIGURE child_reads_per_cycle
min = 32.0

# OUTLINE
[[goal]]
figure = "die_area_um2"              # 350 um square: eight tiles at 62% utilization, channels, spine and margins, fixed at RTL freeze
max = 122500.0
