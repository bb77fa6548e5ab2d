# RESPIN OF THE TOP
# Release 1.1's RTL (the released RTL with the control flush applied, synthesized as the ECO's
# netlist) placed and routed again from the floorplan, with its own clock tree settings and spare
# cells. The released top and the ECO top keep their own folders.
RESPIN := operand_buffet_respin
RESPIN_FLOW := $(FLOW_ROOT)/$(RESPIN)

flow_netlist_$(RESPIN) := $(ECO_FLOW)/synth/operand_buffet.v
flow_settings_$(RESPIN) := flow/operand_buffet/settings.tcl flow/$(RESPIN)/settings.tcl
flow_clock_tree_$(RESPIN) := flow/operand_buffet/clock_tree.tcl
flow_place_more_$(RESPIN) := flow/spare_cells.tcl
flow_sdc_$(RESPIN) := constraints/operand_buffet_func.sdc
flow_top_$(RESPIN) := operand_buffet
flow_blocks_$(RESPIN) := $(TILE_VIEWS)
flow_lefs_$(RESPIN) := $(flow_lefs_operand_buffet) $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
flow_gds_cells_$(RESPIN) := $(flow_gds_cells_operand_buffet) $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
flow_gds_empty_$(RESPIN) := $(flow_gds_empty_operand_buffet)

$(foreach stage,$(FLOW_STAGES),\
	$(eval flow_env_$(RESPIN)_$(stage) := $(call flow_env,$(RESPIN),$(call flow_start_$(stage),$(RESPIN)),$(flow_corners_$(stage))))\
	$(eval $(call flow_stage_rules,$(RESPIN),$(stage))))
$(eval $(call flow_gds_rules,$(RESPIN)))
$(foreach stage,place final,$(eval $(call flow_picture_rules,$(RESPIN),$(stage))))

.PHONY: respin-flow
respin-flow: $(RESPIN_FLOW)/final.gds $(RESPIN_FLOW)/final.png

# PE INPUT WINDOW
.PHONY: respin-pe-report
respin-pe-report: $(RESPIN_FLOW)/final.odb
	$(foreach mode,func shift,$(foreach corner,slow fast,FLOW_MODE=$(mode) $(call flow_env,$(RESPIN),$<,$(corner)) \
		$(call layout,flow/pe_report.tcl,$(RESPIN_FLOW)/pe_report_$(mode)_$(corner).log) &&)) true
	@grep -h "^PE_REPORT\|^PE_WINDOW" $(RESPIN_FLOW)/pe_report_*.log

# GDS, VIEWS AND HAND-OFF
# The views are named after the design (operand_buffet), as the ECO top's are
RESPIN_VIEWS := $(RESPIN_FLOW)/views/operand_buffet.lef $(foreach tag,$(VIEW_CORNERS),$(RESPIN_FLOW)/views/operand_buffet_$(tag).lib)
$(RESPIN_VIEWS) &: $(RESPIN_FLOW)/final.odb flow/views.tcl constraints/operand_buffet_func.sdc
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,$(RESPIN),$(RESPIN_FLOW)/final.odb,$(view_corner_$(tag))) \
		$(call layout,flow/views.tcl,$(RESPIN_FLOW)/views_$(tag).log) &&) true
.PHONY: respin-views
respin-views: $(RESPIN_VIEWS)
RESPIN_SHIFT_VIEWS := $(call shift_view_files,operand_buffet,$(RESPIN_FLOW))
$(call shift_views,operand_buffet,$(RESPIN_FLOW),$(RESPIN))

RESPIN_HANDOFF := build/handoff_respin
.PHONY: respin-handoff
respin-handoff: respin-flow $(RESPIN_VIEWS) $(RESPIN_SHIFT_VIEWS) $(TILE_VIEWS) $(TILE_SHIFT_VIEWS)
	mkdir -p $(RESPIN_HANDOFF)
	cp $(RESPIN_FLOW)/final.gds $(RESPIN_HANDOFF)/operand_buffet.gds
	cp $(RESPIN_FLOW)/final.v $(RESPIN_HANDOFF)/operand_buffet.v
	cp $(RESPIN_FLOW)/final.spef $(RESPIN_HANDOFF)/operand_buffet.spef
	cp $(RESPIN_VIEWS) $(RESPIN_SHIFT_VIEWS) $(RESPIN_HANDOFF)/
	cp constraints/operand_buffet_func.sdc constraints/operand_buffet_shift.sdc $(RESPIN_HANDOFF)/
	cp $(FLOW_ROOT)/buffet_tile/final.gds $(RESPIN_HANDOFF)/buffet_tile.gds
	cp $(FLOW_ROOT)/buffet_tile/final.v $(RESPIN_HANDOFF)/buffet_tile.v
	cp $(FLOW_ROOT)/buffet_tile/final.spef $(RESPIN_HANDOFF)/buffet_tile.spef
	cp $(TILE_VIEWS) $(TILE_SHIFT_VIEWS) $(RESPIN_HANDOFF)/
	cp constraints/buffet_tile_func.sdc constraints/buffet_tile_shift.sdc $(RESPIN_HANDOFF)/
	ls $(RESPIN_HANDOFF)

