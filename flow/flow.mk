ifndef SYNTH
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_ROOT := build/flow
FLOW_LEVELS := buffet_tile operand_buffet
FLOW_STAGES := floorplan pdn scan place cts route eco final
FLOW_COMMON := flow/setup.tcl flow/report.tcl flow/pins.tcl
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

VIEW_CORNERS := SS TT FF
TILE_VIEWS := $(FLOW_ROOT)/buffet_tile/views/buffet_tile.lef \
	$(foreach tag,$(VIEW_CORNERS),$(FLOW_ROOT)/buffet_tile/views/buffet_tile_$(tag).lib)

# Inputs that differ between the levels
flow_blocks_buffet_tile :=
flow_blocks_operand_buffet := $(TILE_VIEWS)
flow_lefs_buffet_tile := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef
flow_lefs_operand_buffet := $(flow_lefs_buffet_tile) $(PLATFORM_LEF)/fakeram_256x128.lef \
	$(FLOW_ROOT)/buffet_tile/views/buffet_tile.lef

# Scripts of each stage, beside the common ones. The first is run, the others are read by it.
flow_scripts_floorplan = flow/$(1)/floorplan.tcl
flow_scripts_pdn = flow/$(1)/pdn.tcl $(wildcard flow/$(1)/bumps.csv)
flow_scripts_scan = flow/scan_swap.tcl
flow_scripts_place = flow/place.tcl flow/scan_stitch.tcl $(flow_place_more_$(1))
flow_scripts_cts = flow/cts.tcl $(wildcard flow/$(1)/clock_tree.tcl) $(flow_clock_tree_$(1))
flow_scripts_route = flow/route.tcl
flow_scripts_eco = $(or $(flow_eco_scripts_$(1)),flow/eco.tcl)
flow_scripts_final = flow/final.tcl

# Database each stage starts from
flow_start_floorplan = $(or $(flow_netlist_$(1)),$(FLOW_ROOT)/$(1)/synth/$(1).v)
flow_start_pdn = $(FLOW_ROOT)/$(1)/floorplan.odb
flow_start_scan = $(FLOW_ROOT)/$(1)/pdn.odb
flow_start_place = $(FLOW_ROOT)/$(1)/scan.odb
flow_start_cts = $(FLOW_ROOT)/$(1)/place.odb
flow_start_route = $(FLOW_ROOT)/$(1)/cts.odb
flow_start_eco = $(FLOW_ROOT)/$(1)/route.odb
flow_start_final = $(FLOW_ROOT)/$(1)/eco.odb

# Timing corners of each stage: placement times the slow corner, and the stages from the clock
# tree on repair hold at the fast corner too
flow_corners_floorplan := slow
flow_corners_pdn := slow
flow_corners_scan := slow
flow_corners_place := slow
flow_corners_cts := slow fast
flow_corners_route := slow fast
flow_corners_eco := slow fast
flow_corners_final := slow fast

# A second layout of a level's design names its netlist, settings, constraints and top module
flow_settings = $(or $(flow_settings_$(1)),flow/$(1)/settings.tcl)
flow_sdc = $(or $(flow_sdc_$(1)),constraints/$(1)_func.sdc)
flow_top = $(or $(flow_top_$(1)),$(1))

flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_ROOT)/$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_START=$(2) FLOW_CORNERS="$(3)"

.PHONY: flow flow-synth flow-place flow-final flow-views flow-pictures flow-clean flow-stamp-force
flow: flow-final flow-views flow-pictures
flow-synth: $(foreach level,$(FLOW_LEVELS),$(FLOW_ROOT)/$(level)/synth/$(level).v)
flow-place: $(foreach level,$(FLOW_LEVELS),$(FLOW_ROOT)/$(level)/place.odb)
flow-final: $(foreach level,$(FLOW_LEVELS),flow-$(level)-final)
flow-views: $(TILE_VIEWS) $(FLOW_ROOT)/buffet_tile/final.gds
flow-pictures: $(foreach level,$(FLOW_LEVELS),$(foreach stage,place final,$(FLOW_ROOT)/$(level)/$(stage).png))
flow-clean:
	rm -rf $(FLOW_ROOT)/buffet_tile $(FLOW_ROOT)/operand_buffet
