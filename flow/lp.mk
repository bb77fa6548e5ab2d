# RELEASES 1.4 AND 1.5: POWER AT THE WORKLOAD, AND THE CONTROL PORT'S ACCEPT EDGE
# The tile's RTL with the fill word gated per group of entries (BUFFET_FILL_GATING, set by
# designs/buffet_tile_lp.json), synthesized and placed and routed again from the floorplan, and
# the top (the patched RTL, the respin's settings) placed and routed again around it. Both keep
# their rows off the north and south edges. The top takes the new tile's views by the tile's name
# from a folder of links. Release 1.5 is this flow on the patched RTL with the control port's
# accept change (eco/ctrl_req.patch); release 1.4 is the same flow at its commit, without it.
LP_TILE := buffet_tile_lp
LP_TOP := operand_buffet_lp
LP_TILE_FLOW := $(FLOW_ROOT)/$(LP_TILE)
LP_TOP_FLOW := $(FLOW_ROOT)/$(LP_TOP)
LP_BLOCKS := $(FLOW_ROOT)/lp_blocks

LP_TILE_VIEWS := $(LP_TILE_FLOW)/views/buffet_tile.lef \
	$(foreach tag,$(VIEW_CORNERS),$(LP_TILE_FLOW)/views/buffet_tile_$(tag).lib)
LP_TOP_VIEWS := $(LP_TOP_FLOW)/views/operand_buffet.lef \
	$(foreach tag,$(VIEW_CORNERS),$(LP_TOP_FLOW)/views/operand_buffet_$(tag).lib)
LP_TILE_SHIFT_VIEWS := $(call shift_view_files,buffet_tile,$(LP_TILE_FLOW))
LP_TOP_SHIFT_VIEWS := $(call shift_view_files,operand_buffet,$(LP_TOP_FLOW))

# SYNTHESIS OF THE TILE
# From the patched sources of release 1.1 (the tile's files are the released ones) with the
# design file's define
$(LP_TILE_FLOW)/synth/files.f: $(ECO_SRC)/applied flow-stamp-force
	@$(PYTHON) flow/rtl_files.py $(LP_TILE) $@

$(LP_TILE_FLOW)/synth/inputs.stamp: $(LP_TILE_FLOW)/synth/files.f flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ @$< $(LP_TILE_FLOW)/synth/files.f tools/synth.tcl constraints/buffet_tile_func.sdc

$(LP_TILE_FLOW)/synth/buffet_tile.v: $(LP_TILE_FLOW)/synth/inputs.stamp
	$(call synthesize,buffet_tile,$(LP_TILE_FLOW)/synth,$(LP_TILE_FLOW)/synth/files.f,constraints/buffet_tile_func.sdc)
	$(PYTHON) flow/cell_count.py $@ $(LP_TILE_FLOW)/synth/cell_usage_flat.txt $(LP_TILE_FLOW)/synth/cell_count.txt
	@head -8 $(LP_TILE_FLOW)/synth/cell_count.txt

.PHONY: lp-synth
lp-synth: $(LP_TILE_FLOW)/synth/buffet_tile.v

# LAYOUT STAGES
flow_netlist_$(LP_TILE) := $(LP_TILE_FLOW)/synth/buffet_tile.v
flow_top_$(LP_TILE) := buffet_tile
flow_sdc_$(LP_TILE) := constraints/buffet_tile_func.sdc
flow_settings_$(LP_TILE) := flow/buffet_tile/settings.tcl flow/$(LP_TILE)/settings.tcl
flow_lefs_$(LP_TILE) := $(flow_lefs_buffet_tile) $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
flow_gds_cells_$(LP_TILE) := $(flow_gds_cells_buffet_tile) $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
flow_gds_empty_$(LP_TILE) :=
flow_eco_scripts_$(LP_TILE) := flow/eco_branches.tcl flow/eco.tcl flow/hold_branches.tcl flow/hold_vt.tcl

