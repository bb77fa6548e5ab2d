include = "signoff/operand_buffet.limits.toml"
name = "operand_buffet-depth12"
design = "designs/operand_buffet_depth12.json"

# The delivered RTL and bench (the patched sources, with the fill gating) at the
# smallest accepted child depth, where the child's flow-control loop leaves one
# entry spare, in every run of the bench. Function checks only.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/operand_buffet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/operand_buffet_shift.sdc"]