flow-stamp-force:

# SYNTHESIS
define flow_synth_rules
$(FLOW_ROOT)/$(1)/synth/files.f: flow-stamp-force
	@$(PYTHON) flow/rtl_files.py $(1) $$@

$(FLOW_ROOT)/$(1)/synth/inputs.stamp: $(FLOW_ROOT)/$(1)/synth/files.f flow-stamp-force
	@$(PYTHON) flow/stamp.py $$@ @$$< tools/synth.tcl constraints/$(1)_func.sdc

$(FLOW_ROOT)/$(1)/synth/$(1).v: $(FLOW_ROOT)/$(1)/synth/inputs.stamp
	$$(call synthesize,$(1),$(FLOW_ROOT)/$(1)/synth,$(FLOW_ROOT)/$(1)/synth/files.f,constraints/$(1)_func.sdc)
	$(PYTHON) flow/cell_count.py $$@ $(FLOW_ROOT)/$(1)/synth/cell_usage_flat.txt $(FLOW_ROOT)/$(1)/synth/cell_count.txt
	@head -8 $(FLOW_ROOT)/$(1)/synth/cell_count.txt

.PHONY: flow-$(1)-synth
flow-$(1)-synth: $(FLOW_ROOT)/$(1)/synth/$(1).v
endef

# LAYOUT STAGES
# A stage's stamp holds the hashes of its inputs and changes only with their content,
# so a stage starts again when an input has new content, whatever its date.
define flow_stage_rules
$(FLOW_ROOT)/$(1)/$(2).stamp: $(call flow_start_$(2),$(1)) $(flow_blocks_$(1)) flow-stamp-force
	@$(PYTHON) flow/stamp.py $$@ $(call flow_start_$(2),$(1)) $(FLOW_COMMON) $(call flow_settings,$(1)) \
		$(call flow_scripts_$(2),$(1)) $(call flow_sdc,$(1)) $(flow_blocks_$(1))

$(FLOW_ROOT)/$(1)/$(2).odb: $(FLOW_ROOT)/$(1)/$(2).stamp
	$(flow_env_$(1)_$(2)) $$(call layout,$(firstword $(call flow_scripts_$(2),$(1))),$(FLOW_ROOT)/$(1)/$(2).log)
	@grep -h "^[A-Z_]*: Design area" $(FLOW_ROOT)/$(1)/$(2).log || true

.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(FLOW_ROOT)/$(1)/$(2).odb $(if $(filter final,$(2)),$(FLOW_ROOT)/$(1)/final.gds)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_synth_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),\
	$(eval flow_env_$(level)_$(stage) := $(call flow_env,$(level),$(call flow_start_$(stage),$(level)),$(flow_corners_$(stage))))\
	$(eval $(call flow_stage_rules,$(level),$(stage)))))

# TILE VIEWS
# Abstract and timing views of the finished tile, for the top. Each corner's view is written in
# a session of its own, and the abstract beside the slow one.
$(FLOW_ROOT)/buffet_tile/views.stamp: $(FLOW_ROOT)/buffet_tile/final.odb flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ $< $(FLOW_ROOT)/buffet_tile/final.spef $(FLOW_COMMON) flow/buffet_tile/settings.tcl \
		flow/views.tcl constraints/buffet_tile_func.sdc

view_corner_SS := slow
view_corner_TT := typical
view_corner_FF := fast
$(TILE_VIEWS) &: $(FLOW_ROOT)/buffet_tile/views.stamp
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,buffet_tile,$(FLOW_ROOT)/buffet_tile/final.odb,$(view_corner_$(tag))) \
		$(call layout,flow/views.tcl,$(FLOW_ROOT)/buffet_tile/views_$(tag).log) &&) true

