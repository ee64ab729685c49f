# CHECKS OF THE PATCHED TOP
# The top's own checks, on the patched copy's RTL and on the ECO's layout,
# with the partitions as the tree builds them. The scan and spare checks of
# the patched top stand beside the other levels' in scripts/checks/checks.mk.
lockhart_nlc_eco-xcheck: check-tools lockhart_nlc_eco-source
	@$(call xcheck_command,$(CHECKS_BUILD)/lockhart_nlc_eco/xcheck_rtl,$(ECO_RTL) $(SIM_MACRO_MODELS) $(SIM_GATE_MODEL),check_sim)

lockhart_nlc_eco-xcheck-gates: check-tools $(CHECK_CELLS)
	@echo "xcheck on $(ECO_RESULTS)/6_final.v $(call latest_netlist,band_slice) $(call latest_netlist,adaptation)"
	@$(call xcheck_command,$(CHECKS_BUILD)/lockhart_nlc_eco/xcheck_gates,$(ECO_RESULTS)/6_final.v \
	  $(call latest_netlist,band_slice) $(call latest_netlist,adaptation) $(CHECK_CELLS) $(SIM_MACRO_MODELS),check_gate_sim)

lockhart_nlc_eco-figures:
	@$(call figures_command,$(CHECKS_BUILD)/lockhart_nlc_eco/figures.rpt, \
	  $(LEFS) $(lockhart_nlc_PARTITION_LEFS),$(ECO_RESULTS)/6_final.def,$(lockhart_nlc_FIGURE_SETTINGS))

.PHONY: lockhart_nlc_eco-xcheck lockhart_nlc_eco-xcheck-gates lockhart_nlc_eco-figures
