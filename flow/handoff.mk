# CHIP HAND-OFF
# The top that the hand-off carries is the release top, RELEASE_TOP, with
# the partitions as the tree builds them.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := band_slice adaptation lockhart_nlc
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_BUDGETS ?= $(or $(BUDGET_OUT),$(BUILD)/lockhart_nlc/budgets)/budgets.rpt

# PARASITICS
# The sign-off command's extraction by default, so sign-off must have run at
# every level. The shipped SDCs are checked against sign-off's port slacks,
# which the flow's final extraction missed by 4 to 21 ps on the release.
# HANDOFF_PARASITICS = flow takes the flow's extraction instead, which the
# Liberty views and the flat reports were computed on. The kit has one set of
# extraction rules, so every corner gets the same file.
HANDOFF_PARASITICS ?= signoff
signoff_corner = $(subst s,S,$(subst f,F,$(1)))
handoff_spef = $(if $(filter signoff,$(HANDOFF_PARASITICS)), \
  $(BUILD)/signoff/$(call release_signoff,$(1))/parasitics/$(call signoff_corner,$(2)).spef, \
  $(call release_results,$(1))/6_final.spef)
handoff_spef_target = $(if $(filter signoff,$(HANDOFF_PARASITICS)),signoff,$(call release_level,$(1))-final)

# VIEWS
# The abstracts and timing views at SS and FF that are committed under
# views/, written from the routed levels with a first line of the project's.
# The top's LEF is the chip abstract with the notch open, not the closed one
# of its views. The ECO's views, under lockhart_nlc_eco, are those of the
# patched top, which the hand-off takes. Sign-off compares the committed
# files with these, so make signoff writes them before its runs.
BUILT_VIEWS := $(BUILD)/views
# The slot derivative is a rectangle, so its chip abstract is the closed
# LEF of its own views.
COMMITTED_VIEW_LEVELS := band_slice adaptation lockhart_nlc lockhart_nlc_eco lockhart_nlc_slot
VIEW_LEVELS := $(COMMITTED_VIEW_LEVELS)
COMMITTED_VIEW_CORNERS := ss ff
view_cell = $(patsubst lockhart_nlc_slot,lockhart_nlc,$(patsubst lockhart_nlc_eco,lockhart_nlc,$(1)))
view_lef = $(if $(filter lockhart_nlc,$(1)),$(TOP_ABSTRACT),$(if $(filter lockhart_nlc_eco,$(1)),$(ECO_ABSTRACT),$(BUILD)/$(1)/views/$(call view_cell,$(1)).lef))
view_title = $(if $(filter lockhart_nlc_eco,$(1)),lockhart_nlc of the metal ECO,$(if $(filter lockhart_nlc_slot,$(1)),lockhart_nlc of the slot derivative,$(1)))
corner_name = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,$(1)))

views: $(addsuffix -handoff,$(VIEW_LEVELS)) lockhart_nlc-abstract lockhart_nlc_eco-abstract
	@$(foreach level,$(VIEW_LEVELS), \
	  $(PYTHON) $(ROOT)/flow/write_view.py --source $(call view_lef,$(level)) \
	    --output $(BUILT_VIEWS)/$(level)/$(call view_cell,$(level)).lef \
	    --title "Abstract of the routed $(call view_title,$(level)), written by make views; do not edit." && \
	  $(foreach corner,$(COMMITTED_VIEW_CORNERS), \
	    $(PYTHON) $(ROOT)/flow/write_view.py --source $(BUILD)/$(level)/views/$(call view_cell,$(level))_$(corner).lib \
	      --output $(BUILT_VIEWS)/$(level)/$(call view_cell,$(level))_$(corner).lib \
	      --title "Timing view of the routed $(call view_title,$(level)) at $(call corner_name,$(corner)), written by make views; do not edit." &&)) true
	@echo "views: $$(ls $(BUILT_VIEWS)/*/* | wc -l) files in $(BUILT_VIEWS)"

