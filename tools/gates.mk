# GATE-LEVEL RUNS OF THE WHOLE HIERARCHY
# The simulator's command for verify/gates.mk: one bench run on netlists and the kit's cell models,
# without their timing (zero delay), as the scan-shift check runs them.
ifndef SIM
include tools/tools.mk
endif

GATES_THREADS ?= 4
GATES_TIMEOUT ?= 1200

# $(call gates_simulate,FILE_LIST,TOP,PLUSARGS,DIR,NAME): runs into DIR/NAME.log and leaves the exit
# status in DIR/NAME.status (124 or 137 for a run stopped after GATES_TIMEOUT seconds) and the wall
# time in DIR/NAME.time. Nothing runs without the file list, so its run has no log.
define gates_simulate
rm -f $(4)/$(5).log $(4)/$(5).status $(4)/$(5).time; \
if [ -f $(1) ]; then \
	start=$$(date +%s.%N); \
	timeout --kill-after=30 $(GATES_TIMEOUT) $(call simulate,$(1),$(2),-nospecify --threads $(GATES_THREADS) \
		--build-threads $(GATES_THREADS) $(3)) > $(4)/$(5).log 2>&1; \
	echo $$? > $(4)/$(5).status; \
	end=$$(date +%s.%N); \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "%.1f\n", e - s }' > $(4)/$(5).time; \
fi
endef
