include tools/equiv.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VERIFY_ROOT := build/verify
VERIFY_FLOW := build/flow
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v

.PHONY: equiv reset-xcheck reset-xcheck-demo reset-xcheck-gates

# EQUIVALENCE
# The tile first, then the top with the tile and the macros compared at their pins. The
# synthesis netlists are prerequisites, since their runs leave the stages that guide the proof.
equiv: $(foreach level,buffet_tile operand_buffet,$(VERIFY_FLOW)/$(level)/synth/$(level).v)
	@status=0; \
	$(call prove_equal,buffet_tile,$(VERIFY_FLOW)/buffet_tile,$(VERIFY_ROOT)/equiv/buffet_tile,clk,fakeram_256x128) \
		|| status=1; \
	$(call prove_equal,operand_buffet,$(VERIFY_FLOW)/operand_buffet,$(VERIFY_ROOT)/equiv/operand_buffet,clk ctrl_clk,fakeram_256x128 buffet_tile) \
		|| status=1; \
	if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL"; fi; \
	exit $$status

# The tile alone, for the hand-off set, whose tops are proved against their own RTL
.PHONY: equiv-tile
equiv-tile: $(VERIFY_FLOW)/buffet_tile/synth/buffet_tile.v
	$(call prove_equal,buffet_tile,$(VERIFY_FLOW)/buffet_tile,$(VERIFY_ROOT)/equiv/buffet_tile,clk,fakeram_256x128)

# FOUR-STATE RESET CHECK
# $(call reset_xcheck_run,DIR,NAME,VERDICT_OPTIONS,SIMULATE): DIR/files.f must exist
define reset_xcheck_run
$(4) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
@$(PYTHON) scripts/reset_xcheck.py verdict $(2) $(1)/sim.log $(1)/status $(3)
endef

reset-xcheck:
	@mkdir -p $(VERIFY_ROOT)/reset
	@$(PYTHON) scripts/reset_xcheck.py rtl $(VERIFY_ROOT)/reset/files.f
	$(call reset_xcheck_run,$(VERIFY_ROOT)/reset,reset-xcheck,,$(call simulate,$(VERIFY_ROOT)/reset/files.f,reset_xcheck_tb))

# The same check on a copy of the RTL with one reset removed, which must fail
reset-xcheck-demo:
	@rm -rf $(VERIFY_ROOT)/reset_demo
	@$(PYTHON) scripts/reset_xcheck.py broken $(VERIFY_ROOT)/reset_demo/rtl
	@$(PYTHON) scripts/reset_xcheck.py rtl $(VERIFY_ROOT)/reset_demo/files.f --rtl-dir $(VERIFY_ROOT)/reset_demo/rtl
	$(call reset_xcheck_run,$(VERIFY_ROOT)/reset_demo,reset-xcheck-demo,--expect-fail,$(call simulate,$(VERIFY_ROOT)/reset_demo/files.f,reset_xcheck_tb))

# The placed top with the finished tile, on the kit's cell models
reset-xcheck-gates:
	@mkdir -p $(VERIFY_ROOT)/reset_gates
	@$(PYTHON) scripts/reset_xcheck.py lvt-models $(VERIFY_ROOT)/reset_gates/lvt_models.v $(CELL_MODEL_FILES)
	@$(PYTHON) scripts/reset_xcheck.py netlist $(VERIFY_ROOT)/reset_gates/files.f \
		$(VERIFY_FLOW)/operand_buffet/place.v $(VERIFY_FLOW)/buffet_tile/final.v \
		--models $(CELL_MODEL_FILES) $(VERIFY_ROOT)/reset_gates/lvt_models.v
	$(call reset_xcheck_run,$(VERIFY_ROOT)/reset_gates,reset-xcheck-gates,,$(call simulate_gates,$(VERIFY_ROOT)/reset_gates/files.f,reset_xcheck_tb))
