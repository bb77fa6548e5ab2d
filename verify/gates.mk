# GATE-LEVEL RUNS OF THE WHOLE HIERARCHY
# Sign-off's gate-level runs of the top take the tiles as RTL. These take the top's final netlist
# with every tile as the tile's final netlist, and read built results only.
ifndef SIM
include tools/tools.mk
endif
include tools/gates.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATES_ROOT := build/gates
GATES_TOP_NETLIST ?= build/flow/operand_buffet_eco/final.v
GATES_TILE_NETLIST ?= build/flow/buffet_tile/final.v
GATES_OUT ?= $(GATES_ROOT)/$(notdir $(patsubst %/,%,$(dir $(GATES_TOP_NETLIST))))

# The patched bench of release 1.1 (make eco-sources), checked against the locked bench and patch
GATES_BENCH := build/eco/src/tb/operand_buffet_tb.sv
GATES_BENCH_SOURCE := tb/operand_buffet_tb.sv
GATES_BENCH_PATCH := eco/bench.patch
GATES_PACKAGE := build/eco/src/rtl/buffet_pkg.sv
GATES_MACRO_MODEL := sim/fakeram_256x128.sv
# The kit's models, as the scan-shift check takes them, each LVT cell run as its RVT twin. The
# clock gate ICGx1 runs on the kit's model: sim/icg_model.sv defines the same cell for the RTL runs
# and stays out, so that each cell has one definition.
GATES_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# Runs and their plus arguments, from tb/bench.mk (the clock period and the fault arguments)
ifndef BENCH_FAULT_ARGS
include tb/bench.mk
endif
GATES_RUNS := workload march march_fault

# $(call gates_hier,OUT,TOP_NETLIST,TILE_NETLIST,VERDICT_OPTIONS)
define gates_hier
@mkdir -p $(1)
@$(PYTHON) scripts/gates_hier.py prepare --out $(1) --top-netlist $(2) --tile-netlist $(3) \
	--bench $(GATES_BENCH) --bench-source $(GATES_BENCH_SOURCE) --bench-patch $(GATES_BENCH_PATCH) \
	--package $(GATES_PACKAGE) --macro-model $(GATES_MACRO_MODEL) --runs $(GATES_RUNS) \
	--models $(GATES_CELL_MODELS) || true
@$(foreach run,$(GATES_RUNS),$(call gates_simulate,$(1)/files.f,$(BENCH_TOP),$(call bench_args,$(run)),$(1),$(run));)
@$(PYTHON) scripts/gates_hier.py verdict --out $(1) --runs $(GATES_RUNS) $(4)
endef

.PHONY: gatesim-hier gatesim-hier-demo
gatesim-hier:
	$(call gates_hier,$(GATES_OUT),$(GATES_TOP_NETLIST),$(GATES_TILE_NETLIST),)

# The same runs with a copy of the tile whose pe_data[5] is driven through an added inverter in
# every instance: the runs that read the tiles (workload, and the traffic of march) must see it,
# and the check must fail through the bench itself
GATES_DEMO := $(GATES_ROOT)/demo
GATES_DEMO_PORT := pe_data[5]
gatesim-hier-demo:
	@rm -rf $(GATES_DEMO)
	@$(PYTHON) scripts/gates_hier.py invert $(GATES_TILE_NETLIST) buffet_tile '$(GATES_DEMO_PORT)' \
		$(GATES_DEMO)/buffet_tile_inverted.v
	$(call gates_hier,$(GATES_DEMO),$(GATES_TOP_NETLIST),$(GATES_DEMO)/buffet_tile_inverted.v,--expect-fail)