# GDS
# The finished DEF merged with the cells' layouts by KLayout, as the stock flow does it. KLayout
# finds the LEFs of its technology file relative to the DEF, so each level gets its own copy.
# The SRAM macro ships no layout and stays an empty cell.
LAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
flow_gds_cells_buffet_tile := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
flow_gds_cells_operand_buffet := $(flow_gds_cells_buffet_tile) $(FLOW_ROOT)/buffet_tile/final.gds
flow_gds_empty_buffet_tile :=
flow_gds_empty_operand_buffet := fakeram_256x128

define flow_gds_rules
# The layer file lists the LEFs by name, so it is written again when the list or a file changes
$(FLOW_ROOT)/$(1)/klayout_inputs.stamp: flow-stamp-force
	@$(PYTHON) flow/stamp.py $$@ $(LAYOUT_TECH) $(flow_lefs_$(1)) $(flow_gds_cells_$(1))

$(FLOW_ROOT)/$(1)/klayout.lyt: $(FLOW_ROOT)/$(1)/klayout_inputs.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LAYOUT_TECH) --output $$@ \
		--lef-files $(flow_lefs_$(1)) --reference-dir $(FLOW_ROOT)/$(1)

$(FLOW_ROOT)/$(1)/final.gds: $(FLOW_ROOT)/$(1)/final.odb $(FLOW_ROOT)/$(1)/klayout.lyt $(flow_gds_cells_$(1)) \
		$(FLOW_ROOT)/$(1)/klayout_inputs.stamp
	GDS_ALLOW_EMPTY="$(flow_gds_empty_$(1))" klayout -zz -rd design_name=$(call flow_top,$(1)) -rd in_def=$(FLOW_ROOT)/$(1)/final.def \
		-rd in_files="$(flow_gds_cells_$(1))" -rd seal_file="" -rd out_file=$$@ \
		-rd tech_file=$(FLOW_ROOT)/$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_ROOT)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_ROOT)/$(1)/gds.log; rm -f $$@; exit 1; }
	@grep -h "ERROR\|WARNING" $(FLOW_ROOT)/$(1)/gds.log || true
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds_rules,$(level))))

# PICTURES
# The placed and the finished layout of each level
define flow_picture_rules
$(FLOW_ROOT)/$(1)/$(2).png: $(FLOW_ROOT)/$(1)/$(2).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(flow_lefs_$(1))" FLOW_DEF=$(FLOW_ROOT)/$(1)/$(2).def FLOW_PICTURE=$$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_ROOT)/$(1)/picture_$(2).log 2>&1 \
		|| { tail -20 $(FLOW_ROOT)/$(1)/picture_$(2).log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,place final,$(eval $(call flow_picture_rules,$(level),$(stage)))))

# FLOORPLAN CHECK
.PHONY: flow-check
flow-check: $(foreach level,$(FLOW_LEVELS),$(FLOW_ROOT)/$(level)/place.odb)
	@status=0; for level in $(FLOW_LEVELS); do \
		$(PYTHON) scripts/check_floorplan.py $$level $(FLOW_ROOT)/$$level/place.def || status=1; \
	done; exit $$status

# CONGESTION
# A first global route of each placed level, reported and not kept, and a map of its usage
define flow_congestion_rules
$(FLOW_ROOT)/$(1)/reports/global_route.rpt: $(FLOW_ROOT)/$(1)/place.odb flow/congestion.tcl
	$(call flow_env,$(1),$(FLOW_ROOT)/$(1)/place.odb) $$(call layout,flow/congestion.tcl,$(FLOW_ROOT)/$(1)/congestion.log)
	@grep -h "^GLOBAL_ROUTE" $(FLOW_ROOT)/$(1)/congestion.log

$(FLOW_ROOT)/$(1)/congestion.png: $(FLOW_ROOT)/$(1)/reports/global_route.rpt flow/congestion_picture.py
	$(PYTHON) flow/congestion_picture.py $(FLOW_ROOT)/$(1)/reports/congestion_map.csv $$@

