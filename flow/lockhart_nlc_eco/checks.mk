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

# DRC WINDOWS
# Sign-off's deck runs on a draw of the die's windows. The report gives the
# ECO's rerouted nets that lie wholly in the windows of the runs in
# DRC_WINDOW_RUNS, taken together in order, and the share of their wire
# length there. A run with --seed N draws other windows. The report fails on
# any input that it cannot read.
DRC_WINDOW_RUNS ?= $(BUILD)/signoff/lockhart_nlc-eco
DRC_WINDOW_REPORT = $(CHECKS_BUILD)/lockhart_nlc_eco/drc_windows.txt

lockhart_nlc_eco-drc-windows:
	@mkdir -p $(dir $(DRC_WINDOW_REPORT))
	@$(PYTHON) $(ECO_FLOW)/drc_windows.py --def $(ECO_RESULTS)/6_final.def --nets $(ECO_NETS_FILE) \
	  $(foreach run,$(DRC_WINDOW_RUNS),--run $(run) --name $(notdir $(run))) > $(DRC_WINDOW_REPORT); \
	status=$$?; cat $(DRC_WINDOW_REPORT); exit $$status

.PHONY: lockhart_nlc_eco-drc-windows