# After a layout change, the new views are copied into the repository and
# committed with it.
views-update: views
	@$(foreach level,$(COMMITTED_VIEW_LEVELS),mkdir -p $(ROOT)/views/$(level) && \
	  cp $(BUILT_VIEWS)/$(level)/* $(ROOT)/views/$(level)/ &&) true

.PHONY: views views-update

# STAND-ALONE CONSTRAINTS
# The project's SDCs source the sign-off command's SDC helper, which picks
# the reference pin of the port budgets from whatever design is loaded.
# Sign-off times one corner a session, so its pin differs between SS and FF.
# The hand-off SDC of each level, mode and corner has that corner's pin
# written in instead, found on the shipped netlist and extraction.
#
# The sink sessions run in OpenSTA, the timer of sign-off. The layout tool's
# timer put register clock arrivals up to 0.06 ps from sign-off's, where the
# partitions' sinks lie about 0.001 ps apart near the mean, and it picked
# another pin than sign-off at every partition corner of the release.
HANDOFF_SDC_OUT ?= $(BUILD)/handoff_sdc
HANDOFF_CONSTRAINTS ?= $(ROOT)/constraints
HANDOFF_SDC_TIMER ?= sta
HANDOFF_SDC_TIMEOUT ?= 600
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC_JOBS ?= 2
HANDOFF_PARTITIONS := band_slice adaptation
handoff_cell_libs = $(if $(filter ss,$(1)),$(VIEW_SLOW_LIBS),$(VIEW_FAST_LIBS))
handoff_macro_libs = $(if $(filter lockhart_nlc,$(1)), \
  $(foreach partition,$(HANDOFF_PARTITIONS),$(BUILT_VIEWS)/$(partition)/$(partition)_$(2).lib), \
  $(call macro_libs,$($(1)_MACROS)))
HANDOFF_SINK_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-sinks-$(level)-$(mode)-$(corner))))

# handoff-sinks-LEVEL-MODE-CORNER
handoff_part = $(word $(1),$(subst -, ,$*))

handoff-sinks-%:
	@mkdir -p $(HANDOFF_SDC_OUT)/sinks
	@rm -f $(HANDOFF_SDC_OUT)/sinks/$*.txt
	@FLAT_LIBS="$(strip $(call handoff_cell_libs,$(call handoff_part,3)) $(call handoff_macro_libs,$(call handoff_part,1),$(call handoff_part,3)))" \
	FLAT_TOP=$(call handoff_part,1) FLAT_NETLISTS=$(call release_results,$(call handoff_part,1))/6_final.v \
	FLAT_SPEFS="$(call handoff_part,1) $(strip $(call handoff_spef,$(call handoff_part,1),$(call handoff_part,3)))" \
	HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(call handoff_part,1)/$(call handoff_part,2).sdc \
	HANDOFF_TAG="$(call handoff_part,3) $(call handoff_part,2)" HANDOFF_SINKS=$(HANDOFF_SDC_OUT)/sinks/$*.txt \
	timeout $(HANDOFF_SDC_TIMEOUT) $(HANDOFF_SDC_TIMER) -no_splash -threads $(HANDOFF_SDC_THREADS) -exit \
	  $(ROOT)/scripts/handoff/clock_sinks.tcl > $(HANDOFF_SDC_OUT)/sinks/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "handoff: FAIL session $* timed out after $(HANDOFF_SDC_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep 'FAIL' $(HANDOFF_SDC_OUT)/sinks/$*.log || tail -5 $(HANDOFF_SDC_OUT)/sinks/$*.log; exit 1; fi

# The table and the list of the references go to the integration document.
handoff-sdc:
	@rm -rf $(HANDOFF_SDC_OUT) && mkdir -p $(HANDOFF_SDC_OUT)
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(HANDOFF_SINK_SESSIONS)
	@$(PYTHON) $(ROOT)/scripts/handoff/write_sdc.py --constraints $(HANDOFF_CONSTRAINTS) \
	  --sinks $(HANDOFF_SDC_OUT)/sinks --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --out $(HANDOFF_SDC_OUT)

.PHONY: handoff-sdc

# FILES
# Each entry is NAME:SOURCE:TARGET, with NAME inside the hand-off folder and
# TARGET the make target that writes SOURCE. The top's LEF is the chip
# abstract with the notch open, not the closed one of its views.
handoff_level_files = \
  $(1)/$(1).gds:$(call release_results,$(1))/6_final.gds:$(call release_level,$(1))-gds \
  $(1)/$(1).lef:$(BUILT_VIEWS)/$(call release_level,$(1))/$(1).lef:views \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:$(BUILT_VIEWS)/$(call release_level,$(1))/$(1)_$(corner).lib:views) \
  $(1)/$(1).v:$(call release_results,$(1))/6_final.v:$(call release_level,$(1))-final \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef:$(strip $(call handoff_spef,$(1),$(corner))):$(call handoff_spef_target,$(1))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(1)/sdc/$(1)_$(mode)_$(corner).sdc:$(HANDOFF_SDC_OUT)/$(1)/$(1)_$(mode)_$(corner).sdc:handoff-sdc))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level))) \
  lockhart_nlc/bumps.toml:$(call release_results,lockhart_nlc)/power_sources.toml:$(call release_level,lockhart_nlc)-final \
  reports/flat_timing.rpt:$(FLAT_OUT)/timing.rpt:flat-timing \
  reports/flat_clock.rpt:$(FLAT_OUT)/clock.rpt:flat-clock \
  reports/budgets.rpt:$(HANDOFF_BUDGETS):budgets \
  reports/scan_chains.json:$(CHECKS_BUILD)/$(RELEASE_TOP)/scan/chains.json:$(RELEASE_TOP)-scancheck \
  lockhart_nlc/registers.csv:$(HANDOFF_REGISTERS):handoff-registers \
  $(if $(filter lockhart_nlc_eco,$(RELEASE_TOP)),reports/eco.txt:$(ECO_REPORT):lockhart_nlc_eco-log)

# THE L
# The top's LEF must keep the notch open, and the pins of the notch's two
# edges must stand on its lines. A notch corner that does not follow the
# outline leaves the pins off the L, and the chip would place the recombiner
# over the top's metal.
define handoff_notch_check
/^ *SIZE / { width = $$2; height = $$4 }
/^ *PIN / { pin = $$2 }
/^ *OBS/ { obs = 1 }
/^ *RECT/ && obs {
  if ($$2 == 0 && $$3 == 0 && $$4 == width && $$5 == height) closed++
  else if ($$2 == 0 && $$3 == 0 && $$5 == height) notch_x = $$4
  else if ($$3 == 0 && $$4 == width && $$2 > 0) notch_y = $$5
}
/^ *RECT/ && !obs && pin ~ /^corr_out/ { upright[++uprights] = $$4 }
/^ *RECT/ && !obs && pin ~ /^(resid_in|status_out)/ { level[++levels] = $$5 }
END {
  if (width == "") { print "handoff: FAIL no SIZE in the top LEF"; exit 1 }
  if (closed) { print "handoff: FAIL the top LEF closes the notch on " closed " layers"; exit 1 }
  if (notch_x == "" || notch_y == "") { print "handoff: FAIL no L among the top LEF's obstructions"; exit 1 }
  if (!uprights || !levels) { print "handoff: FAIL no notch pins in the top LEF"; exit 1 }
  for (i = 1; i <= uprights; i++) off += (upright[i] < notch_x - 0.2 || upright[i] > notch_x + 0.2)
  for (i = 1; i <= levels; i++) off += (level[i] < notch_y - 0.2 || level[i] > notch_y + 0.2)
  if (off) { print "handoff: FAIL " off " notch pins lie off the notch from (" notch_x ", " notch_y ")"; exit 1 }
  print "handoff: top LEF is an L, notch from (" notch_x ", " notch_y "), " uprights + levels " pins on its edges"
}
endef

# THE SLOT
# The slot derivative's LEF must be exactly 170.0 um wide and at most 430 um
# tall, with every signal pin on an edge. The supply pins are its M9 straps.
define handoff_slot_check
/^ *SIZE / { width = $$2; height = $$4 }
/^ *PIN / { pin = $$2; supply = 0; pins++ }
/^ *USE (POWER|GROUND)/ { supply = 1 }
/^ *OBS/ { obs = 1 }
/^ *RECT/ && !obs && pin != "" && !supply {
  if ($$2 > 0.2 && $$4 < width - 0.2 && $$3 > 0.2 && $$5 < height - 0.2) inside++
}
END {
  if (width == "") { print "handoff: FAIL no SIZE in the slot LEF"; exit 1 }
  if (width != 170 || height > 430) { print "handoff: FAIL the slot LEF is " width " x " height ", not 170 x at most 430"; exit 1 }
  if (!pins) { print "handoff: FAIL no pins in the slot LEF"; exit 1 }
  if (inside) { print "handoff: FAIL " inside " pin shapes of the slot LEF lie off its edges"; exit 1 }
  print "handoff: slot LEF " width " x " height ", " pins " pins on its edges"
}
endef

# TARGETS
# The layouts first, then the reports, which read them. A fresh make runs the
# reports, so that the netlists that they look for are seen as built.
HANDOFF_LAYOUTS ?= signoff-layouts views
HANDOFF_REPORTS ?= flat-timing flat-clock $(RELEASE_TOP)-scancheck

# The budget report reads the flat clock run made just before it, so that it
# and the flat clock report give the same latencies.
handoff: BUDGET_FLAT_SESSIONS :=
# The shipped constraints are checked on the finished folder last.
handoff: $(HANDOFF_LAYOUTS) .WAIT handoff-reports .WAIT budgets .WAIT handoff-sdc handoff-registers
	@$(MAKE) --no-print-directory handoff-folder
	@$(MAKE) --no-print-directory test-handoff-sdc

handoff-reports:
	@$(if $(strip $(HANDOFF_REPORTS)),$(MAKE) --no-print-directory $(HANDOFF_REPORTS),true)

# The register map, from the interface note's tables.
HANDOFF_REGISTERS = $(BUILD)/handoff_registers/registers.csv

handoff-registers:
	@mkdir -p $(dir $(HANDOFF_REGISTERS))
	@$(PYTHON) $(ROOT)/scripts/handoff/registers.py --interface $(ROOT)/doc/interface.rst --out $(HANDOFF_REGISTERS)

# The folder is filled in a scratch copy that replaces the old one only when
# every file is there, so a hand-off folder is never partial.
handoff-folder: export HANDOFF_NOTCH_CHECK = $(handoff_notch_check)
handoff-folder: export HANDOFF_SLOT_CHECK = $(handoff_slot_check)
handoff-folder:
	@test -n "$(strip $(HANDOFF_DIR))" || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).partial && mkdir -p $(HANDOFF_DIR).partial
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%:*}; target=$${rest##*:}; \
	  if [ ! -s "$$source" ]; then \
	    echo "handoff: missing $$source (make $$target)"; missing=$$((missing + 1)); continue; \
	  fi; \
	  mkdir -p $(HANDOFF_DIR).partial/$$(dirname $$name) && cp $$source $(HANDOFF_DIR).partial/$$name || exit 1; \
	  digest=$$(sha256sum $(HANDOFF_DIR).partial/$$name | cut -c1-64); \
	  printf '%s  %-44s %-24s %s\n' $$digest $$name $$target $${source#$(ROOT)/} >> $(HANDOFF_DIR).partial/files.txt; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL $$missing files missing, see $(HANDOFF_DIR).partial"; exit 1; fi
	@$(if $(filter lockhart_nlc_slot,$(RELEASE_TOP)),awk "$$HANDOFF_SLOT_CHECK",awk "$$HANDOFF_NOTCH_CHECK") \
	  $(HANDOFF_DIR).partial/lockhart_nlc/lockhart_nlc.lef
	@{ commit=$$(git -C $(ROOT) rev-parse HEAD 2>/dev/null) || commit="unknown, not a git checkout"; \
	  changes=$$(git -C $(ROOT) --no-optional-locks status --porcelain 2>/dev/null); \
	  tracked=$$(printf '%s\n' "$$changes" | grep -c -v -e '^??' -e '^$$'); \
	  untracked=$$(printf '%s\n' "$$changes" | grep -c '^??'); \
	  echo "commit $$commit"; \
	  if [ -n "$$changes" ]; then \
	    echo "tree   dirty: $$tracked tracked files differ from the commit, $$untracked untracked files"; \
	    printf '%s\n' "$$changes" | grep -v -e '^??' -e '^$$' | sed 's/^.../       changed: /'; \
	  else echo "tree   clean"; fi; \
	  echo "built  $$(date -u +%Y-%m-%dT%H:%M:%SZ) from BUILD $(BUILD)"; \
	  echo "parasitics $(HANDOFF_PARASITICS)"; \
	  echo "constraints $(patsubst $(ROOT)/%,%,$(HANDOFF_CONSTRAINTS))"; \
	  echo; \
	  printf '%-64s  %-44s %-24s %s\n' sha256 file target source; \
	  cat $(HANDOFF_DIR).partial/files.txt; } > $(HANDOFF_DIR).partial/manifest.txt
	@rm $(HANDOFF_DIR).partial/files.txt
	@mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)
	@echo "handoff: $$(grep -c '^[0-9a-f]\{64\} ' $(HANDOFF_DIR)/manifest.txt) files in $(HANDOFF_DIR)"

.PHONY: handoff handoff-reports handoff-folder handoff-registers

# CHECK OF THE SHIPPED CONSTRAINTS
# handoff-check-LEVEL-MODE-CORNER times the level from the hand-off folder
# alone and the kit's own Liberty, the top with the shipped partition views,
# and compares the worst slack of every port with the sign-off run's. The
# SDC's text, every message of the timer and the slacks are judged even when
# the session fails, so that all faults show at once.
#
# The check runs in OpenSTA, the timer of sign-off. The layout tool's timer
# takes an output delay's reference pin at its early arrival with pessimism
# removal, where OpenSTA takes its late arrival without, and that put the
# release's output slacks 11 to 42 ps from sign-off's.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(BUILD)/tests/handoff/cases
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CHECK_TIMEOUT ?= 300
HANDOFF_CHECK_THREADS ?= 2
HANDOFF_CHECK_TIMER ?= sta
HANDOFF_TOLERANCE_PS ?= 1.0
HANDOFF_KIT_MACRO_LIBS := $(call macro_libs,$(band_slice_MACROS) $(adaptation_MACROS))
handoff_check_views = $(if $(filter lockhart_nlc,$(1)), \
  $(foreach partition,$(HANDOFF_PARTITIONS),$(partition)/$(partition)_$(2).lib))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-check-$(level)-$(mode)-$(corner))))

handoff_signoff_results = $(HANDOFF_SIGNOFF)/$(call release_signoff,$(call handoff_part,1))/timing/$(call handoff_part,2)/$(call signoff_corner,$(call handoff_part,3))/sta.tsv
handoff_check_sdc = $(call handoff_part,1)/sdc/$(call handoff_part,1)_$(call handoff_part,2)_$(call handoff_part,3).sdc

handoff-check-%:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@rm -f $(HANDOFF_CHECK_OUT)/$*.txt
	@HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_LEVEL=$(call handoff_part,1) HANDOFF_MODE=$(call handoff_part,2) \
	HANDOFF_CORNER=$(call handoff_part,3) HANDOFF_SLACKS=$(HANDOFF_CHECK_OUT)/$*.txt \
	HANDOFF_LIBS="$(call handoff_cell_libs,$(call handoff_part,3)) $(HANDOFF_KIT_MACRO_LIBS)" \
	HANDOFF_VIEWS="$(strip $(call handoff_check_views,$(call handoff_part,1),$(call handoff_part,3)))" \
	timeout $(HANDOFF_CHECK_TIMEOUT) $(HANDOFF_CHECK_TIMER) -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit \
	  $(ROOT)/scripts/handoff/port_slacks.tcl > $(HANDOFF_CHECK_OUT)/$*.log 2>&1; \
	$(PYTHON) $(ROOT)/scripts/handoff/check_handoff.py case --case "$(subst -, ,$*)" --corner $(call handoff_part,3) --status $$? \
	  --sdc $(HANDOFF_CHECK_DIR)/$(handoff_check_sdc) \
	  --log $(HANDOFF_CHECK_OUT)/$*.log --listing $(HANDOFF_CHECK_OUT)/$*.txt \
	  --signoff $(handoff_signoff_results) \
	  --accepted $(ROOT)/scripts/handoff/accepted.txt --tolerance $(HANDOFF_TOLERANCE_PS)

# The check must also fail a bad copy of the folder.
HANDOFF_TEST_OUT ?= $(BUILD)/tests/handoff

test-handoff-sdc:
	@BUILD=$(BUILD) ROOT=$(ROOT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TEST_OUT=$(HANDOFF_TEST_OUT) \
	HANDOFF_TOP_SIGNOFF=$(call release_signoff,lockhart_nlc) \
	HANDOFF_CHECKS="$(strip $(HANDOFF_CHECKS))" bash $(ROOT)/tests/handoff/run.sh

.PHONY: test-handoff-sdc
