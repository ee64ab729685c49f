# TIMING BUDGET REPORT
BUDGET_OUT ?= $(BUILD)/lockhart_nlc/budgets
BUDGET_TIMEOUT ?= 600
BUDGET_THREADS ?= 2
BUDGET_JOBS ?= 2
BUDGET_LEVELS := band_slice adaptation
BUDGET_CORNERS := ss ff
BUDGET_MODES := func shift

# The functional mode holds scan_en at 0, so the scan ports are timed in the
# shift mode and every other port in the functional mode.
BUDGET_SHIFT_PORTS := scan_*
budget_ports = $(if $(filter shift,$(1)),$(BUDGET_SHIFT_PORTS),*)
budget_skip = $(if $(filter shift,$(1)),,$(BUDGET_SHIFT_PORTS))

# Clock budgets at SS, target and window in ps
BUDGET_PARTITION_PIN := 290 15
BUDGET_PARTITION_TREE := 190 20
BUDGET_TOP_REGISTERS := 480 35

# Set BUDGET_FLAT_SESSIONS empty to read a flat clock run already in FLAT_OUT.
BUDGET_FLAT_SESSIONS ?= $(addprefix flat-clock-,$(BUDGET_CORNERS))
BUDGET_INPUT_SESSIONS := $(foreach corner,$(BUDGET_CORNERS),$(foreach mode,$(BUDGET_MODES), \
  budget-inputs-$(corner)-$(mode)))
BUDGET_PORT_SESSIONS := $(foreach level,$(BUDGET_LEVELS),$(foreach corner,$(BUDGET_CORNERS), \
  $(foreach mode,$(BUDGET_MODES),budget-ports-$(level)-$(corner)-$(mode))))

# PORT SESSIONS
# budget-ports-LEVEL-CORNER-MODE. Each session starts without its old
# listing, and writes the new one only at its end.
budget_part = $(word $(1),$(subst -, ,$*))

# $(call budget_status,SESSION,LOG), right after the timer's command
budget_status = status=$$?; \
	if [ $$status -eq 124 ]; then echo "budgets: FAIL session $(1) timed out after $(BUDGET_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep 'FAIL' $(2) || tail -5 $(2); exit 1; fi

budget-ports-%:
	@mkdir -p $(BUDGET_OUT)
	@rm -f $(BUDGET_OUT)/ports_$*.txt
	@FLAT_LIBS="$(call flat_libs,$(call budget_part,2))" FLAT_TOP=$(call budget_part,1) \
	FLAT_NETLISTS=$(call orfs_results,$(call budget_part,1))/6_final.v \
	FLAT_SPEFS="$(call budget_part,1) $(call orfs_results,$(call budget_part,1))/6_final.spef" \
	FLAT_SRAM_MASTERS="$($(call budget_part,1)_MACROS)" \
	BUDGET_SDC=$(ROOT)/constraints/$(call budget_part,1)/$(call budget_part,3).sdc \
	BUDGET_TAG="$(call budget_part,2) $(call budget_part,3)" \
	BUDGET_PORTS="$(call budget_ports,$(call budget_part,3))" BUDGET_SKIP="$(call budget_skip,$(call budget_part,3))" \
	BUDGET_OUT=$(BUDGET_OUT)/ports_$*.txt \
	timeout $(BUDGET_TIMEOUT) $(TIMER_EXE) -no_splash -threads $(BUDGET_THREADS) -exit \
	  $(ROOT)/scripts/budgets/port_budgets.tcl > $(BUDGET_OUT)/ports_$*.log 2>&1; \
	$(call budget_status,$*,$(BUDGET_OUT)/ports_$*.log)

