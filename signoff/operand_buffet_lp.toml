include = ["signoff/operand_buffet.limits.toml", "signoff/operand_buffet_power.toml"]
design = "designs/operand_buffet_lp.json"

[vars]
flow = "build/flow"                # the flow's build folder, -D flow=... for another

[files]
synth = "$flow/operand_buffet_eco/synth/operand_buffet.v"    # the patched RTL, synthesized
def = "$flow/operand_buffet_lp/final.def"
gds = "$flow/operand_buffet_lp/final.gds"

# GOALS OF THE RELEASE
# Power at the workload, from the power check (release 1.3: 192.50 mW)
[[goal]]
figure = "power_mw"
max = 180.0

[[mode]]
name = "func"
sdc = ["constraints/operand_buffet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/operand_buffet_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "buffet_tile"
lef = "$flow/buffet_tile_lp/views/buffet_tile.lef"
gds = "$flow/buffet_tile_lp/final.gds"
lib = { slow = "$flow/buffet_tile_lp/views/buffet_tile_SS.lib", typical = "$flow/buffet_tile_lp/views/buffet_tile_TT.lib", fast = "$flow/buffet_tile_lp/views/buffet_tile_FF.lib" }
report = "build/signoff/buffet_tile_lp/report.json"

# PORT BUDGETS
# Scan and shift-mode budgets, from the plan's timing budgets (not locked).
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2069]
output_ns = [0.0, 0.2069]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ctrl_wdata"]
reason = "the registers hold at most four writable bits (MODE bit 0, ERROR bits 3:0, MARCH bit 0), and the interface defines every other write-data bit as ignored"

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_port.core_ack", "u_ctrl_port.state[1]"]
reason = "four-phase control handshake: the acknowledge crosses to ctrl_clk and the request to clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_port.flush_req", "u_ctrl_port.flush_ack"]
reason = "control reset flush: the flush request crosses to clk and its acknowledge to ctrl_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_port.hold_addr", "u_ctrl_port.hold_we", "u_ctrl_port.hold_wdata"]
reason = "address and write data load only at the edge that accepts a request, which needs ctrl_req still high, so they hold the fields that the master keeps stable from the rise of ctrl_req until ctrl_ack; after a control reset no request is accepted until the clk side has shown its request synchronizer low and its acknowledge down, and the core takes them only in the access cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_port.read_hold"]
to = ["u_ctrl_port.ctrl_rdata"]
reason = "read data is held from the core's acknowledge until the request falls, and ctrl_rdata loads it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, synchronized by two flip-flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_rst_n"]
modes = ["func"]
reason = "control reset pin, asynchronous, synchronized by two flip-flops on ctrl_clk"

[[fault]]
patch = "tests/faults/march_stuck_bit.patch"
fails = "bench"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[fault]]
patch = "tests/faults/flush_skipped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_no_drain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/accept_without_request.patch"
fails = "bench"
