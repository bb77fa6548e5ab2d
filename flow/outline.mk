# OUTLINE CHECK
# Shapes of a level's GDS beyond the outline its abstract states. The script needs the KLayout
# Python module, which plain python3 does not have.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
OUTLINE_ROOT := build/outline
OUTLINE_TILE_LAYERS := V0,M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
OUTLINE_TOP_LAYERS := V0,M1,M2,M3,M4,M5,M6,M7,M8,M9,V1,V2,V3,V4,V5,V6,V7,V8

# $(call outline_inputs,FOLDER,CELL), $(call outline_check,FOLDER,CELL,LAYERS)
outline_inputs = $(addprefix $(FLOW_ROOT)/$(1)/,final.gds final.def klayout.lyt views/$(2).lef)
outline_check = $(KLAYOUT_PYTHON) scripts/check_outline.py $(2) --gds $(FLOW_ROOT)/$(1)/final.gds \
	--lef $(FLOW_ROOT)/$(1)/views/$(2).lef --def $(FLOW_ROOT)/$(1)/final.def \
	--tech $(FLOW_ROOT)/$(1)/klayout.lyt --layers $(3) --report $(OUTLINE_ROOT)/$(1).txt

# The per-layer lines and the verdicts of a run whose output went to a file
outline_summary = grep -E '^(PASS|FAIL|WAIVED|OUTLINE) ' $(OUTLINE_ROOT)/$(1).txt;

define outline_python
@test -n "$(KLAYOUT_PYTHON)" || { echo "outline-check: no KLayout Python; set PYTHON_EXE or KLAYOUT_PYTHON"; exit 1; }
@mkdir -p $(OUTLINE_ROOT)
endef

.PHONY: outline-check outline-check-release-1-2 outline-check-lp outline-check-lp-demo

# Release 1.3's tile and top
outline-check: $(call outline_inputs,buffet_tile_edge,buffet_tile) $(call outline_inputs,operand_buffet_edge,operand_buffet)
	$(outline_python)
	@status=0; \
	$(call outline_check,buffet_tile_edge,buffet_tile,$(OUTLINE_TILE_LAYERS)) || status=1; \
	$(call outline_check,operand_buffet_edge,operand_buffet,$(OUTLINE_TOP_LAYERS)) || status=1; \
	exit $$status

# Release 1.2's tile and respin top, whose via stacks reach past the south and north edges: the
# check must fail on both. Release 1.3 is built from these layouts but needs neither their GDS
# nor the top's abstract, so they are prerequisites here.
outline-check-release-1-2: DEMO_ROOT := $(OUTLINE_ROOT)
outline-check-release-1-2: $(call outline_inputs,buffet_tile,buffet_tile) $(call outline_inputs,operand_buffet_respin,operand_buffet)
	$(outline_python)
	@status=0; \
	$(call expect_fail,buffet_tile,buffet_tile M3: 14 own pieces beyond the outline,\
		$(call outline_check,buffet_tile,buffet_tile,$(OUTLINE_TILE_LAYERS))) \
	$(call outline_summary,buffet_tile) \
	$(call expect_fail,operand_buffet_respin,operand_buffet M3: 32 own pieces beyond the outline,\
		$(call outline_check,operand_buffet_respin,operand_buffet,$(OUTLINE_TOP_LAYERS))) \
	$(call outline_summary,operand_buffet_respin) \
	exit $$status

# Release 1.4's tile and top, whose rows stay off the north and south edges: no piece may lie past
# either outline, a kit cell's included
outline-check-lp: $(call outline_inputs,buffet_tile_lp,buffet_tile) $(call outline_inputs,operand_buffet_lp,operand_buffet)
	$(outline_python)
	@status=0; \
	$(call outline_check,buffet_tile_lp,buffet_tile,$(OUTLINE_TILE_LAYERS)) --no-waiver || status=1; \
	$(call outline_check,operand_buffet_lp,operand_buffet,$(OUTLINE_TOP_LAYERS)) --no-waiver || status=1; \
	exit $$status

# The same check on release 1.3's tile, whose edge tap cells draw their rails 9 nm past the
# outline: with the waiver off it must fail
outline-check-lp-demo: DEMO_ROOT := $(OUTLINE_ROOT)
outline-check-lp-demo: $(call outline_inputs,buffet_tile_edge,buffet_tile)
	$(outline_python)
	@status=0; \
	$(call expect_fail,buffet_tile_edge_no_waiver,the waiver is off,\
		$(call outline_check,buffet_tile_edge,buffet_tile,$(OUTLINE_TILE_LAYERS)) --no-waiver) \
	exit $$status
