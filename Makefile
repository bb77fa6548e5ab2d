# Operand buffet hierarchy: RTL, bench, flow and sign-off
.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include verify/gates.mk
include model/murphi/model.mk
include verify.mk
include checks.mk
include eco/eco.mk
include flow/views.mk
include flow/respin.mk
include flow/edge.mk
include flow/outline.mk
include flow/lp.mk
include tb/lp_checks.mk

PYTHON ?= python3
LEVELS := buffet_tile operand_buffet

.PHONY: all test model-tests ci signoff early

all: flow

# TESTS
model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

test: model-tests bench

# LANDING CHECKS
ci:
	scripts/ci_steps.sh

early: flow
	signoff run signoff/buffet_tile.toml --early build/flow/buffet_tile/place.def --out build/signoff/early_buffet_tile
	signoff run signoff/operand_buffet.toml --early build/flow/operand_buffet/place.def --out build/signoff/early_operand_buffet

# SIGN-OFF
# Builds release 1.5's tile and top to GDS and the hand-off views, then runs the sign-off command
# on both and the project's own checks. Its failures are the next work.
signoff: lp-handoff
	scripts/signoff_all.sh

# DRC SAMPLES
# The sign-off DRC checks a sample of windows. Further draws of the sample, one run and folder
# each, widen what has been checked: make drc-seeds after make signoff.
DRC_SEEDS := 1 2 3
.PHONY: drc-seeds
drc-seeds: handoff
	@mkdir -p build/signoff
	$(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS),\
		signoff run signoff/$(level).toml --only drc --seed $(seed) -j 2 --out build/signoff/drc_$(level)_s$(seed) \
		> build/signoff/drc_$(level)_s$(seed).log 2>&1 &) wait;)
	$(PYTHON) scripts/drc_seeds.py --json build/signoff/drc_seeds.json \
		$(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS),build/signoff/drc_$(level)_s$(seed)))

# SUPPLY SOURCES
# The top's bumps and the tile's feed points where the top's M7 crosses its M6
signoff-sources: build/flow/buffet_tile/final.def build/flow/operand_buffet/final.def
	$(PYTHON) flow/bumps.py > flow/operand_buffet/bumps.csv
	$(PYTHON) flow/bumps.py --toml > signoff/operand_buffet_power.toml
	$(PYTHON) flow/tile_sources.py build/flow/buffet_tile/final.def build/flow/operand_buffet/final.def > signoff/buffet_tile_power.toml

# HAND-OFF VIEWS
# GDS, abstract, timing views at SS, TT and FF, netlist, parasitics and constraints of both
# levels. The top's views are written like the tile's, one corner a session.
HANDOFF := build/handoff
TOP_VIEWS := $(FLOW_ROOT)/operand_buffet/views/operand_buffet.lef \
	$(foreach tag,$(VIEW_CORNERS),$(FLOW_ROOT)/operand_buffet/views/operand_buffet_$(tag).lib)

$(TOP_VIEWS) &: $(FLOW_ROOT)/operand_buffet/final.odb flow/views.tcl constraints/operand_buffet_func.sdc
	$(foreach tag,$(VIEW_CORNERS),$(call flow_env,operand_buffet,$(FLOW_ROOT)/operand_buffet/final.odb,$(view_corner_$(tag))) \
		$(call layout,flow/views.tcl,$(FLOW_ROOT)/operand_buffet/views_$(tag).log) &&) true

.PHONY: handoff
handoff: flow $(TOP_VIEWS)
	mkdir -p $(HANDOFF)
	$(foreach level,$(LEVELS),cp $(FLOW_ROOT)/$(level)/final.gds $(FLOW_ROOT)/$(level)/final.v \
		$(FLOW_ROOT)/$(level)/final.spef $(HANDOFF)/ && \
		for file in final.gds final.v final.spef; do mv $(HANDOFF)/$$file $(HANDOFF)/$(level).$${file#final.}; done && \
		cp $(FLOW_ROOT)/$(level)/views/$(level).lef $(FLOW_ROOT)/$(level)/views/$(level)_*.lib $(HANDOFF)/ && \
		cp constraints/$(level)_func.sdc constraints/$(level)_shift.sdc $(HANDOFF)/ &&) true
	ls $(HANDOFF)

# RECORD PICTURES
# Small pictures of the finished and placed levels for runs/ and the README, written by make
# record-pictures from the DEFs of the last layouts
RECORD_PICTURE_WIDTH := 900
record_picture = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(RECORD_PICTURE_WIDTH) FLOW_LEFS="$(flow_lefs_$(1))" \
	FLOW_DEF=$(2) FLOW_PICTURE=$(3) $(OPENROAD) -no_init -no_splash -exit flow/record_picture.tcl > build/record_picture.log 2>&1 \
	|| { tail -20 build/record_picture.log; exit 1; }

.PHONY: record-pictures
record-pictures:
	$(foreach level,$(LEVELS),$(foreach stage,place final,\
		$(call record_picture,$(level),$(FLOW_ROOT)/$(level)/$(stage).def,runs/$(level)_$(stage).jpg) &&)) true
	$(call record_picture,operand_buffet,$(ECO_FLOW)/final.def,runs/operand_buffet_eco_final.jpg)
	ls -la runs/*.jpg
