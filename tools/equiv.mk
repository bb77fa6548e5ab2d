ifndef SYNTH
include tools/tools.mk
endif

# EQUIVALENCE
# $(call prove_equal,LEVEL,FLOW_DIR,WORK_DIR,CLOCKS,BLACK_BOXES[,RTL_LIST]): the last netlist of
# FLOW_DIR against the RTL, or against the files of RTL_LIST, with a PASS or FAIL line and a
# nonzero exit on anything but a proof
EQUIV_THREADS ?= 8
EQUIV_WALL ?= 3600
prove_equal = EQUIV=$(EQUIV) SYNTH=$(SYNTH) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) EQUIV_RTL_LIST=$(6) \
	tools/equiv/prove.sh $(1) $(2) $(3) "$(4)" "$(5)"

# GATE-LEVEL SIMULATION
# $(call simulate_gates,FILE_LIST,TOP): the kit's cell models run without their timing
simulate_gates = $(call simulate,$(1),$(2),-nospecify)
