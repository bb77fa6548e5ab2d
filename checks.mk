ifndef PNR
include tools/tools.mk
endif
include tools/checks.mk

FLOW_ROOT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
CHECKS_ROOT := build/checks
DEMO_ROOT := $(CHECKS_ROOT)/demo

.PHONY: flat-timing check-targets read-views check-demo

# FLAT TIMING
# The tile's netlist and SPEF sit inside each of the eight instances, with the top's constraints
FLAT_TOP_SPEF := $(CHECKS_ROOT)/operand_buffet_flat.spef
FLAT_INPUTS := $(foreach level,buffet_tile operand_buffet,$(FLOW_ROOT)/$(level)/final.v $(FLOW_ROOT)/$(level)/final.spef) \
	$(FLAT_TOP_SPEF) flow/flat_timing.tcl flow/flat_reference.tcl constraints/operand_buffet_func.sdc

$(FLAT_TOP_SPEF): $(FLOW_ROOT)/operand_buffet/final.v $(FLOW_ROOT)/operand_buffet/final.spef scripts/flat_timing.py
	@mkdir -p $(CHECKS_ROOT)
	$(PYTHON) scripts/flat_timing.py spef $(FLOW_ROOT)/operand_buffet/final.v $(FLOW_ROOT)/operand_buffet/final.spef $@

$(CHECKS_ROOT)/flat_timing_%.rpt: $(FLAT_INPUTS)
	$(call flat_timing,$*,$(CHECKS_ROOT),$(FLAT_TOP_SPEF))

flat-timing: $(CHECKS_ROOT)/flat_timing_SS.rpt $(CHECKS_ROOT)/flat_timing_FF.rpt
	$(PYTHON) scripts/flat_timing.py verdict --slow $(CHECKS_ROOT)/flat_timing_SS.rpt \
		--fast $(CHECKS_ROOT)/flat_timing_FF.rpt --json $(CHECKS_ROOT)/flat_timing.json

# TARGETS
check-targets:
	$(PYTHON) scripts/check_targets.py --json $(CHECKS_ROOT)/targets.json

# VIEW READ-BACK
# Both levels' abstracts and timing views, read as the level above reads them. The views are not
# prerequisites, so a missing view fails the check instead of starting the flow.
READ_VIEWS := $(foreach level,buffet_tile operand_buffet,$(FLOW_ROOT)/$(level)/views/$(level).lef \
	$(foreach tag,$(VIEW_CORNERS),$(FLOW_ROOT)/$(level)/views/$(level)_$(tag).lib $(FLOW_ROOT)/$(level)/views/$(level)_shift_$(tag).lib))

read-views:
	$(PYTHON) scripts/read_views.py $(READ_VIEWS) --out build/read_views.txt

# DROP MAPS
# Both rails of both levels from the last whole sign-off runs
IR_PICTURES := build/ir
ir_bin_buffet_tile := 1
ir_bin_operand_buffet := 2

.PHONY: ir-pictures
ir-pictures:
	mkdir -p $(IR_PICTURES)
	$(foreach level,buffet_tile operand_buffet,$(foreach net,VDD VSS,\
		$(PYTHON) scripts/ir_picture.py build/signoff/$(level)/ir $(net) $(IR_PICTURES)/$(level)_$(net).png \
		--bin $(ir_bin_$(level)) --zoom 3 &&)) true

