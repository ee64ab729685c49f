# CHECKS OF THE SLOT DERIVATIVE
# The top's own checks on the slot's layout, with the partitions as the tree
# builds them, and the slot's outline. The RTL is the L top's, so its reset
# check on the RTL is the L top's own.
SLOT_LEVEL := lockhart_nlc_slot
SLOT_RESULTS = $(call orfs_results,$(SLOT_LEVEL))
SLOT_DEF = $(call latest_def,$(SLOT_LEVEL))
SLOT_SCAN_NETLISTS = $(SLOT_RESULTS)/6_final.v $(foreach level,band_slice adaptation,$(call latest_netlist,$(level)))

lockhart_nlc_slot-xcheck-gates: check-tools $(CHECK_CELLS)
	@echo "xcheck on $(SLOT_SCAN_NETLISTS)"
	@$(call xcheck_command,$(CHECKS_BUILD)/$(SLOT_LEVEL)/xcheck_gates,$(SLOT_SCAN_NETLISTS) $(CHECK_CELLS) $(SIM_MACRO_MODELS),check_gate_sim)

lockhart_nlc_slot-scancheck: check-tools $(CHECK_CELLS)
	@$(call scan_command,$(CHECKS_BUILD)/$(SLOT_LEVEL)/scan,lockhart_nlc,24,$(SLOT_SCAN_NETLISTS))

# Hold buffers and the SLVT share as on the L top. The slot has no plain
# channel wider than the link channel, and the east column is the top's
# logic region, so the channel figure is left to the outline check.
lockhart_nlc_slot-figures:
	@$(call figures_command,$(CHECKS_BUILD)/$(SLOT_LEVEL)/figures.rpt, \
	  $(LEFS) $(lockhart_nlc_PARTITION_LEFS),$(SLOT_DEF),CHECKS="slvt hold" SLVT_MAX_PCT=32 HOLD_MAX_PCT=8)

lockhart_nlc_slot-spares:
	@$(call spares_command,$(CHECKS_BUILD)/$(SLOT_LEVEL)/spares.rpt,$(SLOT_LEVEL), \
	  $(CELL_LEFS) $(lockhart_nlc_PARTITION_LEFS),$(SLOT_DEF),$(lockhart_nlc_SPARE_REACH_UM), \
	  --revision-bits 4)

# The committed bump list must be the one that the slot's grid step wrote.
lockhart_nlc_slot-bumps-check:
	tail -n +2 signoff/lockhart_nlc_slot_bumps.toml | diff - $(SLOT_RESULTS)/power_sources.toml

# OUTLINE
# Exactly 170.0 um wide, at most 430 um tall, partitions unrotated, on the
# placed or routed slot; the planted outlines must fail.
SLOT_OUTLINE_CHECK = $(PYTHON) $(ROOT)/flow/lockhart_nlc_slot/check_outline.py --width 170.0 --max-height 430.0

lockhart_nlc_slot-outline:
	@mkdir -p $(CHECKS_BUILD)/$(SLOT_LEVEL)
	@$(SLOT_OUTLINE_CHECK) --def $(SLOT_DEF) --report $(CHECKS_BUILD)/$(SLOT_LEVEL)/outline.rpt

test-slot-outline:
	@bash $(ROOT)/tests/slot/run.sh "$(SLOT_OUTLINE_CHECK)" $(CHECKS_BUILD)/tests/slot_outline

.PHONY: lockhart_nlc_slot-xcheck-gates lockhart_nlc_slot-scancheck lockhart_nlc_slot-figures \
  lockhart_nlc_slot-spares lockhart_nlc_slot-bumps-check lockhart_nlc_slot-outline test-slot-outline

# FLAT TIMING, BUDGETS AND THE RECORD
# The L top's flat runs, budget report and project check record, on the
# slot as the release top, into the slot's own folders and record.
SLOT_SETTINGS = RELEASE_TOP=$(SLOT_LEVEL) FLAT_OUT=$(BUILD)/$(SLOT_LEVEL)/flat \
  BUDGET_OUT=$(BUILD)/$(SLOT_LEVEL)/budgets
SLOT_SIGNOFF_SCRIPTS := lockhart_nlc_slot-outline test-slot-outline lockhart_nlc_slot-bumps-check \
  flat-timing flat-clock budgets lockhart_nlc_slot-xcheck-gates lockhart_nlc_slot-scancheck \
  lockhart_nlc_slot-figures lockhart_nlc_slot-spares lockhart_nlc_slot-clock-spacing test-clock-spacing
SLOT_CHECKS_RECORD ?= $(ROOT)/runs/checks_slot.rst

lockhart_nlc_slot-flat:
	@$(MAKE) --no-print-directory flat-timing flat-clock $(SLOT_SETTINGS)

lockhart_nlc_slot-budgets:
	@$(MAKE) --no-print-directory budgets $(SLOT_SETTINGS)

lockhart_nlc_slot-signoff-scripts:
	@$(MAKE) --no-print-directory signoff-scripts $(SLOT_SETTINGS) SIGNOFF_SCRIPTS="$(SLOT_SIGNOFF_SCRIPTS)" \
	  CHECKS_LOGS=$(CHECKS_BUILD)/logs_slot CHECKS_RECORD=$(SLOT_CHECKS_RECORD)

# The derivative's hand-off, in a folder of its own.
HANDOFF_SLOT_DIR ?= $(BUILD)/handoff_slot

handoff-slot:
	@$(MAKE) --no-print-directory handoff $(SLOT_SETTINGS) HANDOFF_DIR=$(HANDOFF_SLOT_DIR) \
	  HANDOFF_SDC_OUT=$(BUILD)/handoff_slot_sdc HANDOFF_CHECK_OUT=$(BUILD)/tests/handoff_slot/cases \
	  HANDOFF_TEST_OUT=$(BUILD)/tests/handoff_slot

.PHONY: lockhart_nlc_slot-flat lockhart_nlc_slot-budgets lockhart_nlc_slot-signoff-scripts handoff-slot

# README PICTURE
# The routed slot, with the partitions as their abstracts, drawn small.
readme-image-slot:
	@mkdir -p $(CHECKS_BUILD)/$(SLOT_LEVEL)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/runtime \
	LEFS="$(LEFS) $(lockhart_nlc_PARTITION_LEFS)" DEF=$(SLOT_RESULTS)/6_final.def \
	IMAGE=$(CHECKS_BUILD)/$(SLOT_LEVEL)/routed.png \
	timeout 300 openroad -exit -no_splash $(ROOT)/flow/common/layout_image.tcl > $(CHECKS_BUILD)/$(SLOT_LEVEL)/routed_image.log 2>&1
	convert $(CHECKS_BUILD)/$(SLOT_LEVEL)/routed.png -resize 640x640 $(ROOT)/doc/images/lockhart_nlc_slot.png

.PHONY: readme-image-slot
