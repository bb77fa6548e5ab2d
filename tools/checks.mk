# FLAT TIMING
# $(call flat_timing,CORNER,OUT_DIR,TOP_SPEF): both levels' final netlists timed as one design at
# one corner (SS or FF), the report in OUT_DIR/flat_timing_CORNER.rpt. A failed run leaves no report.
flat_timing = FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_TOP_SPEF=$(3) FLOW_ROOT=$(FLOW_ROOT) \
	$(PNR) -no_splash -threads $(PNR_THREADS) -exit flow/flat_timing.tcl > $(2)/flat_timing_$(1).log 2>&1 \
	|| { rm -f $(2)/flat_timing_$(1).rpt; tail -20 $(2)/flat_timing_$(1).log | cut -c1-300; exit 1; }

# CLOCK BRANCHES
# $(call clock_branches,CORNER,OUT_DIR,TOP_SPEF): the flat session of flat_timing, reporting each
# clock branch's cell and wire delay, the tiles' lag behind the port reference and the worst paths
# between the levels in OUT_DIR/clock_branches_CORNER.rpt. A failed run leaves no report.
clock_branches = FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_TOP_SPEF=$(3) FLOW_ROOT=$(FLOW_ROOT) \
	$(PNR) -no_splash -threads $(PNR_THREADS) -exit flow/clock_branches.tcl > $(2)/clock_branches_$(1).log 2>&1 \
	|| { rm -f $(2)/clock_branches_$(1).rpt; tail -20 $(2)/clock_branches_$(1).log | cut -c1-300; exit 1; }
