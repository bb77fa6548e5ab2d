# CONTROL PORT CHANGES
# The changes to the control port since release 1.0, as patches of the released RTL and bench: the
# control reset flush (rtl.patch) and the accept edge that needs the request still up
# (ctrl_req.patch), with the bench's cases for both (bench.patch). The patched copies and their
# synthesis live under build/, and the released sources stay as they are.
ifndef SYNTH
include tools/tools.mk
endif

PYTHON ?= python3
ECO_ROOT := build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_FLOW := $(FLOW_ROOT)/operand_buffet_eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_CTRL_PATCH := eco/ctrl_req.patch
ECO_BENCH_PATCH := eco/bench.patch
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# PATCHED SOURCES
# A fresh copy of rtl/, sim/ and tb/ with the three patches applied, remade when any input changes
$(ECO_SRC)/inputs.stamp: flow-stamp-force
	@mkdir -p $(ECO_SRC)
	@$(PYTHON) flow/stamp.py $@ $(ECO_RTL_PATCH) $(ECO_CTRL_PATCH) $(ECO_BENCH_PATCH) \
		$(sort $(wildcard rtl/*.sv sim/*.sv)) tb/operand_buffet_tb.sv

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/sim $(ECO_SRC)/tb $(ECO_SRC)/released_rtl
	cp -r rtl sim tb $(ECO_SRC)/
	cp -r rtl $(ECO_SRC)/released_rtl
	cd $(ECO_SRC) && patch -p0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH)
	cd $(ECO_SRC) && patch -p0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_CTRL_PATCH)
	cd $(ECO_SRC) && patch -p0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_BENCH_PATCH)
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# Its stamp holds the content of the patched files, so a new copy with the same text changes nothing
$(ECO_FLOW)/synth/files.f: $(ECO_SRC)/applied
	@mkdir -p $(dir $@)
	@printf '%s\n' $(addprefix $(ECO_SRC)/,$(ECO_DESIGN_FILES)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_FLOW)/synth/inputs.stamp: $(ECO_FLOW)/synth/files.f flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ @$< tools/synth.tcl constraints/operand_buffet_func.sdc

$(ECO_FLOW)/synth/operand_buffet.v: $(ECO_FLOW)/synth/inputs.stamp
	$(call synthesize,operand_buffet,$(ECO_FLOW)/synth,$(ECO_FLOW)/synth/files.f,constraints/operand_buffet_func.sdc)
	$(PYTHON) flow/cell_count.py $@ $(ECO_FLOW)/synth/cell_usage_flat.txt $(ECO_FLOW)/synth/cell_count.txt
	@head -8 $(ECO_FLOW)/synth/cell_count.txt

.PHONY: eco-synth
eco-synth: $(ECO_FLOW)/synth/operand_buffet.v

# LAYOUT CHANGE
# Starts from the released top after its repair stage. The change is made in place and routed
# as route.odb of its own folder, then the released repair and final stages run on it unchanged.
ECO_RELEASE := $(FLOW_ROOT)/operand_buffet
eco_env = FLOW_LEVEL=operand_buffet FLOW_BUILD=$(ECO_FLOW) FLOW_ROOT=$(FLOW_ROOT) FLOW_START=$(1) FLOW_CORNERS="slow fast" \
	FLOW_RELEASE=$(ECO_RELEASE) FLOW_SYNTH=$(ECO_FLOW)/synth/operand_buffet.v

$(ECO_FLOW)/route.stamp: $(ECO_RELEASE)/eco.odb $(ECO_FLOW)/synth/operand_buffet.v $(TILE_VIEWS) flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ $(ECO_RELEASE)/eco.odb $(ECO_RELEASE)/eco.spef $(ECO_FLOW)/synth/operand_buffet.v \
		flow/control_flush.tcl $(FLOW_COMMON) flow/operand_buffet/settings.tcl constraints/operand_buffet_func.sdc $(TILE_VIEWS)

$(ECO_FLOW)/route.odb: $(ECO_FLOW)/route.stamp
	$(call eco_env,$(ECO_RELEASE)/eco.odb) $(call layout,flow/control_flush.tcl,$(ECO_FLOW)/control_flush.log)
	@grep -h "^control flush\|^CONTROL_FLUSH" $(ECO_FLOW)/control_flush.log

$(ECO_FLOW)/eco.stamp: $(ECO_FLOW)/route.odb flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ $(ECO_FLOW)/route.odb flow/eco.tcl $(FLOW_COMMON) flow/operand_buffet/settings.tcl \
		constraints/operand_buffet_func.sdc

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.stamp
	$(call eco_env,$(ECO_FLOW)/route.odb) $(call layout,flow/eco.tcl,$(ECO_FLOW)/eco.log)
	@grep -h "^ECO \|^ECO:" $(ECO_FLOW)/eco.log

$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/eco.odb flow-stamp-force
	@$(PYTHON) flow/stamp.py $@ $(ECO_FLOW)/eco.odb flow/final.tcl $(FLOW_COMMON) flow/operand_buffet/settings.tcl \
		constraints/operand_buffet_func.sdc

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.stamp
	$(call eco_env,$(ECO_FLOW)/eco.odb) $(call layout,flow/final.tcl,$(ECO_FLOW)/final.log)
	@grep -h "^FINAL:" $(ECO_FLOW)/final.log

# GDS, VIEWS AND PICTURE
$(ECO_FLOW)/klayout.lyt: $(LAYOUT_TECH) $(flow_lefs_operand_buffet)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LAYOUT_TECH) --output $@ \
		--lef-files $(flow_lefs_operand_buffet) --reference-dir $(ECO_FLOW)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(ECO_FLOW)/klayout.lyt $(flow_gds_cells_operand_buffet)
	GDS_ALLOW_EMPTY="$(flow_gds_empty_operand_buffet)" klayout -zz -rd design_name=operand_buffet \
		-rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(flow_gds_cells_operand_buffet)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/gds.log; rm -f $@; exit 1; }
	@grep -h "ERROR\|WARNING" $(ECO_FLOW)/gds.log || true

ECO_VIEWS := $(ECO_FLOW)/views/operand_buffet.lef $(foreach tag,$(VIEW_CORNERS),$(ECO_FLOW)/views/operand_buffet_$(tag).lib)
$(ECO_VIEWS) &: $(ECO_FLOW)/final.odb flow/views.tcl constraints/operand_buffet_func.sdc
	$(foreach tag,$(VIEW_CORNERS),FLOW_LEVEL=operand_buffet FLOW_BUILD=$(ECO_FLOW) FLOW_ROOT=$(FLOW_ROOT) \
		FLOW_START=$(ECO_FLOW)/final.odb FLOW_CORNERS="$(view_corner_$(tag))" \
		$(call layout,flow/views.tcl,$(ECO_FLOW)/views_$(tag).log) &&) true

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(flow_lefs_operand_buffet)" FLOW_DEF=$(ECO_FLOW)/final.def FLOW_PICTURE=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_FLOW)/picture_final.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/picture_final.log; exit 1; }

.PHONY: eco-flow eco-handoff
eco-flow: $(ECO_FLOW)/final.gds $(ECO_VIEWS) $(ECO_FLOW)/final.png

# The ECO top's hand-off set, beside the released one
ECO_HANDOFF := build/handoff_eco
eco-handoff: eco-flow
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_FLOW)/final.gds $(ECO_HANDOFF)/operand_buffet.gds
	cp $(ECO_FLOW)/final.v $(ECO_HANDOFF)/operand_buffet.v
	cp $(ECO_FLOW)/final.spef $(ECO_HANDOFF)/operand_buffet.spef
	cp $(ECO_FLOW)/views/operand_buffet.lef $(ECO_FLOW)/views/operand_buffet_*.lib $(ECO_HANDOFF)/
	cp constraints/operand_buffet_func.sdc constraints/operand_buffet_shift.sdc $(ECO_HANDOFF)/
	ls $(ECO_HANDOFF)

# OWN CHECKS ON THE ECO TOP
# The same checks as on the released top, run on the ECO's layout with the released tile. They
# read built results and build nothing, so a missing input fails the check. The flat-timing
# script finds both levels under one folder, here a folder of links.
ECO_CHECKS := $(ECO_ROOT)/checks
ECO_LEVELS := $(ECO_ROOT)/levels
ECO_TILE := $(FLOW_ROOT)/buffet_tile
ECO_SIGNOFF := build/signoff/operand_buffet_eco
ECO_TILE_SIGNOFF := build/signoff/buffet_tile
# The placed tile whose utilization the targets judge: the released one, where a later tile is an
# ECO of its routed layout
ECO_TILE_PLACE_REPORT := $(FLOW_ROOT)/buffet_tile/reports/place.rpt

.PHONY: eco-checks eco-levels eco-flat-timing eco-check-targets eco-ir-sum eco-scan-shift \
	eco-reset-xcheck eco-reset-xcheck-gates eco-read-views eco-equiv
eco-checks: eco-flat-timing eco-check-targets eco-ir-sum eco-scan-shift eco-reset-xcheck eco-reset-xcheck-gates \
	eco-read-views eco-equiv

eco-levels:
	@mkdir -p $(ECO_LEVELS)
	@ln -sfn $(abspath $(ECO_TILE)) $(ECO_LEVELS)/buffet_tile
	@ln -sfn $(abspath $(ECO_FLOW)) $(ECO_LEVELS)/operand_buffet

eco-flat-timing: FLOW_ROOT := $(ECO_LEVELS)
eco-flat-timing: eco-levels
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/flat_timing.py spef $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_CHECKS)/operand_buffet_flat.spef
	$(call flat_timing,SS,$(ECO_CHECKS),$(ECO_CHECKS)/operand_buffet_flat.spef)
	$(call flat_timing,FF,$(ECO_CHECKS),$(ECO_CHECKS)/operand_buffet_flat.spef)
	$(PYTHON) scripts/flat_timing.py verdict --slow $(ECO_CHECKS)/flat_timing_SS.rpt \
		--fast $(ECO_CHECKS)/flat_timing_FF.rpt --json $(ECO_CHECKS)/flat_timing.json

# CLOCK BRANCHES
# The flat session again, for the clock plan's figures: each branch's cell and wire delay, the lag
# of the tiles' flops behind the port reference, the worst PE input paths and the worst paths
# between the levels. It reads the flat SPEF that eco-flat-timing wrote, and prints the figures.
.PHONY: eco-clock-branches
eco-clock-branches: FLOW_ROOT := $(ECO_LEVELS)
eco-clock-branches: eco-levels
	@test -s $(ECO_CHECKS)/operand_buffet_flat.spef \
		|| { echo "clock branches: $(ECO_CHECKS)/operand_buffet_flat.spef is missing, run the flat timing first"; exit 1; }
	$(call clock_branches,SS,$(ECO_CHECKS),$(ECO_CHECKS)/operand_buffet_flat.spef)
	$(call clock_branches,FF,$(ECO_CHECKS),$(ECO_CHECKS)/operand_buffet_flat.spef)
	@grep -hE "^(corner|top flops|reference|tile|branch|pe|crossing) " \
		$(ECO_CHECKS)/clock_branches_SS.rpt $(ECO_CHECKS)/clock_branches_FF.rpt

eco-check-targets:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/check_targets.py --top-netlist $(ECO_FLOW)/final.v --top-def $(ECO_FLOW)/final.def \
		--tile-netlist $(ECO_TILE)/final.v --tile-def $(ECO_TILE)/final.def --tile-place-report $(ECO_TILE_PLACE_REPORT) \
		--workload-log $(ECO_SIGNOFF)/bench/run.test=workload.log --json $(ECO_CHECKS)/targets.json

eco-ir-sum:
	$(PYTHON) scripts/ir_sum.py --top $(ECO_SIGNOFF) --tile $(ECO_TILE_SIGNOFF)

eco-scan-shift:
	@$(PYTHON) scripts/scan_shift.py bench operand_buffet $(SCAN_ROOT)/operand_buffet_eco $(ECO_FLOW)/final.def \
		$(ECO_FLOW)/final.v --tile-def $(ECO_TILE)/final.def --more-netlists $(ECO_TILE)/final.v \
		--models $(SCAN_CELL_MODELS)
	$(call scan_shift_run,$(SCAN_ROOT)/operand_buffet_eco,eco-scan-shift,)

eco-reset-xcheck:
	@mkdir -p $(ECO_CHECKS)/reset
	@$(PYTHON) scripts/reset_xcheck.py rtl $(ECO_CHECKS)/reset/files.f --rtl-dir $(ECO_SRC)/rtl \
		$(addprefix --define ,$(ECO_DEFINES))
	$(call reset_xcheck_run,$(ECO_CHECKS)/reset,eco-reset-xcheck,,$(call simulate,$(ECO_CHECKS)/reset/files.f,reset_xcheck_tb))

eco-reset-xcheck-gates:
	@mkdir -p $(ECO_CHECKS)/reset_gates
	@$(PYTHON) scripts/reset_xcheck.py lvt-models $(ECO_CHECKS)/reset_gates/lvt_models.v $(CELL_MODEL_FILES)
	@$(PYTHON) scripts/reset_xcheck.py netlist $(ECO_CHECKS)/reset_gates/files.f \
		$(ECO_FLOW)/final.v $(ECO_TILE)/final.v \
		--models $(CELL_MODEL_FILES) $(ECO_CHECKS)/reset_gates/lvt_models.v
	$(call reset_xcheck_run,$(ECO_CHECKS)/reset_gates,eco-reset-xcheck-gates,,$(call simulate_gates,$(ECO_CHECKS)/reset_gates/files.f,reset_xcheck_tb))

eco-read-views:
	$(PYTHON) scripts/read_views.py $(ECO_TILE)/views/buffet_tile.lef \
		$(foreach tag,$(VIEW_CORNERS),$(ECO_TILE)/views/buffet_tile_$(tag).lib \
			$(ECO_TILE)/views/buffet_tile_shift_$(tag).lib) \
		$(ECO_FLOW)/views/operand_buffet.lef $(foreach tag,$(VIEW_CORNERS),$(ECO_FLOW)/views/operand_buffet_$(tag).lib \
			$(ECO_FLOW)/views/operand_buffet_shift_$(tag).lib) \
		--out $(ECO_CHECKS)/read_views.txt

# The ECO top against the patched RTL, the tile and the macros compared at their pins
eco-equiv:
	$(call prove_equal,operand_buffet,$(ECO_FLOW),$(ECO_CHECKS)/equiv,clk ctrl_clk,fakeram_256x128 buffet_tile,$(ECO_FLOW)/synth/files.f)

# PE PINS
# The tiles' PE pins at the ECO top, timed one corner a session as for the released top
.PHONY: eco-pe-report
eco-pe-report:
	$(foreach mode,func shift,$(foreach corner,slow fast,FLOW_MODE=$(mode) FLOW_LEVEL=operand_buffet FLOW_BUILD=$(ECO_FLOW) \
		FLOW_ROOT=$(FLOW_ROOT) FLOW_START=$(ECO_FLOW)/final.odb FLOW_CORNERS="$(corner)" \
		$(call layout,flow/pe_report.tcl,$(ECO_FLOW)/pe_report_$(mode)_$(corner).log) &&)) true
	@grep -h "^PE_REPORT\|^PE_WINDOW" $(ECO_FLOW)/pe_report_*.log

# BENCH
# The patched bench's runs on the patched RTL, and its control reset cases at each clock ratio on
# the patched and on the released RTL. The released RTL must fail at the ratios 0.5 and 1 and
# pass at 7.25 and with clk stopped, as worked out in runs/control_flush.rst. The close set
# (resets in quick succession) fails on it too.
ECO_BENCH := $(ECO_ROOT)/bench
ECO_RATIOS := 0.5 1 7.25 stopped close
ECO_RELEASED_FAILS := 0.5 1 close
# ECO_DEFINES (NAME=VALUE words) reach the RTL of every run, as a later release's design file sets them
ECO_DEFINES ?=
eco_bench_files = $(addprefix +define+,$(ECO_DEFINES)) $(addprefix $(ECO_SRC)/$(1)/,$(notdir $(ECO_DESIGN_FILES))) \
	$(filter-out $(addprefix $(ECO_SRC)/,$(ECO_DESIGN_FILES)),$(sort $(wildcard $(ECO_SRC)/sim/*.sv))) \
	$(ECO_SRC)/tb/operand_buffet_tb.sv

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)
	@rm -f $(ECO_BENCH)/summary.txt $(ECO_BENCH)/released_summary.txt
	@printf '%s\n' $(call eco_bench_files,rtl) > $(ECO_BENCH)/files.f
	@printf '%s\n' $(call eco_bench_files,released_rtl) > $(ECO_BENCH)/files_released.f
	@$(foreach run,$(BENCH_RUNS),\
	  $(call bench_run,$(call simulate,$(ECO_BENCH)/files.f,$(BENCH_TOP),$(call bench_args,$(run))),$(ECO_BENCH)/sim_$(run).log,$(run),$(ECO_BENCH)/summary.txt);)
	@$(foreach ratio,$(ECO_RATIOS),\
	  $(call bench_run,$(call simulate,$(ECO_BENCH)/files.f,$(BENCH_TOP),+test=ctrl_ratio +ratio=$(ratio) +period_ns=$(BENCH_PERIOD_NS)),$(ECO_BENCH)/sim_ratio_$(ratio).log,ratio_$(ratio),$(ECO_BENCH)/summary.txt);)
	@$(foreach ratio,$(ECO_RATIOS),\
	  $(call bench_run,$(call simulate,$(ECO_BENCH)/files_released.f,$(BENCH_TOP),+test=ctrl_ratio +ratio=$(ratio) +period_ns=$(BENCH_PERIOD_NS)),$(ECO_BENCH)/released_ratio_$(ratio).log,released_$(ratio),$(ECO_BENCH)/released_summary.txt);)
	@grep -h "^BENCH FAIL ctrl ratio" $(ECO_BENCH)/released_ratio_*.log | cut -c1-160 || true
	@status=0; \
	if grep -q '^FAIL' $(ECO_BENCH)/summary.txt; then echo "eco-bench: FAIL, the patched RTL fails a run"; status=1; fi; \
	for ratio in $(ECO_RATIOS); do \
		verdict=$$(awk -v n=released_$$ratio '$$2 == n { print $$1 }' $(ECO_BENCH)/released_summary.txt); \
		case " $(ECO_RELEASED_FAILS) " in *" $$ratio "*) expected=FAIL ;; *) expected=PASS ;; esac; \
		if [ "$$verdict" != "$$expected" ]; then \
			echo "eco-bench: FAIL, the released RTL gives $$verdict at ratio $$ratio, expected $$expected"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-bench: PASS, the patched RTL passes every run and the released RTL fails at ratios $(ECO_RELEASED_FAILS) only"; fi; \
	exit $$status

# FURTHER DRC DRAWS
# Sign-off's drc check on the ECO top with further seeds, each in its own folder, after
# make signoff or make eco-handoff; read like make drc-seeds
.PHONY: eco-drc-seeds
eco-drc-seeds: eco-handoff
	@mkdir -p build/signoff
	$(foreach seed,$(DRC_SEEDS),\
		signoff run signoff/operand_buffet_eco.toml --only drc --seed $(seed) -j 4 --out build/signoff/drc_operand_buffet_eco_s$(seed) \
		> build/signoff/drc_operand_buffet_eco_s$(seed).log 2>&1 &) wait
	$(PYTHON) scripts/drc_seeds.py --json build/signoff/eco_drc_seeds.json \
		$(foreach seed,$(DRC_SEEDS),build/signoff/drc_operand_buffet_eco_s$(seed))

# SYNCHRONIZER MODEL
# The patched bench's runs with every two-flop synchronizer replaced by a model whose first stage
# may take a changed input an edge late, in four seeds, with control reset pulses across the four
# ctrl_clk edges that the interface asks for. The control reset run must fail with three-edge
# pulses in at least one seed, and on the released RTL.
# The close reset cases also run on a grid of spacings and clk phases (+close_grid), with the model
# bounded to changes that came within ECO_SYNC_WINDOW ns of an edge: they must pass in every seed,
# and fail in every seed with the fault flush_no_drain planted. The same grid with the model
# unbounded is run and its failing cases listed, not judged (runs/synchronizer_model.rst).
ECO_SYNC := $(ECO_ROOT)/sync
ECO_SYNC_SEEDS := 1 2 3 4
ECO_SYNC_PATCH := eco/synchronizer_model.patch
ECO_SYNC_MODEL := eco/models/sync_2ff_random.sv
sync_files = $(patsubst %/sync_2ff.sv,$(ECO_SYNC_MODEL),$(filter-out %/operand_buffet_tb.sv,$(call eco_bench_files,$(1)))) \
	$(ECO_SYNC)/tb/operand_buffet_tb.sv
sync_args = $(call bench_args,$(1)) +synchronizer_model +sync_seed=$(2) +min_reset_edges=$(3) +sync_log=$(ECO_SYNC)/$(4).counts
ECO_SYNC_WINDOW := 1.5
ECO_SYNC_FAULT := tests/faults/flush_no_drain.patch
grid_args = $(call sync_args,ctrl_ratio,$(1),4,$(2)) +ratio=close +close_grid $(3)

$(ECO_SYNC)/tb/operand_buffet_tb.sv: $(ECO_SRC)/applied $(ECO_SYNC_PATCH)
	@mkdir -p $(ECO_SYNC)/tb
	cp $(ECO_SRC)/tb/operand_buffet_tb.sv $@.new
	cd $(ECO_SYNC) && patch -p0 --no-backup-if-mismatch tb/operand_buffet_tb.sv.new < $(CURDIR)/$(ECO_SYNC_PATCH)
	mv $@.new $@

# The patched control port with the fault flush_no_drain planted, for the grid
$(ECO_SYNC)/fault/ctrl_port.sv: $(ECO_SRC)/applied $(ECO_SYNC_FAULT)
	@mkdir -p $(ECO_SYNC)/fault
	cp $(ECO_SRC)/rtl/ctrl_port.sv $@.new
	patch --no-backup-if-mismatch $@.new < $(ECO_SYNC_FAULT)
	mv $@.new $@

.PHONY: eco-bench-sync
eco-bench-sync: $(ECO_SYNC)/tb/operand_buffet_tb.sv $(ECO_SYNC)/fault/ctrl_port.sv
	@rm -f $(ECO_SYNC)/*.summary $(ECO_SYNC)/*.counts $(ECO_SYNC)/*.log
	@printf '%s\n' $(call sync_files,rtl) > $(ECO_SYNC)/files.f
	@printf '%s\n' $(call sync_files,released_rtl) > $(ECO_SYNC)/files_released.f
	@printf '%s\n' $(patsubst $(ECO_SRC)/rtl/ctrl_port.sv,$(ECO_SYNC)/fault/ctrl_port.sv,$(call sync_files,rtl)) > $(ECO_SYNC)/files_fault.f
	@$(foreach seed,$(ECO_SYNC_SEEDS),( $(foreach run,$(BENCH_RUNS),\
	  $(call bench_run,$(call simulate,$(ECO_SYNC)/files.f,$(BENCH_TOP),$(call sync_args,$(run),$(seed),4,$(run)_$(seed))),$(ECO_SYNC)/$(run)_$(seed).log,$(run)_$(seed),$(ECO_SYNC)/seed_$(seed).summary);) ) > /dev/null &) wait
	@$(foreach seed,$(ECO_SYNC_SEEDS),( \
	  $(call bench_run,$(call simulate,$(ECO_SYNC)/files.f,$(BENCH_TOP),$(call sync_args,ctrl_reset,$(seed),3,short_$(seed))),$(ECO_SYNC)/short_$(seed).log,short_$(seed),$(ECO_SYNC)/short.summary) ) > /dev/null &) wait
	@$(call bench_run,$(call simulate,$(ECO_SYNC)/files_released.f,$(BENCH_TOP),$(call sync_args,ctrl_reset,1,4,released_1)),$(ECO_SYNC)/released_1.log,released_1,$(ECO_SYNC)/released.summary) > /dev/null
	@$(foreach seed,$(ECO_SYNC_SEEDS),( \
	  $(call bench_run,$(call simulate,$(ECO_SYNC)/files.f,$(BENCH_TOP),$(call grid_args,$(seed),grid_$(seed),+sync_window_ns=$(ECO_SYNC_WINDOW))),$(ECO_SYNC)/grid_$(seed).log,grid_$(seed),$(ECO_SYNC)/grid.summary); \
	  $(call bench_run,$(call simulate,$(ECO_SYNC)/files_fault.f,$(BENCH_TOP),$(call grid_args,$(seed),grid_fault_$(seed),+sync_window_ns=$(ECO_SYNC_WINDOW))),$(ECO_SYNC)/grid_fault_$(seed).log,grid_fault_$(seed),$(ECO_SYNC)/grid_fault.summary); \
	  $(call bench_run,$(call simulate,$(ECO_SYNC)/files.f,$(BENCH_TOP),$(call grid_args,$(seed),grid_unbounded_$(seed),)),$(ECO_SYNC)/grid_unbounded_$(seed).log,grid_unbounded_$(seed),$(ECO_SYNC)/grid_unbounded.summary) ) > /dev/null &) wait
	$(PYTHON) scripts/sync_bench.py --folder $(ECO_SYNC) --runs "$(BENCH_RUNS)" --seeds "$(ECO_SYNC_SEEDS)"

# One-cycle pulses into the model, some of which it misses
.PHONY: eco-sync-pulse
eco-sync-pulse:
	@mkdir -p $(ECO_SYNC)
	@printf '%s\n' $(ECO_SYNC_MODEL) eco/models/sync_2ff_pulse_tb.sv > $(ECO_SYNC)/pulse_files.f
	$(call simulate,$(ECO_SYNC)/pulse_files.f,sync_2ff_pulse_tb,) > $(ECO_SYNC)/pulse.log 2>&1 || { tail -5 $(ECO_SYNC)/pulse.log; exit 1; }
	@grep '^one-cycle pulses' $(ECO_SYNC)/pulse.log