flow_netlist_$(LP_TOP) := $(ECO_FLOW)/synth/operand_buffet.v
flow_top_$(LP_TOP) := operand_buffet
flow_sdc_$(LP_TOP) := constraints/operand_buffet_func.sdc
flow_settings_$(LP_TOP) := $(flow_settings_$(RESPIN)) flow/$(LP_TOP)/settings.tcl
flow_clock_tree_$(LP_TOP) := $(flow_clock_tree_$(RESPIN))
flow_place_more_$(LP_TOP) := flow/spare_cells.tcl
flow_blocks_$(LP_TOP) := $(LP_BLOCKS)/buffet_tile/views/buffet_tile.lef $(LP_TILE_VIEWS)
flow_lefs_$(LP_TOP) := $(filter-out $(FLOW_ROOT)/buffet_tile/views/buffet_tile.lef,$(flow_lefs_$(RESPIN))) \
	$(LP_TILE_FLOW)/views/buffet_tile.lef
flow_gds_cells_$(LP_TOP) := $(filter-out $(FLOW_ROOT)/buffet_tile/final.gds,$(flow_gds_cells_$(RESPIN))) \
	$(LP_TILE_FLOW)/final.gds
flow_gds_empty_$(LP_TOP) := $(flow_gds_empty_$(RESPIN))

$(foreach stage,$(FLOW_STAGES),\
	$(eval flow_env_$(LP_TILE)_$(stage) := $(call flow_env,$(LP_TILE),$(call flow_start_$(stage),$(LP_TILE)),$(flow_corners_$(stage))))\
	$(eval $(call flow_stage_rules,$(LP_TILE),$(stage)))\
	$(eval flow_env_$(LP_TOP)_$(stage) := $(call flow_env,$(LP_TOP),$(call flow_start_$(stage),$(LP_TOP)),$(flow_corners_$(stage))) \
		FLOW_ROOT=$(LP_BLOCKS))\
	$(eval $(call flow_stage_rules,$(LP_TOP),$(stage))))

# VIEWS
$(LP_TILE_VIEWS) &: $(LP_TILE_FLOW)/final.odb flow/views.tcl constraints/buffet_tile_func.sdc
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,$(LP_TILE),$(LP_TILE_FLOW)/final.odb,$(view_corner_$(tag))) \
		$(call layout,flow/views.tcl,$(LP_TILE_FLOW)/views_$(tag).log) &&) true
$(call shift_views,buffet_tile,$(LP_TILE_FLOW),$(LP_TILE))

$(LP_BLOCKS)/buffet_tile/views/buffet_tile.lef: $(LP_TILE_VIEWS)
	@mkdir -p $(LP_BLOCKS)
	@ln -sfn $(abspath $(LP_TILE_FLOW)) $(LP_BLOCKS)/buffet_tile
	@test -s $@

$(LP_TOP_VIEWS) &: $(LP_TOP_FLOW)/final.odb flow/views.tcl constraints/operand_buffet_func.sdc
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,$(LP_TOP),$(LP_TOP_FLOW)/final.odb,$(view_corner_$(tag))) \
		FLOW_ROOT=$(LP_BLOCKS) $(call layout,flow/views.tcl,$(LP_TOP_FLOW)/views_$(tag).log) &&) true
$(call shift_views,operand_buffet,$(LP_TOP_FLOW),$(LP_TOP),,$(LP_BLOCKS))
$(LP_TOP_SHIFT_VIEWS): $(LP_TILE_SHIFT_VIEWS)

# GDS AND PICTURES
$(eval $(call flow_gds_rules,$(LP_TILE)))
$(eval $(call flow_gds_rules,$(LP_TOP)))
$(foreach level,$(LP_TILE) $(LP_TOP),$(foreach stage,place final,$(eval $(call flow_picture_rules,$(level),$(stage)))))

.PHONY: lp-tile lp-top lp-flow lp-handoff lp-layout
lp-tile: $(LP_TILE_FLOW)/final.gds $(LP_TILE_VIEWS) $(LP_TILE_SHIFT_VIEWS)
lp-top: lp-tile $(LP_TOP_FLOW)/final.gds $(LP_TOP_VIEWS) $(LP_TOP_SHIFT_VIEWS)
# Both GDS files and the abstracts, which the outline check reads
lp-layout: $(LP_TILE_FLOW)/final.gds $(LP_TOP_FLOW)/final.gds $(LP_TILE_VIEWS) $(LP_TOP_VIEWS)
lp-flow: lp-top $(foreach level,$(LP_TILE) $(LP_TOP),$(FLOW_ROOT)/$(level)/place.png $(FLOW_ROOT)/$(level)/final.png)

