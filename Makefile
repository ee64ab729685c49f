ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
export BUILD ?= $(ROOT)/build

# RELEASE TOP
# The top that is handed off, timed flat and budgeted: the metal-only ECO's
# (flow/lockhart_nlc_eco), on the routed top that the tree builds.
RELEASE_TOP ?= lockhart_nlc_eco
release_level = $(if $(filter lockhart_nlc,$(1)),$(RELEASE_TOP),$(1))
release_results = $(call orfs_results,$(call release_level,$(1)))
release_signoff = $(subst lockhart_nlc_slot,lockhart_nlc-slot,$(subst lockhart_nlc_eco,lockhart_nlc-eco,$(call release_level,$(1))))

.DEFAULT_GOAL := help

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/common/common.mk
include $(ROOT)/flow/common/levels.mk
include $(sort $(wildcard $(ROOT)/flow/*/level.mk))
include $(ROOT)/scripts/checks/checks.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/scripts/budgets/budgets.mk
include $(ROOT)/tests/resets/resets.mk
include $(ROOT)/flow/lockhart_nlc_eco/checks.mk
include $(ROOT)/flow/lockhart_nlc_slot/checks.mk
include $(ROOT)/tests/eco/eco.mk
include $(ROOT)/scripts/power/power.mk
include $(ROOT)/scripts/docs/docs.mk
include $(ROOT)/scripts/timing/timing.mk

help:
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-check LEVEL-equiv ci-flow test-flow test-route-gate"
	@echo "levels: $(LEVELS)"

synth: $(addsuffix -synth,$(LEVELS))

# CI
# Synthesis of every level, the placed slice, its checks and its equivalence.
ci-flow: synth band_slice-place band_slice-check band_slice-equiv test-flow test-route-gate

.PHONY: help synth ci-flow

# CHECKS OF THE CHECKS
# The floorplan check must fail a known bad slice.
test-flow:
	BUILD=$(BUILD) bash $(ROOT)/tests/floorplan/run.sh

# The route gate must stop on overflow and on a missing or unreadable
# overflow figure, and pass clean routes.
test-route-gate:
	BUILD=$(BUILD) bash $(ROOT)/tests/route_gate/run.sh

.PHONY: test-flow test-route-gate

# CONTINUOUS INTEGRATION
# Function checks of every level and of the ECO side by side, then the
# placed slice with its checks and proof, the project's own checks, and the
# early constraint runs.
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_LEVELS := band_slice adaptation lockhart_nlc
# The ECO's configuration reads its design and bench from the patched copy.
CI_FUNCTION := $(CI_LEVELS) lockhart_nlc-eco

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*-function -j 4

ci-function-lockhart_nlc-eco: lockhart_nlc_eco-source

ci-function:
	$(MAKE) -j 4 $(addprefix ci-function-,$(CI_FUNCTION))

ci-early-band_slice: band_slice-place
	$(SIGNOFF) run signoff/band_slice.toml --early $(call orfs_results,band_slice)/3_place.def --out $(CI_OUT)/band_slice-early -j 4

ci-early-adaptation: adaptation-synth
	$(SIGNOFF) run signoff/adaptation.toml --early $(BUILD)/adaptation/synth/netlist.v --out $(CI_OUT)/adaptation-early -j 4

ci-early-lockhart_nlc: lockhart_nlc-synth
	$(SIGNOFF) run signoff/lockhart_nlc.toml --early $(BUILD)/lockhart_nlc/synth/netlist.v --out $(CI_OUT)/lockhart_nlc-early -j 4

# The slot derivative lays out the top's netlist, so its early run reads it.
ci-early-lockhart_nlc-slot: lockhart_nlc-synth
	$(SIGNOFF) run signoff/lockhart_nlc-slot.toml --early $(BUILD)/lockhart_nlc/synth/netlist.v --out $(CI_OUT)/lockhart_nlc-slot-early -j 4

ci-checks: ci-cases eco-cases test-checks lockhart_nlc-xcheck band_slice-scancheck test-resets-all \
  test-clip-saturate test-port-margins test-grade-figures test-metal-fix test-slot-outline test-clock-spacing

# The committed cases must be what the reference model writes now.
ci-cases:
	rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)
	$(PYTHON) model/generate_cases.py --out $(CI_OUT)/cases > $(CI_OUT)/cases.log
	diff -r -q $(CI_OUT)/cases tests/cases

ci: ci-function ci-flow ci-checks
	$(MAKE) -j 4 $(addprefix ci-early-,$(CI_LEVELS) lockhart_nlc-slot)

.PHONY: ci ci-function ci-checks ci-cases

# README PICTURE
# The routed release top, with the partitions as their abstracts, drawn small.
readme-image:
	@mkdir -p $(BUILD)/lockhart_nlc/checks
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/runtime \
	LEFS="$(LEFS) $(lockhart_nlc_PARTITION_LEFS)" \
	DEF=$(call release_results,lockhart_nlc)/6_final.def IMAGE=$(BUILD)/lockhart_nlc/checks/routed.png \
	timeout 300 openroad -exit -no_splash $(ROOT)/flow/common/layout_image.tcl > $(BUILD)/lockhart_nlc/checks/routed_image.log 2>&1
	convert $(BUILD)/lockhart_nlc/checks/routed.png -resize 640x640 $(ROOT)/doc/images/lockhart_nlc.png

.PHONY: readme-image

# FULL SIGN-OFF
# Every level from its RTL to GDS and views, the metal ECO on the routed
# top, the sign-off command at every level and on the ECO (partitions first,
# into build/signoff/ where the tops' levels checks find their verdicts),
# then the project's own scripts and the record of their results. Every step
# runs, and the target fails at the end if any of them failed.
SIGNOFF_LEVELS := band_slice adaptation lockhart_nlc
SIGNOFF_SCRIPTS := frozen-digests bumps-check flat-timing flat-clock test-flat test-checks test-flow \
  lockhart_nlc-xcheck lockhart_nlc-xcheck-gates lockhart_nlc_eco-xcheck lockhart_nlc_eco-xcheck-gates \
  $(addsuffix -scancheck,$(SIGNOFF_LEVELS) lockhart_nlc_eco) $(addsuffix -figures,$(SIGNOFF_LEVELS) lockhart_nlc_eco) \
  $(addsuffix -spares,$(SIGNOFF_LEVELS) lockhart_nlc_eco) band_slice-equiv budgets test-port-margins test-power \
  eco-cases test-clip-saturate

# The ECO's configuration also reads the patched copy's synthesized netlist,
# which no layout step of the ECO asks for.
signoff-layouts: $(addsuffix -handoff,$(SIGNOFF_LEVELS) lockhart_nlc_eco lockhart_nlc_slot) lockhart_nlc_eco-log lockhart_nlc_eco-synth

# The committed bump list must be the one that the top's grid step wrote,
# and the one that the release top carries.
bumps-check:
	tail -n +2 signoff/lockhart_nlc_bumps.toml | diff - $(call orfs_results,lockhart_nlc)/power_sources.toml
	tail -n +2 signoff/lockhart_nlc_bumps.toml | diff - $(call release_results,lockhart_nlc)/power_sources.toml

.PHONY: bumps-check

# The partitions are signed off side by side, then the top and the ECO side
# by side with the slot derivative, whose levels checks read the partitions'
# verdicts. The slot's own checks have a record of their own. RELEASE=1
# applies the release bars. Each run's output goes to SIGNOFF_LOGS, since a
# run empties its own folder first.
SIGNOFF_PARTITIONS := band_slice adaptation
SIGNOFF_THREADS ?= 6
SIGNOFF_LOGS = $(BUILD)/signoff-logs
SIGNOFF_FLAGS ?= $(if $(filter 1,$(RELEASE)),--release)

signoff-level-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff $*: started $$(date -u +%H:%M:%S)"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	status=$$?; tail -n 1 $(SIGNOFF_LOGS)/$*.log; echo "signoff $*: exit $$status at $$(date -u +%H:%M:%S)"; \
	exit $$status

signoff: signoff-layouts views
	@failed=""; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-level-,$(SIGNOFF_PARTITIONS)) || failed="$$failed partitions"; \
	$(MAKE) --no-print-directory -k -j 3 signoff-level-lockhart_nlc signoff-level-lockhart_nlc-eco \
	  signoff-level-lockhart_nlc-slot || failed="$$failed tops"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed signoff-scripts"; \
	$(MAKE) --no-print-directory lockhart_nlc_slot-signoff-scripts || failed="$$failed slot-signoff-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Each script's output and exit status go to CHECKS_LOGS, and the record of
# the checks is written from them and from the reports last of all.
CHECKS_LOGS = $(CHECKS_BUILD)/logs
CHECKS_RECORD ?= $(ROOT)/runs/checks.rst

signoff-scripts:
	@failed=""; rm -rf $(CHECKS_LOGS); mkdir -p $(CHECKS_LOGS); touch $(CHECKS_LOGS)/started; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target > $(CHECKS_LOGS)/$$target.log 2>&1; status=$$?; \
	  cat $(CHECKS_LOGS)/$$target.log; echo "exit $$status" >> $(CHECKS_LOGS)/$$target.log; \
	  [ $$status -eq 0 ] || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory checks-record || failed="$$failed checks-record"; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi

# RECORD OF THE CHECKS
# Fails on a failed check, and on a log or report that is missing, older
# than the run's start or unreadable, so a check that could not run never
# shows as passed.
checks-record:
	@$(PYTHON) $(ROOT)/scripts/checks/record.py --root $(ROOT) --build $(BUILD) --logs $(CHECKS_LOGS) \
	  --checks $(CHECKS_BUILD) --flat $(FLAT_OUT) --timing-runs $(FLAT_TIMING_RUNS) \
	  --clock-runs $(FLAT_CLOCK_RUNS) --budgets $(BUDGET_OUT)/budgets.rpt --targets $(SIGNOFF_SCRIPTS) --out $(CHECKS_RECORD)

.PHONY: signoff signoff-layouts signoff-scripts checks-record

# RELEASE FIGURES
# The integration notes include a table written from the sign-off runs, the
# flat clock run, the chip's abstract and the hand-off constraints of one
# build. RELEASE_RUN names that run in the table. Both tops' sign-off runs
# are read, the one that the tree builds and the release top.
RELEASE_RUN ?= the build in $(BUILD)

release-figures:
	$(PYTHON) $(ROOT)/scripts/docs/release_figures.py --signoff $(BUILD)/signoff --flat $(FLAT_OUT) \
	  --lef $(HANDOFF_DIR)/lockhart_nlc/lockhart_nlc.lef --references $(BUILD)/handoff_sdc/references.tsv \
	  --release-top $(call release_signoff,lockhart_nlc) --run "$(RELEASE_RUN)" --out $(ROOT)/doc/release_figures.rst

.PHONY: release-figures

# The five worst setup and hold ends of each level, mode and corner, from
# the sign-off runs in BUILD, as an excerpt for the run records.
worst-paths:
	$(PYTHON) $(ROOT)/scripts/docs/worst_paths.py --signoff $(BUILD)/signoff --run "$(RELEASE_RUN)" \
	  --release-top $(call release_signoff,lockhart_nlc) --out $(ROOT)/runs/excerpts/worst-paths.txt

.PHONY: worst-paths
