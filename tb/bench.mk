# TESTBENCH
BENCH_DIR := build/bench
BENCH_TOP := operand_buffet_tb
BENCH_SOURCES := tb/operand_buffet_tb.sv
BENCH_PERIOD_NS := 0.6896
BENCH_RUNS := workload masks rows drain_stall unicast_window core_reset ctrl_reset ctrl_core_reset march march_fault modes random
BENCH_DEPTH12_RUNS := workload

# Plus arguments of one run, the clock period last as sign-off passes it
BENCH_FAULT_ARGS := +stuck_instance=u_sram_5 +stuck_word=171 +stuck_bit=77 +stuck_value=1 \
	+stuck_instance_b=u_sram_6 +stuck_word_b=84 +stuck_bit_b=70 +stuck_value_b=0 +stuck_each=1
bench_args = +test=$(1) $(if $(filter random,$(1)),+seed=1) $(if $(filter march_fault,$(1)),$(BENCH_FAULT_ARGS)) \
	+period_ns=$(BENCH_PERIOD_NS)

# Design files in compile order, with the simulation models the list lacks
BENCH_DESIGN = $(shell if [ -f design.json ]; then \
	python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
	else echo rtl/buffet_pkg.sv $(filter-out rtl/buffet_pkg.sv,$(sort $(wildcard rtl/*.sv))); fi)
BENCH_FILES = $(BENCH_DESIGN) $(filter-out $(BENCH_DESIGN),$(sort $(wildcard sim/*.sv))) $(BENCH_SOURCES)

# $(call bench_run,COMMAND,LOG,NAME,SUMMARY)
# A run passes when it exits 0, its last line before the simulator's own report
# is BENCH PASS, and no line reports a bench failure, an error or an assertion.
define bench_run
start=$$(date +%s.%N); \
$(1) > $(2) 2>&1; status=$$?; \
end=$$(date +%s.%N); \
last=$$(grep -v '^- ' $(2) | tail -n 1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q -i -E 'BENCH FAIL|^%Error|^ERROR|assertion failed|assert.*fail' $(2); then verdict=PASS; \
else verdict=FAIL; fi; \
awk -v v=$$verdict -v n=$(3) -v s=$$start -v e=$$end -v l=$(2) 'BEGIN { printf "%s %-16s %5.1f s  %s\n", v, n, e - s, l }' | tee -a $(4)
endef

.PHONY: bench bench-verilator bench-filelists

bench-filelists:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@{ echo "+define+CHILD_DEPTH_ENTRIES=12"; printf '%s\n' $(BENCH_FILES); } > $(BENCH_DIR)/files_depth12.f

# SIMULATOR
bench: bench-filelists
	@rm -f $(BENCH_DIR)/sim_summary.txt
	@$(foreach run,$(BENCH_RUNS),\
	  $(call bench_run,$(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(call bench_args,$(run))),$(BENCH_DIR)/sim_$(run).log,$(run),$(BENCH_DIR)/sim_summary.txt);)
	@$(foreach run,$(BENCH_DEPTH12_RUNS),\
	  $(call bench_run,$(call simulate,$(BENCH_DIR)/files_depth12.f,$(BENCH_TOP),$(call bench_args,$(run))),$(BENCH_DIR)/sim_depth12_$(run).log,depth12_$(run),$(BENCH_DIR)/sim_summary.txt);)
	@! grep -q '^FAIL' $(BENCH_DIR)/sim_summary.txt

# VERILATOR
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module $(BENCH_TOP)

$(BENCH_DIR)/verilator/Vbench: $(BENCH_FILES) | bench-filelists
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -f $(BENCH_DIR)/files.f -Mdir $(BENCH_DIR)/verilator -o Vbench \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator_build.log; exit 1; }

$(BENCH_DIR)/verilator_depth12/Vbench: $(BENCH_FILES) | bench-filelists
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -f $(BENCH_DIR)/files_depth12.f -Mdir $(BENCH_DIR)/verilator_depth12 -o Vbench \
	  > $(BENCH_DIR)/verilator_depth12_build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator_depth12_build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/Vbench $(BENCH_DIR)/verilator_depth12/Vbench
	@rm -f $(BENCH_DIR)/verilator_summary.txt
	@$(foreach run,$(BENCH_RUNS),\
	  $(call bench_run,$(BENCH_DIR)/verilator/Vbench $(call bench_args,$(run)),$(BENCH_DIR)/verilator_$(run).log,$(run),$(BENCH_DIR)/verilator_summary.txt);)
	@$(foreach run,$(BENCH_DEPTH12_RUNS),\
	  $(call bench_run,$(BENCH_DIR)/verilator_depth12/Vbench $(call bench_args,$(run)),$(BENCH_DIR)/verilator_depth12_$(run).log,depth12_$(run),$(BENCH_DIR)/verilator_summary.txt);)
	@! grep -q '^FAIL' $(BENCH_DIR)/verilator_summary.txt
