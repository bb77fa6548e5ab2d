# RELEASE 1.3: EVERY SHAPE INSIDE THE OUTLINE
# Metal-only ECO stages on release 1.2's routed tile and respin top. Each level's supply shapes
# past the die edge are drawn again inside it, signal wires that come too near are routed
# again, and the tile's views are written from the result. The top takes the new tile's views
# by the tile's name from a folder of links.
EDGE_TILE := buffet_tile_edge
EDGE_TOP := operand_buffet_edge
EDGE_TILE_FLOW := $(FLOW_ROOT)/$(EDGE_TILE)
EDGE_TOP_FLOW := $(FLOW_ROOT)/$(EDGE_TOP)
EDGE_BLOCKS := $(FLOW_ROOT)/edge_blocks
EDGE_TILE_START := $(FLOW_ROOT)/buffet_tile/final.odb
EDGE_TOP_START := $(RESPIN_FLOW)/final.odb

flow_top_$(EDGE_TILE) := buffet_tile
flow_top_$(EDGE_TOP) := operand_buffet
flow_lefs_$(EDGE_TILE) := $(flow_lefs_buffet_tile)
flow_lefs_$(EDGE_TOP) := $(filter-out $(FLOW_ROOT)/buffet_tile/views/buffet_tile.lef,$(flow_lefs_$(RESPIN))) \
	$(EDGE_TILE_FLOW)/views/buffet_tile.lef
flow_gds_cells_$(EDGE_TILE) := $(flow_gds_cells_buffet_tile)
flow_gds_cells_$(EDGE_TOP) := $(filter-out $(FLOW_ROOT)/buffet_tile/final.gds,$(flow_gds_cells_$(RESPIN))) \
	$(EDGE_TILE_FLOW)/final.gds
flow_gds_empty_$(EDGE_TILE) :=
flow_gds_empty_$(EDGE_TOP) := $(flow_gds_empty_$(RESPIN))

EDGE_TILE_VIEWS := $(EDGE_TILE_FLOW)/views/buffet_tile.lef \
	$(foreach tag,$(VIEW_CORNERS),$(EDGE_TILE_FLOW)/views/buffet_tile_$(tag).lib)
EDGE_TOP_VIEWS := $(EDGE_TOP_FLOW)/views/operand_buffet.lef \
	$(foreach tag,$(VIEW_CORNERS),$(EDGE_TOP_FLOW)/views/operand_buffet_$(tag).lib)
EDGE_TILE_SHIFT_VIEWS := $(call shift_view_files,buffet_tile,$(EDGE_TILE_FLOW))
EDGE_TOP_SHIFT_VIEWS := $(call shift_view_files,operand_buffet,$(EDGE_TOP_FLOW))

# TILE
$(EDGE_TILE_FLOW)/final.stamp: $(EDGE_TILE_START) flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ $(EDGE_TILE_START) $(FLOW_ROOT)/buffet_tile/final.spef $(FLOW_COMMON) \
		flow/buffet_tile/settings.tcl flow/$(EDGE_TILE)/settings.tcl flow/edge_eco.tcl constraints/buffet_tile_func.sdc

$(EDGE_TILE_FLOW)/final.odb: $(EDGE_TILE_FLOW)/final.stamp
	$(call flow_env,$(EDGE_TILE),$(EDGE_TILE_START),slow fast) $(call layout,flow/edge_eco.tcl,$(EDGE_TILE_FLOW)/edge_eco.log)
	@grep -h "^EDGE" $(EDGE_TILE_FLOW)/edge_eco.log

$(EDGE_TILE_VIEWS) &: $(EDGE_TILE_FLOW)/final.odb flow/views.tcl constraints/buffet_tile_func.sdc
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,$(EDGE_TILE),$(EDGE_TILE_FLOW)/final.odb,$(view_corner_$(tag))) \
		$(call layout,flow/views.tcl,$(EDGE_TILE_FLOW)/views_$(tag).log) &&) true
$(call shift_views,buffet_tile,$(EDGE_TILE_FLOW),$(EDGE_TILE))

