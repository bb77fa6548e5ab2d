include = ["signoff/buffet_tile.limits.toml", "signoff/buffet_tile_lp_power.toml"]
design = "designs/buffet_tile_lp.json"

[vars]
flow = "build/flow"                # the flow's build folder, -D flow=... for another

[files]
synth = "$flow/buffet_tile_lp/synth/buffet_tile.v"
def = "$flow/buffet_tile_lp/final.def"
gds = "$flow/buffet_tile_lp/final.gds"

# GOALS OF THE RELEASE
# Power at the workload, from the power check (release 1.3: 12.31 mW)
[[goal]]
figure = "power_mw"
max = 10.5

# MODES
[[mode]]
name = "func"
sdc = ["constraints/buffet_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buffet_tile_shift.sdc"]

# PORT BUDGETS
# The tile's own budgets, from the plan's timing budgets (not locked).
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [-0.030, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "fill_valid", "fill_data", "free_credit", "offset_error"]
modes = ["func"]
input_ns = [0.0, 0.2758]
output_ns = [0.0, 0.2758]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2068]
output_ns = [0.0, 0.2068]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