# FLAT INPUT SESSIONS
# budget-inputs-CORNER-MODE times the flat design under the top's SDC of the
# mode and lists the arrivals at every partition input pin.
budget-inputs-%:
	@mkdir -p $(BUDGET_OUT)
	@rm -f $(BUDGET_OUT)/inputs_$*.txt
	@FLAT_LIBS="$(call flat_libs,$(call budget_part,1))" FLAT_TOP=lockhart_nlc FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	FLAT_SPEFS="$(FLAT_SPEFS)" FLAT_SRAM_MASTERS="$(FLAT_SRAM_MASTERS)" FLAT_SRAM_DERATE="$(FLAT_SRAM_DERATE)" \
	FLAT_SDC=$(ROOT)/constraints/lockhart_nlc/$(call budget_part,2).sdc \
	BUDGET_TAG="$(call budget_part,1) $(call budget_part,2)" BUDGET_OUT=$(BUDGET_OUT)/inputs_$*.txt \
	timeout $(BUDGET_TIMEOUT) $(TIMER_EXE) -no_splash -threads $(BUDGET_THREADS) -exit \
	  $(ROOT)/scripts/budgets/flat_inputs.tcl > $(BUDGET_OUT)/inputs_$*.log 2>&1; \
	$(call budget_status,inputs-$*,$(BUDGET_OUT)/inputs_$*.log)

# REPORT
# The sessions run with -k, so the report is written even when one of them
# fails, and names the listing that it lacks. The flat input listings are
# judged with the latest arrival at SS and the earliest at FF, the scan
# inputs in the shift mode and every other input in the functional mode.
BUDGET_REPORT = $(PYTHON) $(ROOT)/scripts/budgets/budget_report.py --build $(BUILD) \
  --levels $(foreach level,$(BUDGET_LEVELS),$(level)=$(ROOT)/signoff/$(level).toml) \
  --sessions $(BUDGET_OUT) --flat $(FLAT_OUT) \
  --top-netlist $(call release_results,lockhart_nlc)/6_final.v \
  --corners $(BUDGET_CORNERS) --modes $(BUDGET_MODES) --clock-corner ss \
  --partition-pin $(BUDGET_PARTITION_PIN) --partition-tree $(BUDGET_PARTITION_TREE) \
  --top-registers $(BUDGET_TOP_REGISTERS) --sram-clock-pins $(FLAT_SRAM_CLOCK_PINS) \
  --input-corners ss ff --input-modes $(BUDGET_MODES) --shift-ports $(foreach pattern,$(BUDGET_SHIFT_PORTS),'$(pattern)')

budgets:
	@mkdir -p $(BUDGET_OUT)
	@$(MAKE) --no-print-directory -k -j $(BUDGET_JOBS) $(BUDGET_FLAT_SESSIONS) $(BUDGET_INPUT_SESSIONS) \
	  $(BUDGET_PORT_SESSIONS); \
	sessions=$$?; \
	$(BUDGET_REPORT) --report $(BUDGET_OUT)/budgets.rpt; \
	report=$$?; \
	if [ $$sessions -ne 0 ]; then echo "FAIL budgets: a timing session failed, see $(BUDGET_OUT) and $(FLAT_OUT)"; exit 1; fi; \
	exit $$report

# INPUT MARGINS OF THE BUDGETS NOTE
# doc/budgets.rst includes this table, written from the report of an
# earlier make budgets, which must have passed.
BUDGET_MARGINS ?= $(ROOT)/doc/budget_margins.rst

budget-margins:
	@$(PYTHON) $(ROOT)/scripts/budgets/budget_margins.py --report $(BUDGET_OUT)/budgets.rpt --build $(BUILD) \
	  --modes $(BUDGET_MODES) --out $(BUDGET_MARGINS)

# The report must fail a doctored sinks listing, clock summary, port listing
# and flat input listing, a lost SRAM clock pin and a missing session.
BUDGET_TEST_OUT ?= $(BUILD)/tests/budgets

test-budgets:
	BUILD=$(BUILD) ROOT=$(ROOT) BUDGET_TEST_OUT=$(BUDGET_TEST_OUT) bash $(ROOT)/tests/budgets/run.sh

# The table must not be written from a missing, failed, cut or unparsed
# report, nor from one without the scan rows.
BUDGET_MARGINS_TEST_OUT ?= $(BUILD)/tests/budget_margins

test-budget-margins:
	BUILD=$(BUILD) ROOT=$(ROOT) BUDGET_MARGINS_TEST_OUT=$(BUDGET_MARGINS_TEST_OUT) \
	  bash $(ROOT)/tests/budgets/margins.sh

.PHONY: budgets budget-margins test-budgets test-budget-margins