# TOP
$(EDGE_BLOCKS)/buffet_tile/views/buffet_tile.lef: $(EDGE_TILE_VIEWS)
	@mkdir -p $(EDGE_BLOCKS)
	@ln -sfn $(abspath $(EDGE_TILE_FLOW)) $(EDGE_BLOCKS)/buffet_tile
	@test -s $@

$(EDGE_TOP_FLOW)/final.stamp: $(EDGE_TOP_START) $(EDGE_BLOCKS)/buffet_tile/views/buffet_tile.lef flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ $(EDGE_TOP_START) $(RESPIN_FLOW)/final.spef $(FLOW_COMMON) \
		$(flow_settings_$(RESPIN)) flow/$(EDGE_TOP)/settings.tcl flow/edge_eco.tcl constraints/operand_buffet_func.sdc \
		$(EDGE_TILE_VIEWS)

$(EDGE_TOP_FLOW)/final.odb: $(EDGE_TOP_FLOW)/final.stamp
	$(call flow_env,$(EDGE_TOP),$(EDGE_TOP_START),slow fast) FLOW_ROOT=$(EDGE_BLOCKS) \
		$(call layout,flow/edge_eco.tcl,$(EDGE_TOP_FLOW)/edge_eco.log)
	@grep -h "^EDGE" $(EDGE_TOP_FLOW)/edge_eco.log

$(EDGE_TOP_VIEWS) &: $(EDGE_TOP_FLOW)/final.odb flow/views.tcl constraints/operand_buffet_func.sdc
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,$(EDGE_TOP),$(EDGE_TOP_FLOW)/final.odb,$(view_corner_$(tag))) \
		FLOW_ROOT=$(EDGE_BLOCKS) $(call layout,flow/views.tcl,$(EDGE_TOP_FLOW)/views_$(tag).log) &&) true
$(call shift_views,operand_buffet,$(EDGE_TOP_FLOW),$(EDGE_TOP),,$(EDGE_BLOCKS))
$(EDGE_TOP_SHIFT_VIEWS): $(EDGE_TILE_SHIFT_VIEWS)

# GDS AND PICTURES
$(eval $(call flow_gds_rules,$(EDGE_TILE)))
$(eval $(call flow_gds_rules,$(EDGE_TOP)))
$(eval $(call flow_picture_rules,$(EDGE_TILE),final))
$(eval $(call flow_picture_rules,$(EDGE_TOP),final))

.PHONY: edge-flow edge-tile edge-layout edge-handoff
# Both GDS files and the abstracts, which the outline check reads
edge-layout: $(EDGE_TILE_FLOW)/final.gds $(EDGE_TOP_FLOW)/final.gds $(EDGE_TILE_VIEWS) $(EDGE_TOP_VIEWS)
edge-tile: $(EDGE_TILE_FLOW)/final.gds $(EDGE_TILE_VIEWS) $(EDGE_TILE_SHIFT_VIEWS)
edge-flow: edge-tile $(EDGE_TOP_FLOW)/final.gds $(EDGE_TOP_VIEWS) $(EDGE_TOP_SHIFT_VIEWS) \
	$(EDGE_TILE_FLOW)/final.png $(EDGE_TOP_FLOW)/final.png