# HAND-OFF
# Release 1.5's set: both levels' GDS, abstracts, timing views in func and shift at SS, TT and FF,
# netlists, parasitics and constraints
LP_HANDOFF := build/handoff_lp
lp-handoff: lp-flow
	mkdir -p $(LP_HANDOFF)
	$(foreach level,$(LP_TILE):buffet_tile $(LP_TOP):operand_buffet,\
		$(foreach file,gds v spef,cp $(FLOW_ROOT)/$(firstword $(subst :, ,$(level)))/final.$(file) \
			$(LP_HANDOFF)/$(lastword $(subst :, ,$(level))).$(file) &&) \
		cp $(FLOW_ROOT)/$(firstword $(subst :, ,$(level)))/views/*.lef $(FLOW_ROOT)/$(firstword $(subst :, ,$(level)))/views/*.lib \
			$(LP_HANDOFF)/ &&) true
	cp constraints/buffet_tile_func.sdc constraints/buffet_tile_shift.sdc constraints/operand_buffet_func.sdc \
		constraints/operand_buffet_shift.sdc $(LP_HANDOFF)/
	ls $(LP_HANDOFF)

# RECORD PICTURES
.PHONY: lp-pictures
lp-pictures:
	$(foreach level,$(LP_TILE) $(LP_TOP),$(foreach stage,place final,\
		$(call record_picture,$(level),$(FLOW_ROOT)/$(level)/$(stage).def,runs/$(level)_$(stage).jpg) &&)) true

# OWN CHECKS ON RELEASE 1.5
# The respin's checks, pointed at release 1.5's top and tile, their sign-off runs and folders of
# their own. The RTL checks and benches take the design file's define.
LP_DEFINES := BUFFET_FILL_GATING=1
LP_CHECK_VARS := ECO_FLOW=$(LP_TOP_FLOW) ECO_TILE=$(LP_TILE_FLOW) ECO_CHECKS=build/lp/checks \
	ECO_LEVELS=build/lp/levels ECO_SIGNOFF=build/signoff/$(LP_TOP) ECO_TILE_SIGNOFF=build/signoff/$(LP_TILE) \
	SCAN_ROOT=$(SCAN_ROOT)/lp ECO_DEFINES=$(LP_DEFINES) ECO_TILE_PLACE_REPORT=$(LP_TILE_FLOW)/reports/place.rpt
LP_CHECKS := eco-flat-timing eco-check-targets eco-ir-sum eco-scan-shift eco-reset-xcheck eco-reset-xcheck-gates \
	eco-read-views eco-equiv eco-clock-branches
.PHONY: lp-checks lp-synth-link $(addprefix lp-,$(LP_CHECKS:eco-%=%)) lp-gates lp-scan-shift-tile lp-equiv-tile \
	lp-floorplan-check lp-eco-bench lp-eco-bench-sync
lp-synth-link:
	@mkdir -p $(LP_TOP_FLOW)
	@ln -sfn $(abspath $(ECO_FLOW)/synth) $(LP_TOP_FLOW)/synth
$(addprefix lp-,$(LP_CHECKS:eco-%=%)): lp-%: lp-synth-link
	$(MAKE) --no-print-directory eco-$* $(LP_CHECK_VARS)
lp-gates:
	$(MAKE) --no-print-directory gatesim-hier GATES_TOP_NETLIST=$(LP_TOP_FLOW)/final.v GATES_TILE_NETLIST=$(LP_TILE_FLOW)/final.v \
		GATES_OUT=build/lp/gates
lp-scan-shift-tile:
	$(MAKE) --no-print-directory scan-shift-buffet_tile scan_layout_buffet_tile=$(LP_TILE_FLOW)/final.def \
		scan_netlists_buffet_tile=$(LP_TILE_FLOW)/final.v SCAN_ROOT=$(SCAN_ROOT)/lp
lp-equiv-tile: $(LP_TILE_FLOW)/synth/buffet_tile.v
	$(call prove_equal,buffet_tile,$(LP_TILE_FLOW),build/lp/checks/equiv_tile,clk,fakeram_256x128,$(LP_TILE_FLOW)/synth/files.f)
lp-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py operand_buffet $(LP_TOP_FLOW)/place.def --lef $(LP_TILE_FLOW)/views/buffet_tile.lef
	$(PYTHON) scripts/check_floorplan.py buffet_tile $(LP_TILE_FLOW)/place.def
lp-eco-bench:
	$(MAKE) --no-print-directory eco-bench ECO_DEFINES=$(LP_DEFINES) ECO_BENCH=build/lp/eco_bench
lp-eco-bench-sync:
	$(MAKE) --no-print-directory eco-bench-sync ECO_DEFINES=$(LP_DEFINES) ECO_SYNC=build/lp/eco_sync
lp-checks: $(addprefix lp-,$(LP_CHECKS:eco-%=%)) lp-gates lp-scan-shift-tile lp-equiv-tile lp-floorplan-check \
	lp-eco-bench lp-eco-bench-sync

# PE INPUT WINDOW
# The tiles' PE pins at the top, one corner a session. PE_PARASITICS and PE_REFERENCE, a sign-off
# run's folder, align the report to that run.
.PHONY: lp-pe-report
lp-pe-report: $(LP_TOP_FLOW)/final.odb
	$(foreach mode,func shift,$(foreach corner,slow fast,FLOW_MODE=$(mode) $(call flow_env,$(LP_TOP),$<,$(corner)) \
		FLOW_ROOT=$(LP_BLOCKS) $(call layout,flow/pe_report.tcl,$(LP_TOP_FLOW)/pe_report_$(mode)_$(corner).log) &&)) true
	@grep -h "^PE_REPORT\|^PE_WINDOW" $(LP_TOP_FLOW)/pe_report_*.log

# DRC SAMPLES
# Sign-off's drc check with further seeds on both levels of release 1.5, each in its own folder,
# after make signoff, and the share of each die that the union of the drawn windows covers, the
# sign-off runs' default draws included (a measurement, not a check). LP_DRC_SEEDS, LP_DRC_TOP_SEEDS
# and LP_DRC_JOBS set the draws and each run's jobs.
LP_DRC_SEEDS ?= 1 2 3
LP_DRC_TOP_SEEDS ?= $(LP_DRC_SEEDS)
LP_DRC_JOBS ?= 2
.PHONY: lp-drc-seeds lp-drc-coverage
lp-drc-seeds: lp-flow
	@mkdir -p build/signoff
	$(foreach run,$(foreach seed,$(LP_DRC_SEEDS),$(LP_TILE):$(seed)) $(foreach seed,$(LP_DRC_TOP_SEEDS),$(LP_TOP):$(seed)),\
		signoff run signoff/$(firstword $(subst :, ,$(run))).toml --only drc --seed $(lastword $(subst :, ,$(run))) \
			-j $(LP_DRC_JOBS) --out build/signoff/drc_$(subst :,_s,$(run)) > build/signoff/drc_$(subst :,_s,$(run)).log 2>&1 &) wait
	$(PYTHON) scripts/drc_seeds.py --json build/signoff/lp_drc_seeds.json \
		$(foreach seed,$(LP_DRC_SEEDS),build/signoff/drc_$(LP_TILE)_s$(seed)) \
		$(foreach seed,$(LP_DRC_TOP_SEEDS),build/signoff/drc_$(LP_TOP)_s$(seed))
lp-drc-coverage:
	@test -n "$(PYTHON_EXE)" || { echo "lp-drc-coverage: no KLayout Python; set PYTHON_EXE"; exit 1; }
	$(PYTHON_EXE) scripts/drc_coverage.py --def $(LP_TILE_FLOW)/final.def build/signoff/$(LP_TILE) \
		$(foreach seed,$(LP_DRC_SEEDS),build/signoff/drc_$(LP_TILE)_s$(seed))
	$(PYTHON_EXE) scripts/drc_coverage.py --def $(LP_TOP_FLOW)/final.def build/signoff/$(LP_TOP) \
		$(foreach seed,$(LP_DRC_TOP_SEEDS),build/signoff/drc_$(LP_TOP)_s$(seed))

# SUPPLY SOURCES
# The tile's feed points where the top's M7 crosses its M6 straps, which the rows' inset moves up
.PHONY: lp-signoff-sources
lp-signoff-sources: $(LP_TILE_FLOW)/final.odb $(LP_TOP_FLOW)/final.odb
	$(PYTHON) flow/tile_sources.py $(LP_TILE_FLOW)/final.def $(LP_TOP_FLOW)/final.def > signoff/buffet_tile_lp_power.toml
