# RESPIN OF THE TOP
# Release 1.1's RTL (the released RTL with the control flush applied, synthesized as the ECO's
# netlist) placed and routed again from the floorplan, with its own clock tree settings and spare
# cells. The released top and the ECO top keep their own folders.
RESPIN := operand_buffet_respin
RESPIN_FLOW := $(FLOW_ROOT)/$(RESPIN)

flow_netlist_$(RESPIN) := $(ECO_FLOW)/synth/operand_buffet.v
flow_settings_$(RESPIN) := flow/operand_buffet/settings.tcl flow/$(RESPIN)/settings.tcl
flow_clock_tree_$(RESPIN) := flow/operand_buffet/clock_tree.tcl
flow_place_more_$(RESPIN) := flow/spare_cells.tcl
flow_sdc_$(RESPIN) := constraints/operand_buffet_func.sdc
flow_top_$(RESPIN) := operand_buffet
flow_blocks_$(RESPIN) := $(TILE_VIEWS)
flow_lefs_$(RESPIN) := $(flow_lefs_operand_buffet) $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
flow_gds_cells_$(RESPIN) := $(flow_gds_cells_operand_buffet) $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
flow_gds_empty_$(RESPIN) := $(flow_gds_empty_operand_buffet)

$(foreach stage,$(FLOW_STAGES),\
	$(eval flow_env_$(RESPIN)_$(stage) := $(call flow_env,$(RESPIN),$(call flow_start_$(stage),$(RESPIN)),$(flow_corners_$(stage))))\
	$(eval $(call flow_stage_rules,$(RESPIN),$(stage))))
$(eval $(call flow_gds_rules,$(RESPIN)))
$(foreach stage,place final,$(eval $(call flow_picture_rules,$(RESPIN),$(stage))))

.PHONY: respin-flow
respin-flow: $(RESPIN_FLOW)/final.gds $(RESPIN_FLOW)/final.png

# PE INPUT WINDOW
.PHONY: respin-pe-report
respin-pe-report: $(RESPIN_FLOW)/final.odb
	$(foreach mode,func shift,$(foreach corner,slow fast,FLOW_MODE=$(mode) $(call flow_env,$(RESPIN),$<,$(corner)) \
		$(call layout,flow/pe_report.tcl,$(RESPIN_FLOW)/pe_report_$(mode)_$(corner).log) &&)) true
	@grep -h "^PE_REPORT\|^PE_WINDOW" $(RESPIN_FLOW)/pe_report_*.log