# OWN CHECKS ON THE RESPIN
# The ECO top's checks, pointed at the respin's layout, its sign-off run and folders of its own.
# The equivalence reads the synthesized netlist's stages beside the layout, so the ECO's
# synthesis is linked there.
RESPIN_CHECK_VARS := ECO_FLOW=$(RESPIN_FLOW) ECO_CHECKS=build/respin/checks ECO_LEVELS=build/respin/levels \
	ECO_SIGNOFF=build/signoff/$(RESPIN) SCAN_ROOT=$(SCAN_ROOT)/respin
RESPIN_CHECKS := eco-flat-timing eco-check-targets eco-ir-sum eco-scan-shift eco-reset-xcheck-gates eco-read-views eco-equiv
.PHONY: respin-checks respin-synth-link $(addprefix respin-,$(RESPIN_CHECKS:eco-%=%)) respin-gates
respin-synth-link:
	@ln -sfn $(abspath $(ECO_FLOW)/synth) $(RESPIN_FLOW)/synth
$(addprefix respin-,$(RESPIN_CHECKS:eco-%=%)): respin-%: respin-synth-link
	$(MAKE) --no-print-directory eco-$* $(RESPIN_CHECK_VARS)
.PHONY: respin-clock-branches
respin-clock-branches: respin-synth-link
	$(MAKE) --no-print-directory eco-clock-branches $(RESPIN_CHECK_VARS)
respin-gates:
	$(MAKE) --no-print-directory gatesim-hier GATES_TOP_NETLIST=$(RESPIN_FLOW)/final.v
respin-checks: $(addprefix respin-,$(RESPIN_CHECKS:eco-%=%)) respin-gates

# FURTHER DRC DRAWS
# Sign-off's drc check on the respin with further seeds, each in its own folder, after make
# signoff or make respin-handoff; read like make drc-seeds. RESPIN_DRC_JOBS sets each run's jobs.
RESPIN_DRC_JOBS ?= 4
.PHONY: respin-drc-seeds
respin-drc-seeds: respin-handoff
	@mkdir -p build/signoff
	$(foreach seed,$(DRC_SEEDS),\
		signoff run signoff/$(RESPIN).toml --only drc --seed $(seed) -j $(RESPIN_DRC_JOBS) --out build/signoff/drc_$(RESPIN)_s$(seed) \
		> build/signoff/drc_$(RESPIN)_s$(seed).log 2>&1 &) wait
	$(PYTHON) scripts/drc_seeds.py --json build/signoff/respin_drc_seeds.json \
		$(foreach seed,$(DRC_SEEDS),build/signoff/drc_$(RESPIN)_s$(seed))

# RECORD PICTURES
.PHONY: respin-pictures
respin-pictures:
	$(call record_picture,$(RESPIN),$(RESPIN_FLOW)/final.def,runs/operand_buffet_respin_final.jpg)
	$(call record_picture,$(RESPIN),$(RESPIN_FLOW)/place.def,runs/operand_buffet_respin_place.jpg)

# FLOORPLAN AND SCAN CHECK
# The respin's placed layout, and a copy in which a chained flop is renamed as a spare, which the
# check must fail
RESPIN_DEMO := build/respin/demo
.PHONY: respin-floorplan-check respin-floorplan-demo
respin-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py operand_buffet $(RESPIN_FLOW)/place.def
respin-floorplan-demo: DEMO_ROOT := $(RESPIN_DEMO)
respin-floorplan-demo:
	@mkdir -p $(RESPIN_DEMO)
	sed 's/u_ctrl_port\.flush_req\$$_DFFE_PP_/spare_bad_flop_0/g' $(RESPIN_FLOW)/place.def > $(RESPIN_DEMO)/place_spare_chained.def
	@status=0; \
	$(call expect_fail,spare-flops,spare flops: 1 of 17,$(PYTHON) scripts/check_floorplan.py operand_buffet \
		$(RESPIN_DEMO)/place_spare_chained.def) \
	exit $$status