# HAND-OFF
# Release 1.3's set: both levels' GDS, abstracts, timing views in func and shift at SS, TT and FF,
# netlists, parasitics and constraints
EDGE_HANDOFF := build/handoff_edge
edge-handoff: edge-flow
	mkdir -p $(EDGE_HANDOFF)
	$(foreach level,$(EDGE_TILE):buffet_tile $(EDGE_TOP):operand_buffet,\
		$(foreach file,gds v spef,cp $(FLOW_ROOT)/$(firstword $(subst :, ,$(level)))/final.$(file) \
			$(EDGE_HANDOFF)/$(lastword $(subst :, ,$(level))).$(file) &&) \
		cp $(FLOW_ROOT)/$(firstword $(subst :, ,$(level)))/views/*.lef $(FLOW_ROOT)/$(firstword $(subst :, ,$(level)))/views/*.lib \
			$(EDGE_HANDOFF)/ &&) true
	cp constraints/buffet_tile_func.sdc constraints/buffet_tile_shift.sdc constraints/operand_buffet_func.sdc \
		constraints/operand_buffet_shift.sdc $(EDGE_HANDOFF)/
	ls $(EDGE_HANDOFF)

# OWN CHECKS ON RELEASE 1.3
# The respin's checks, pointed at release 1.3's top and tile, its sign-off runs and folders of
# its own. The top keeps release 1.2's placement, so the floorplan check of the respin stands.
EDGE_CHECK_VARS := ECO_FLOW=$(EDGE_TOP_FLOW) ECO_TILE=$(EDGE_TILE_FLOW) ECO_CHECKS=build/edge/checks \
	ECO_LEVELS=build/edge/levels ECO_SIGNOFF=build/signoff/$(EDGE_TOP) ECO_TILE_SIGNOFF=build/signoff/$(EDGE_TILE) \
	SCAN_ROOT=$(SCAN_ROOT)/edge
EDGE_CHECKS := eco-flat-timing eco-check-targets eco-ir-sum eco-scan-shift eco-reset-xcheck-gates eco-read-views \
	eco-equiv eco-clock-branches
.PHONY: edge-checks edge-synth-link $(addprefix edge-,$(EDGE_CHECKS:eco-%=%)) edge-gates edge-scan-shift-tile
edge-synth-link:
	@mkdir -p $(EDGE_TOP_FLOW)
	@ln -sfn $(abspath $(ECO_FLOW)/synth) $(EDGE_TOP_FLOW)/synth
$(addprefix edge-,$(EDGE_CHECKS:eco-%=%)): edge-%: edge-synth-link
	$(MAKE) --no-print-directory eco-$* $(EDGE_CHECK_VARS)
edge-gates:
	$(MAKE) --no-print-directory gatesim-hier GATES_TOP_NETLIST=$(EDGE_TOP_FLOW)/final.v GATES_TILE_NETLIST=$(EDGE_TILE_FLOW)/final.v
edge-scan-shift-tile:
	$(MAKE) --no-print-directory scan-shift-buffet_tile scan_layout_buffet_tile=$(EDGE_TILE_FLOW)/final.def \
		scan_netlists_buffet_tile=$(EDGE_TILE_FLOW)/final.v SCAN_ROOT=$(SCAN_ROOT)/edge
edge-checks: $(addprefix edge-,$(EDGE_CHECKS:eco-%=%)) edge-gates edge-scan-shift-tile

# FURTHER DRC DRAWS
# Sign-off's drc check with further seeds on both levels of release 1.3, each in its own folder,
# after make signoff or make edge-handoff. EDGE_DRC_SEEDS and EDGE_DRC_JOBS set the draws and
# each run's jobs.
EDGE_DRC_SEEDS ?= 1 2 3
EDGE_DRC_TOP_SEEDS ?= $(EDGE_DRC_SEEDS)
EDGE_DRC_JOBS ?= 2
.PHONY: edge-drc-seeds
edge-drc-seeds: edge-flow
	@mkdir -p build/signoff
	$(foreach run,$(foreach seed,$(EDGE_DRC_SEEDS),$(EDGE_TILE):$(seed)) $(foreach seed,$(EDGE_DRC_TOP_SEEDS),$(EDGE_TOP):$(seed)),\
		signoff run signoff/$(firstword $(subst :, ,$(run))).toml --only drc --seed $(lastword $(subst :, ,$(run))) \
			-j $(EDGE_DRC_JOBS) --out build/signoff/drc_$(subst :,_s,$(run)) > build/signoff/drc_$(subst :,_s,$(run)).log 2>&1 &) wait
	$(PYTHON) scripts/drc_seeds.py --json build/signoff/edge_drc_seeds.json \
		$(foreach seed,$(EDGE_DRC_SEEDS),build/signoff/drc_$(EDGE_TILE)_s$(seed)) \
		$(foreach seed,$(EDGE_DRC_TOP_SEEDS),build/signoff/drc_$(EDGE_TOP)_s$(seed))

# RECORD PICTURES
.PHONY: edge-pictures
edge-pictures:
	$(call record_picture,$(EDGE_TILE),$(EDGE_TILE_FLOW)/final.def,runs/buffet_tile_edge_final.jpg)
	$(call record_picture,$(EDGE_TOP),$(EDGE_TOP_FLOW)/final.def,runs/operand_buffet_edge_final.jpg)
