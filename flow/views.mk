# SHIFT VIEWS
# Timing views of a finished layout in scan shift, written beside its func views from the shift
# constraints, one corner a session. No layout stage reads them. A top's shift views time its
# tiles from the tiles' own shift views.
ifndef ECO_FLOW
$(error flow/views.mk must be included after eco/eco.mk)
endif

shift_view_blocks_buffet_tile :=
shift_view_blocks_operand_buffet := buffet_tile

# $(call shift_view_files,DESIGN,FOLDER)
shift_view_files = $(foreach tag,$(VIEW_CORNERS),$(2)/views/$(1)_shift_$(tag).lib)

# $(call shift_views,DESIGN,FOLDER[,LEVEL[,START[,BLOCK_ROOT]]]) gives the rule for the shift views
# of DESIGN laid out in FOLDER. LEVEL names the settings (DESIGN), START the database
# (FOLDER/final.odb), and BLOCK_ROOT the folder that holds the blocks' shift views (FLOW_ROOT).
define shift_view_rule
$(call shift_view_files,$(1),$(2)) &: $(4) $(2)/final.spef flow/views.tcl flow/setup.tcl flow/$(3)/settings.tcl \
		constraints/$(1)_shift.sdc $(foreach block,$(shift_view_blocks_$(1)),$(call shift_view_files,$(block),$(5)/$(block)))
	$(foreach tag,$(VIEW_CORNERS),FLOW_MODE=shift FLOW_LEVEL=$(3) FLOW_BUILD=$(2) FLOW_ROOT=$(5) FLOW_START=$(4) \
		FLOW_CORNERS="$(view_corner_$(tag))" $$(call layout,flow/views.tcl,$(2)/views_shift_$(tag).log) &&) true
endef
shift_views = $(eval $(call shift_view_rule,$(1),$(2),$(or $(3),$(1)),$(or $(4),$(2)/final.odb),$(or $(5),$(FLOW_ROOT))))

# LAYOUTS
TILE_SHIFT_VIEWS := $(call shift_view_files,buffet_tile,$(FLOW_ROOT)/buffet_tile)
TOP_SHIFT_VIEWS := $(call shift_view_files,operand_buffet,$(FLOW_ROOT)/operand_buffet)
ECO_SHIFT_VIEWS := $(call shift_view_files,operand_buffet,$(ECO_FLOW))
$(call shift_views,buffet_tile,$(FLOW_ROOT)/buffet_tile)
$(call shift_views,operand_buffet,$(FLOW_ROOT)/operand_buffet)
$(call shift_views,operand_buffet,$(ECO_FLOW))

.PHONY: flow-shift-views eco-shift-views
flow-shift-views: $(TILE_SHIFT_VIEWS) $(TOP_SHIFT_VIEWS)
eco-shift-views: $(ECO_SHIFT_VIEWS)

# HAND-OFF
# Both hand-off sets carry the shift views, which their recipes copy
handoff: $(TILE_SHIFT_VIEWS) $(TOP_SHIFT_VIEWS)
eco-handoff: $(ECO_SHIFT_VIEWS)