.PHONY: flow-$(1)-congestion
flow-$(1)-congestion: $(FLOW_ROOT)/$(1)/reports/global_route.rpt $(FLOW_ROOT)/$(1)/congestion.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_congestion_rules,$(level))))
.PHONY: flow-congestion
flow-congestion: $(foreach level,$(FLOW_LEVELS),$(FLOW_ROOT)/$(level)/reports/global_route.rpt $(FLOW_ROOT)/$(level)/congestion.png)

# PE PINS
# The tiles' PE pins at the top, timed one corner a session as sign-off does
.PHONY: flow-pe-report
flow-pe-report: $(FLOW_ROOT)/operand_buffet/final.odb
	$(foreach mode,func shift,$(foreach corner,slow fast,FLOW_MODE=$(mode) $(call flow_env,operand_buffet,$<,$(corner)) \
		$(call layout,flow/pe_report.tcl,$(FLOW_ROOT)/operand_buffet/pe_report_$(mode)_$(corner).log) &&)) true
	@grep -h "^PE_REPORT\|^PE_WINDOW" $(FLOW_ROOT)/operand_buffet/pe_report_*.log

# SCAN SHIFT
# Every chain of the finished netlists shifted in the simulator on the kit's cell models, the
# tile alone and the top with the tile inside. The demo cuts one chain of the tile and must fail.
SCAN_ROOT := $(FLOW_ROOT)/scan_shift
SCAN_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
scan_layout_buffet_tile := $(FLOW_ROOT)/buffet_tile/final.def
scan_layout_operand_buffet := $(FLOW_ROOT)/operand_buffet/final.def
scan_netlists_buffet_tile := $(FLOW_ROOT)/buffet_tile/final.v
scan_levels_buffet_tile := buffet_tile
scan_levels_operand_buffet := buffet_tile operand_buffet
scan_netlists_operand_buffet := $(FLOW_ROOT)/operand_buffet/final.v $(FLOW_ROOT)/buffet_tile/final.v

# $(call scan_shift_run,DIR,NAME,VERDICT_OPTIONS): DIR/files.f must exist
define scan_shift_run
$(call simulate_gates,$(1)/files.f,scan_shift_tb) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
@$(PYTHON) scripts/scan_shift.py verdict $(2) $(1)/sim.log $(1)/status $(3)
endef

.PHONY: scan-shift scan-shift-buffet_tile scan-shift-operand_buffet scan-shift-demo
scan-shift: scan-shift-buffet_tile scan-shift-operand_buffet

define scan_shift_rules
scan-shift-$(1): $(foreach level,$(scan_levels_$(1)),$(FLOW_ROOT)/$(level)/final.odb)
	@$(PYTHON) scripts/scan_shift.py bench $(1) $(SCAN_ROOT)/$(1) $(scan_layout_$(1)) $(firstword $(scan_netlists_$(1))) \
		--tile-def $(scan_layout_buffet_tile) --more-netlists $(wordlist 2,9,$(scan_netlists_$(1))) --models $(SCAN_CELL_MODELS)
	$$(call scan_shift_run,$(SCAN_ROOT)/$(1),scan-shift-$(1),)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_shift_rules,$(level))))

scan-shift-demo: $(FLOW_ROOT)/buffet_tile/final.odb
	@$(PYTHON) scripts/scan_shift.py cut buffet_tile $(scan_layout_buffet_tile) $(scan_netlists_buffet_tile) 4 500 \
		$(SCAN_ROOT)/demo/buffet_tile_cut.v
	@$(PYTHON) scripts/scan_shift.py bench buffet_tile $(SCAN_ROOT)/demo $(scan_layout_buffet_tile) \
		$(SCAN_ROOT)/demo/buffet_tile_cut.v --tile-def $(scan_layout_buffet_tile) --models $(SCAN_CELL_MODELS)
	$(call scan_shift_run,$(SCAN_ROOT)/demo,scan-shift-demo,--expect-fail)
