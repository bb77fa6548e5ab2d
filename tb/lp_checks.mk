# RELEASE 1.4: FILL GATING CHECKS
LP_CHECK_ROOT := build/lpbench
LP_CHECK_DESIGN := designs/operand_buffet_lp.json
LP_TRACE_MONITOR := tb/port_trace.sv
LP_GATE_MONITOR := tb/fill_gate_monitor.sv
LP_GATE_RUNS := workload random
LP_OPEN_FAULT := tests/faults/fill_gate_open.patch
LP_WRONG_FAULT := tests/faults/fill_gate_wrong_group.patch
LP_HOLD_FAULT := tests/faults/pe_data_hold.patch
LP_READ_HOLD_FAULT := tests/faults/read_hold_open.patch

# The top and its eight tiles, and the children
LP_TRACED_LEVELS := 9
LP_CHILDREN := 32

# The simulator takes the cores it is given, so every run is held to four of them, also under make -j
LP_CHECK_CPUS := taskset --cpu-list 0-3

# DESIGN FILE
# Files, defines and runs of release 1.4, read when a recipe needs them
lp_design = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(LP_CHECK_DESIGN))
LP_DESIGN_FILES = $(call lp_design," ".join(design["files"]))
LP_DESIGN_DEFINES = $(call lp_design," ".join("+define+" + name for name in design["defines"]))
LP_DESIGN_BENCH = $(call lp_design," ".join(design["bench"]["files"]))
LP_RUNS = $(call lp_design," ".join(args.split()[0].split("=")[1] for args in design["bench"]["plusargs"]))
lp_run_args = $(call lp_design," ".join(args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=$(1)")) \
	+period_ns=$(BENCH_PERIOD_NS)

# A design file without the define would compare release 1.3 with itself and pass
lp_need_defines = test -n "$(LP_DESIGN_DEFINES)" || { echo "$(LP_CHECK_DESIGN): no defines for release 1.4"; exit 1; }

# FILE LISTS
# $(call lp_file_list,RTL_DIR,DEFINES,MONITORS,LIST): the design's files taken from RTL_DIR, which fails
# when the design file's RTL does not lie in the patched sources and a fault copy would go unused
lp_file_list = mkdir -p $(dir $(4)) && \
	printf '%s\n' $(2) $(patsubst $(ECO_SRC)/rtl/%,$(1)/%,$(LP_DESIGN_FILES)) \
		$(filter-out $(LP_DESIGN_FILES),$(sort $(wildcard $(ECO_SRC)/sim/*.sv))) $(LP_DESIGN_BENCH) $(3) > $(4) && \
	{ grep -q -x -F '$(1)/child_buffet.sv' $(4) || { echo "$(4): no $(1)/child_buffet.sv"; exit 1; }; }

# $(call lp_fault_copy,PATCH,DIR): the patched RTL with one fault planted, in DIR/rtl
lp_fault_copy = rm -rf $(2) && mkdir -p $(2) && cp -r $(ECO_SRC)/rtl $(2)/rtl && \
	( cd $(2) && patch -p0 --no-backup-if-mismatch < $(CURDIR)/$(1) > patch.log 2>&1 ) || \
	{ cat $(2)/patch.log; rm -rf $(2); exit 1; }

# RUNS
# The monitors print from final blocks, after the bench's last line, so bench_run judges the log
# without their lines (RUN.bench.log) and the scripts read the full one (RUN.log).
# $(call lp_simulate,FILE_LIST,PLUSARGS,FULL_LOG)
lp_simulate = ( $(LP_CHECK_CPUS) $(call simulate,$(1),$(BENCH_TOP),$(2)) < /dev/null > $(3) 2>&1; status=$$?; \
	grep -v -E '^(PORT_TRACE|FILL_GATE) ' $(3); exit $$status )

# $(call lp_run_set,FILE_LIST,DIR,RUNS): each run judged into DIR/summary.txt, failures left to the verdict
lp_run_set = rm -f $(2)/summary.txt $(2)/*.log; \
	$(foreach run,$(3),\
	  $(call bench_run,$(call lp_simulate,$(1),$(call lp_run_args,$(run)),$(2)/$(run).log),$(2)/$(run).bench.log,$(run),$(2)/summary.txt);) \
	test -s $(2)/summary.txt

.PHONY: lp-port-traces lp-port-traces-demo lp-fill-gate lp-fill-gate-demo \
	lp-traces-released lp-traces-gated lp-traces-wrong-group lp-traces-pe-data-hold lp-gate-released lp-gate-gated lp-gate-open lp-bench-open \
	lp-read-reset-runs lp-read-reset-fault-runs lp-read-reset lp-read-reset-demo

# PORT TRACES
# Release 1.3's RTL is the patched RTL without the define
lp-traces-released: $(ECO_SRC)/applied
	@$(call lp_file_list,$(ECO_SRC)/rtl,,$(LP_TRACE_MONITOR),$(LP_CHECK_ROOT)/traces_released/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/traces_released/files.f,$(LP_CHECK_ROOT)/traces_released,$(LP_RUNS))

lp-traces-gated: $(ECO_SRC)/applied
	@$(lp_need_defines)
	@$(call lp_file_list,$(ECO_SRC)/rtl,$(LP_DESIGN_DEFINES),$(LP_TRACE_MONITOR),$(LP_CHECK_ROOT)/traces_gated/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/traces_gated/files.f,$(LP_CHECK_ROOT)/traces_gated,$(LP_RUNS))

# Faults on the gated RTL: one that the bench finds, and one at a port that the bench does not read
lp-traces-wrong-group: $(LP_CHECK_ROOT)/fault_wrong_group/rtl/child_buffet.sv
	@$(lp_need_defines)
	@$(call lp_file_list,$(LP_CHECK_ROOT)/fault_wrong_group/rtl,$(LP_DESIGN_DEFINES),$(LP_TRACE_MONITOR),$(LP_CHECK_ROOT)/traces_wrong_group/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/traces_wrong_group/files.f,$(LP_CHECK_ROOT)/traces_wrong_group,$(LP_RUNS))

lp-traces-pe-data-hold: $(LP_CHECK_ROOT)/fault_pe_data_hold/rtl/child_buffet.sv
	@$(lp_need_defines)
	@$(call lp_file_list,$(LP_CHECK_ROOT)/fault_pe_data_hold/rtl,$(LP_DESIGN_DEFINES),$(LP_TRACE_MONITOR),$(LP_CHECK_ROOT)/traces_pe_data_hold/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/traces_pe_data_hold/files.f,$(LP_CHECK_ROOT)/traces_pe_data_hold,$(LP_RUNS))

$(LP_CHECK_ROOT)/fault_wrong_group/rtl/child_buffet.sv: $(ECO_SRC)/applied $(LP_WRONG_FAULT)
	@$(call lp_fault_copy,$(LP_WRONG_FAULT),$(LP_CHECK_ROOT)/fault_wrong_group)

$(LP_CHECK_ROOT)/fault_pe_data_hold/rtl/child_buffet.sv: $(ECO_SRC)/applied $(LP_HOLD_FAULT)
	@$(call lp_fault_copy,$(LP_HOLD_FAULT),$(LP_CHECK_ROOT)/fault_pe_data_hold)

lp_port_traces = $(PYTHON) scripts/port_traces.py --reference $(LP_CHECK_ROOT)/traces_released \
	--candidate $(LP_CHECK_ROOT)/traces_$(1) --runs "$(LP_RUNS)" --instances $(LP_TRACED_LEVELS) \
	--monitor $(LP_TRACE_MONITOR) --rtl $(ECO_SRC)/rtl

lp-port-traces: lp-traces-released lp-traces-gated
	@$(call lp_port_traces,gated)

# Passes only when the comparison fails on both faults, on differing hashes for the one that every
# bench run passes
lp-port-traces-demo: lp-traces-released lp-traces-wrong-group lp-traces-pe-data-hold
	@status=0; \
	for fault in wrong_group pe_data_hold; do \
		$(call lp_port_traces,$$fault) > $(LP_CHECK_ROOT)/traces_$$fault/verdict.txt; result=$$?; \
		cat $(LP_CHECK_ROOT)/traces_$$fault/verdict.txt; \
		if [ $$result -eq 0 ]; then echo "port traces on $$fault: FAIL, the comparison passed"; status=1; fi; \
	done; \
	runs=$$(grep -c '^PASS' $(LP_CHECK_ROOT)/traces_pe_data_hold/summary.txt 2>/dev/null); runs=$${runs:-0}; \
	if [ "$$runs" -ne $(words $(LP_RUNS)) ]; then \
		echo "bench on $(notdir $(LP_HOLD_FAULT)): FAIL, $$runs of $(words $(LP_RUNS)) runs pass"; status=1; fi; \
	if ! grep -q '^FAIL .*hashes differ by' $(LP_CHECK_ROOT)/traces_pe_data_hold/verdict.txt; then \
		echo "port traces on pe_data_hold: FAIL, no differing hashes reported"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "lp-port-traces-demo: PASS, the comparison fails on $(notdir $(LP_WRONG_FAULT)) and on" \
		"$(notdir $(LP_HOLD_FAULT)), whose port change every bench run passes"; \
	else echo "lp-port-traces-demo: FAIL"; exit 1; fi

# FILL GATE TOGGLES
lp-gate-gated: $(ECO_SRC)/applied
	@$(lp_need_defines)
	@$(call lp_file_list,$(ECO_SRC)/rtl,$(LP_DESIGN_DEFINES),$(LP_GATE_MONITOR),$(LP_CHECK_ROOT)/gate_gated/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/gate_gated/files.f,$(LP_CHECK_ROOT)/gate_gated,$(LP_GATE_RUNS))

lp-gate-released: $(ECO_SRC)/applied
	@$(call lp_file_list,$(ECO_SRC)/rtl,,$(LP_GATE_MONITOR),$(LP_CHECK_ROOT)/gate_released/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/gate_released/files.f,$(LP_CHECK_ROOT)/gate_released,$(LP_GATE_RUNS))

$(LP_CHECK_ROOT)/fault_open/rtl/child_buffet.sv: $(ECO_SRC)/applied $(LP_OPEN_FAULT)
	@$(call lp_fault_copy,$(LP_OPEN_FAULT),$(LP_CHECK_ROOT)/fault_open)

lp-gate-open: $(LP_CHECK_ROOT)/fault_open/rtl/child_buffet.sv
	@$(lp_need_defines)
	@$(call lp_file_list,$(LP_CHECK_ROOT)/fault_open/rtl,$(LP_DESIGN_DEFINES),$(LP_GATE_MONITOR),$(LP_CHECK_ROOT)/gate_open/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/gate_open/files.f,$(LP_CHECK_ROOT)/gate_open,$(LP_GATE_RUNS))

lp-bench-open: $(LP_CHECK_ROOT)/fault_open/rtl/child_buffet.sv
	@$(lp_need_defines)
	@$(call lp_file_list,$(LP_CHECK_ROOT)/fault_open/rtl,$(LP_DESIGN_DEFINES),,$(LP_CHECK_ROOT)/bench_open/files.f)
	@$(call lp_run_set,$(LP_CHECK_ROOT)/bench_open/files.f,$(LP_CHECK_ROOT)/bench_open,$(LP_RUNS))

lp_fill_gate = $(PYTHON) scripts/fill_gate.py --folder $(LP_CHECK_ROOT)/gate_$(1) --runs "$(LP_GATE_RUNS)" \
	--instances $(LP_CHILDREN) --expect $(2) --label "$(3)"

lp-fill-gate: lp-gate-gated
	@$(call lp_fill_gate,gated,pass,release 1.4)

# Passes only when the check fails on release 1.3 and on the fault, and the fault passes every bench run
lp-fill-gate-demo: lp-gate-released lp-gate-open lp-bench-open
	@status=0; \
	$(call lp_fill_gate,released,fail,release 1.3) || status=1; \
	$(call lp_fill_gate,open,fail,$(basename $(notdir $(LP_OPEN_FAULT)))) || status=1; \
	runs=$$(grep -c '^PASS' $(LP_CHECK_ROOT)/bench_open/summary.txt 2>/dev/null); runs=$${runs:-0}; \
	if grep -q '^FAIL' $(LP_CHECK_ROOT)/bench_open/summary.txt || [ "$$runs" -ne $(words $(LP_RUNS)) ]; then \
		echo "bench on $(notdir $(LP_OPEN_FAULT)): FAIL, $$runs of $(words $(LP_RUNS)) runs pass"; status=1; \
	else echo "bench on $(notdir $(LP_OPEN_FAULT)): PASS, $$runs of $(words $(LP_RUNS)) runs pass"; fi; \
	if [ $$status -eq 0 ]; then echo "lp-fill-gate-demo: PASS, the toggle check fails on release 1.3 and on the open gate, which the bench passes"; \
	else echo "lp-fill-gate-demo: FAIL"; exit 1; fi

# READS ACROSS A CORE RESET
# A bench of its own at the top's ports: reads of MODE with the core reset pin falling at each of
# the 30 clk edges before ctrl_ack, at the functional clocks and three ctrl_clk phases. A read whose
# pin fell at or after the ctrl_clk edge two before ctrl_ack must return the value read.
LP_READ_RESET_BENCH := tb/ctrl_read_reset_tb.sv
LP_READ_RESET_TOP := ctrl_read_reset_tb
LP_READ_RESET_PHASES := 0.3 1.25 3.7

# $(call lp_read_reset_list,RTL_DIR,LIST): the design's defines and files taken from RTL_DIR, the
# simulation models and the bench
lp_read_reset_list = mkdir -p $(dir $(2)) && \
	printf '%s\n' $(LP_DESIGN_DEFINES) $(patsubst $(ECO_SRC)/rtl/%,$(1)/%,$(LP_DESIGN_FILES)) \
		$(filter-out $(LP_DESIGN_FILES),$(sort $(wildcard $(ECO_SRC)/sim/*.sv))) $(LP_READ_RESET_BENCH) > $(2) && \
	{ grep -q -x -F '$(1)/ctrl_port.sv' $(2) || { echo "$(2): no $(1)/ctrl_port.sv"; exit 1; }; }

# $(call lp_read_reset_runs,FILE_LIST,DIR): one run a phase, each judged into DIR/summary.txt
lp_read_reset_runs = rm -f $(2)/summary.txt $(2)/*.log; \
	$(foreach phase,$(LP_READ_RESET_PHASES),\
	  $(call bench_run,$(LP_CHECK_CPUS) $(call simulate,$(1),$(LP_READ_RESET_TOP),+ctrl_phase_ns=$(phase) +period_ns=$(BENCH_PERIOD_NS)) < /dev/null,$(2)/phase_$(phase).log,phase_$(phase),$(2)/summary.txt);) \
	test -s $(2)/summary.txt

lp-read-reset-runs: $(ECO_SRC)/applied
	@$(lp_need_defines)
	@$(call lp_read_reset_list,$(ECO_SRC)/rtl,$(LP_CHECK_ROOT)/read_reset/files.f)
	@$(call lp_read_reset_runs,$(LP_CHECK_ROOT)/read_reset/files.f,$(LP_CHECK_ROOT)/read_reset)

# Passes only when a run passes at every phase
lp-read-reset: lp-read-reset-runs
	@runs=$$(grep -c '^PASS' $(LP_CHECK_ROOT)/read_reset/summary.txt); \
	if grep -q '^FAIL' $(LP_CHECK_ROOT)/read_reset/summary.txt || [ "$$runs" -ne $(words $(LP_READ_RESET_PHASES)) ]; then \
		echo "lp-read-reset: FAIL, $$runs of $(words $(LP_READ_RESET_PHASES)) phases pass"; exit 1; fi; \
	echo "lp-read-reset: PASS, $$runs of $(words $(LP_READ_RESET_PHASES)) phases pass"; \
	grep -h '^FIGURE' $(LP_CHECK_ROOT)/read_reset/phase_*.log

# The same runs on the gated RTL with the read-data hold register loading outside the access cycle
$(LP_CHECK_ROOT)/fault_read_hold/rtl/ctrl_port.sv: $(ECO_SRC)/applied $(LP_READ_HOLD_FAULT)
	@$(call lp_fault_copy,$(LP_READ_HOLD_FAULT),$(LP_CHECK_ROOT)/fault_read_hold)

lp-read-reset-fault-runs: $(LP_CHECK_ROOT)/fault_read_hold/rtl/ctrl_port.sv
	@$(lp_need_defines)
	@$(call lp_read_reset_list,$(LP_CHECK_ROOT)/fault_read_hold/rtl,$(LP_CHECK_ROOT)/read_reset_fault/files.f)
	@$(call lp_read_reset_runs,$(LP_CHECK_ROOT)/read_reset_fault/files.f,$(LP_CHECK_ROOT)/read_reset_fault)

# Passes only when the run fails at every phase on a read performed before the reset
lp-read-reset-demo: lp-read-reset-fault-runs
	@status=0; \
	for phase in $(LP_READ_RESET_PHASES); do \
		log=$(LP_CHECK_ROOT)/read_reset_fault/phase_$$phase.log; \
		if grep -q "^FAIL phase_$$phase " $(LP_CHECK_ROOT)/read_reset_fault/summary.txt && \
			grep -q 'read performed by the core before the core reset returned' $$log; then \
			echo "phase $$phase: the run fails, $$(grep -c 'read performed by the core before the core reset returned' $$log) reads"; \
		else echo "phase $$phase: the run did not fail at a read performed before the core reset"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "lp-read-reset-demo: PASS, the bench fails on $(notdir $(LP_READ_HOLD_FAULT)) at every phase"; \
	else echo "lp-read-reset-demo: FAIL"; exit 1; fi