# DEMO
# Each check runs on one bad input and must fail on it with a FAIL line of its own
WORKLOAD_LOG = $(firstword $(shell ls -t build/signoff/*/bench/run.test=workload.log build/bench/verilator_workload.log 2>/dev/null))

# $(call expect_fail,NAME,PATTERN,COMMAND): a shell step that sets status=1 unless COMMAND fails
# with a FAIL line that matches PATTERN, the fault put into its input
define expect_fail
if $(3) > $(DEMO_ROOT)/$(1).out 2>&1; then \
	echo "check-demo: $(1) passed a bad input"; status=1; \
elif ! grep -q "^FAIL.*$(2)" $(DEMO_ROOT)/$(1).out; then \
	echo "check-demo: $(1) failed, but not on its bad input"; tail -5 $(DEMO_ROOT)/$(1).out; status=1; \
else \
	echo "check-demo: $(1) failed as it must: $$(grep -m1 '^FAIL.*$(2)' $(DEMO_ROOT)/$(1).out)"; \
fi;
endef

check-demo: $(CHECKS_ROOT)/flat_timing_SS.rpt $(CHECKS_ROOT)/flat_timing_FF.rpt
	@mkdir -p $(DEMO_ROOT)
	@test -n "$(WORKLOAD_LOG)" || { echo "check-demo: no workload log to copy"; exit 1; }
	awk '$$2 == "u_tile_1" && $$3 == "buffet_tile" { $$7 += 3000 } { print }' $(FLOW_ROOT)/operand_buffet/final.def \
		> $(DEMO_ROOT)/wide_channel.def
	sed 's/^FIGURE shrink_to_free_cycles .*/FIGURE shrink_to_free_cycles 9/' "$(WORKLOAD_LOG)" > $(DEMO_ROOT)/slow_shrink.log
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLOW_ROOT)/buffet_tile/final.v > $(DEMO_ROOT)/buffet_tile_slvt.v
	sed 's/[0-9.]*% utilization/75% utilization/' $(FLOW_ROOT)/buffet_tile/reports/place.rpt > $(DEMO_ROOT)/place_dense.rpt
	head -n 1500 $(CHECKS_ROOT)/flat_timing_SS.rpt > $(DEMO_ROOT)/flat_timing_SS_cut.rpt
	awk '/^== reference/ { skip = 1; next } skip && /^== / { skip = 0 } !skip' \
		$(CHECKS_ROOT)/flat_timing_FF.rpt > $(DEMO_ROOT)/flat_timing_FF_noref.rpt
	awk '/^    pin\("fill_valid"\) \{/ { skip = 1 } skip && /^    \}$$/ { skip = 0; next } !skip' \
		$(FLOW_ROOT)/buffet_tile/views/buffet_tile_SS.lib > $(DEMO_ROOT)/buffet_tile_SS.lib
	awk '/^    pin\("scan_in\[4\]"\) \{/ { skip = 1 } skip && /^    \}$$/ { skip = 0; next } !skip' \
		$(FLOW_ROOT)/buffet_tile/views/buffet_tile_shift_SS.lib > $(DEMO_ROOT)/buffet_tile_shift_SS.lib
	printf '%s\n' "signoff demo: demo_level (block, asap7)" "FAIL  drc          2 of 3 items passed, 1 s" \
		"        note: the deck ran on 36 of the die's 77 windows; --seed draws others" > $(DEMO_ROOT)/drc_demo_s1.log
	@status=0; \
	$(call expect_fail,channels,u_tile_0-u_tile_1: 13.008,$(PYTHON) scripts/check_targets.py --only channels \
		--top-def $(DEMO_ROOT)/wide_channel.def) \
	$(call expect_fail,latency,shrink_to_free_cycles: 9,$(PYTHON) scripts/check_targets.py --only latency \
		--workload-log $(DEMO_ROOT)/slow_shrink.log) \
	$(call expect_fail,slvt,slvt buffet_tile,$(PYTHON) scripts/check_targets.py --only slvt \
		--tile-netlist $(DEMO_ROOT)/buffet_tile_slvt.v) \
	$(call expect_fail,utilization,75%,$(PYTHON) scripts/check_targets.py --only utilization \
		--tile-place-report $(DEMO_ROOT)/place_dense.rpt) \
	$(call expect_fail,flat-timing,cut short,$(PYTHON) scripts/flat_timing.py verdict --slow $(DEMO_ROOT)/flat_timing_SS_cut.rpt \
		--fast $(CHECKS_ROOT)/flat_timing_FF.rpt --json $(DEMO_ROOT)/flat_timing.json) \
	$(call expect_fail,flat-reference,port reference,$(PYTHON) scripts/flat_timing.py verdict \
		--slow $(CHECKS_ROOT)/flat_timing_SS.rpt --fast $(DEMO_ROOT)/flat_timing_FF_noref.rpt \
		--json $(DEMO_ROOT)/flat_timing_noref.json) \
	$(call expect_fail,drc-seeds,demo_level seed 1: drc FAIL,$(PYTHON) scripts/drc_seeds.py $(DEMO_ROOT)/drc_demo_s1) \
	$(call expect_fail,record-rows,record rows of demo_level,$(PYTHON) scripts/record_rows.py buffet_tile demo_level) \
	$(call expect_fail,read-shift-views,scan_in\[4\],$(PYTHON) scripts/read_views.py \
		$(FLOW_ROOT)/buffet_tile/views/buffet_tile.lef $(FLOW_ROOT)/buffet_tile/views/buffet_tile_SS.lib \
		$(DEMO_ROOT)/buffet_tile_shift_SS.lib) \
	$(call expect_fail,read-views,fill_valid,$(PYTHON) scripts/read_views.py \
		$(FLOW_ROOT)/buffet_tile/views/buffet_tile.lef $(DEMO_ROOT)/buffet_tile_SS.lib) \
	if [ $$status -eq 0 ]; then echo "check-demo: PASS, every check failed on its bad input"; \
	else echo "check-demo: FAIL"; fi; exit $$status
