# SETUP PATH CLASSES
# The worst setup path of every path class at SS, for each level in LEVEL,
# from the databases and SDC of one STAGE (place, grt or final) of the
# build in PATH_CLASS_BUILD, into the table OUT. STAGE also names the flow's
# stage runner, and variables given on the command line reach every
# sub-make, so this target always runs on its own.
PATH_CLASS_BUILD ?= $(BUILD)
PATH_CLASS_VIEWS ?= $(PATH_CLASS_BUILD)/lockhart_nlc/partitions
PATH_CLASS_RUN ?= the build in $(PATH_CLASS_BUILD)
PATH_CLASS_WORK ?= $(BUILD)/timing/path_classes
PATH_CLASS_EXE ?= $(TIMER_EXE)
PATH_CLASS_THREADS ?= 3
PATH_CLASS_TIMEOUT ?= 1200
PATH_CLASS_STAGES := place grt final

path_class_stage = $(if $(filter command line environment,$(origin STAGE)),$(STAGE))
path_class_results = $(PATH_CLASS_BUILD)/$(1)/orfs/results/asap7/$(1)/base
path_class_log = $(PATH_CLASS_WORK)/$(1)_$(path_class_stage).log

# The top reads the partitions' Liberty views that its own flow read.
path_class_libs = $(SLOW_CELL_LIBS) $(call macro_libs,$($(1)_MACROS)) \
  $(foreach box,$($(1)_BLACKBOXES),$(PATH_CLASS_VIEWS)/$(box)_ss.lib)

# $(call path_class_session,LEVEL,LOG)
path_class_session = PATH_CLASS_LEVEL=$(1) PATH_CLASS_STAGE=$(path_class_stage) \
  PATH_CLASS_RESULTS=$(call path_class_results,$(1)) PATH_CLASS_LIBS="$(call path_class_libs,$(1))" \
  PATH_CLASS_RC=$(PLATFORM_DIR)/setRC.tcl PATH_CLASS_BLOCKS="$($(1)_BLACKBOXES)" \
  timeout $(PATH_CLASS_TIMEOUT) $(PATH_CLASS_EXE) -no_splash -threads $(PATH_CLASS_THREADS) \
  -exit $(ROOT)/scripts/timing/path_classes.tcl > $(2) 2>&1

path-class-check:
	@test -n "$(LEVEL)" || { echo "path_classes: FAIL set LEVEL to one or more of $(LEVELS)"; exit 1; }
	@test -z "$(filter-out $(LEVELS),$(LEVEL))" || { echo "path_classes: FAIL unknown level $(filter-out $(LEVELS),$(LEVEL))"; exit 1; }
	@test -n "$(filter $(PATH_CLASS_STAGES),$(path_class_stage))" || { echo "path_classes: FAIL set STAGE to one of $(PATH_CLASS_STAGES)"; exit 1; }
	@test -n "$(OUT)" || { echo "path_classes: FAIL set OUT to the table to write"; exit 1; }

# Each session starts without its old log and fails on a time-out, a crash
# or its own FAIL line.
path-class-session-%: path-class-check
	@mkdir -p $(PATH_CLASS_WORK)
	@rm -f $(call path_class_log,$*)
	@start=$$(date +%s%N); $(call path_class_session,$*,$(call path_class_log,$*)); status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 124 ]; then echo "path_classes: FAIL $* $(path_class_stage) timed out after $(PATH_CLASS_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep 'path_classes: FAIL' $(call path_class_log,$*) || tail -5 $(call path_class_log,$*); \
	    echo "path_classes: FAIL $* $(path_class_stage) session exit $$status"; exit 1; fi; \
	  echo "path_classes: $* $(path_class_stage) session $$((milliseconds / 1000)).$$((milliseconds % 1000 / 100)) s"

path-classes: $(addprefix path-class-session-,$(LEVEL))
	@rm -f $(OUT)
	@$(PYTHON) $(ROOT)/scripts/timing/path_classes.py --stage $(path_class_stage) --run "$(PATH_CLASS_RUN)" \
	  $(foreach level,$(LEVEL),--log $(level)=$(call path_class_log,$(level))) --out $(OUT)

# The table must fail a missing database, a session that fails, a class
# with no path, an unparsed line and a log cut short. The sessions read the
# placed slice of PATH_CLASS_BUILD.
PATH_CLASS_TEST_OUT ?= $(BUILD)/tests/path_classes

test-path-classes:
	ROOT=$(ROOT) PYTHON=$(PYTHON) PATH_CLASS_EXE=$(PATH_CLASS_EXE) \
	  PATH_CLASS_LIBS="$(call path_class_libs,band_slice)" PATH_CLASS_RC=$(PLATFORM_DIR)/setRC.tcl \
	  PATH_CLASS_TEST_RESULTS=$(call path_class_results,band_slice) PATH_CLASS_TEST_OUT=$(PATH_CLASS_TEST_OUT) \
	  bash $(ROOT)/tests/timing/run.sh

.PHONY: path-classes path-class-check test-path-classes

# METAL FIX COST
# A spare-type gate is put into the slice's worst register-to-register setup
# path at each reach, on a copy of the routed database, and timed on
# placement estimates before and after. The clip paths of the metal-only
# ECO are timed on sign-off's layouts and extractions of release 1.4 and
# 1.4.1. Nothing is written back to a database.
METAL_FIX_BUILD ?= $(BUILD)
METAL_FIX_SIGNOFF ?= $(METAL_FIX_BUILD)/signoff
METAL_FIX_BEFORE ?= $(METAL_FIX_SIGNOFF)/lockhart_nlc
METAL_FIX_AFTER ?= $(METAL_FIX_SIGNOFF)/lockhart_nlc-eco
METAL_FIX_VIEWS ?= $(METAL_FIX_BUILD)
METAL_FIX_WORK ?= $(BUILD)/timing/metal_fix
METAL_FIX_GATES ?= {OA21x2_ASAP7_75t_R A1 {A2 0 B 1}} {AO21x1_ASAP7_75t_R A1 {A2 1 B 0}}
METAL_FIX_REACHES ?= 0 20 45
METAL_FIX_EXE ?= $(TIMER_EXE)
METAL_FIX_THREADS ?= 4
METAL_FIX_SLICE ?= $(call orfs_results,band_slice)
METAL_FIX_TOP_LIBS = $(SLOW_CELL_LIBS) $(METAL_FIX_VIEWS)/band_slice/views/band_slice_ss.lib \
  $(METAL_FIX_VIEWS)/adaptation/views/adaptation_ss.lib
METAL_FIX_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(METAL_FIX_VIEWS)/band_slice/views/band_slice.lef \
  $(METAL_FIX_VIEWS)/adaptation/views/adaptation.lef

# $(call metal_fix_session,LOG): the settings travel in METAL_FIX_* variables.
metal_fix_session = timeout 600 $(METAL_FIX_EXE) -no_splash -threads $(METAL_FIX_THREADS) \
  -exit $(ROOT)/scripts/timing/metal_fix.tcl > $(1) 2>&1 || { grep 'metal_fix: FAIL' $(1) || tail -5 $(1); exit 1; }

metal-fix-slice:
	@mkdir -p $(METAL_FIX_WORK)
	@rm -f $(METAL_FIX_WORK)/band_slice.*
	cp $(METAL_FIX_SLICE)/6_final.odb $(METAL_FIX_WORK)/band_slice.odb
	METAL_FIX_ODB=$(METAL_FIX_WORK)/band_slice.odb METAL_FIX_SDC=$(METAL_FIX_SLICE)/6_final.sdc \
	METAL_FIX_SPEF=$(METAL_FIX_SLICE)/6_final.spef METAL_FIX_RC=$(PLATFORM_DIR)/setRC.tcl \
	METAL_FIX_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(band_slice_MACROS))" \
	METAL_FIX_INSERT="$(METAL_FIX_GATES)" METAL_FIX_REACH_UM="$(METAL_FIX_REACHES)" \
	METAL_FIX_TIE_LOW="TIELOx1_ASAP7_75t_R L" METAL_FIX_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" \
	METAL_FIX_OUT=$(METAL_FIX_WORK)/band_slice \
	  $(call metal_fix_session,$(METAL_FIX_WORK)/band_slice.log)
	$(PYTHON) $(ROOT)/scripts/timing/metal_fix.py cost --before $(METAL_FIX_WORK)/band_slice.built \
	  --after $(METAL_FIX_WORK)/band_slice.*_ASAP7_*.* > $(METAL_FIX_WORK)/band_slice_cost.txt; \
	  status=$$?; cat $(METAL_FIX_WORK)/band_slice_cost.txt; exit $$status

# Sign-off's constraints of each run, written in ns. The clip paths are
# timed on sign-off's extraction and again on placement estimates, which
# shows how far the estimates of the slice's insertion can be trusted.
metal_fix_clip = METAL_FIX_DEF=$(METAL_FIX_$(1))/layout/final.def METAL_FIX_LEFS="$(METAL_FIX_TOP_LEFS)" \
  METAL_FIX_SDC=$(METAL_FIX_$(1))/timing/func/SS/effective.sdc METAL_FIX_SDC_UNIT=ns \
  METAL_FIX_LIBS="$(METAL_FIX_TOP_LIBS)" METAL_FIX_ENDS='clip_flag[*]$$_SDFF_PP0_/D'

metal-fix-clip-%:
	@mkdir -p $(METAL_FIX_WORK)
	@rm -f $(METAL_FIX_WORK)/clip_$*.tsv $(METAL_FIX_WORK)/clip_$*_estimate.tsv
	$(call metal_fix_clip,$*) METAL_FIX_SPEF=$(METAL_FIX_$*)/parasitics/SS.spef \
	METAL_FIX_OUT=$(METAL_FIX_WORK)/clip_$*.tsv $(call metal_fix_session,$(METAL_FIX_WORK)/clip_$*.log)
	$(call metal_fix_clip,$*) METAL_FIX_RC=$(PLATFORM_DIR)/setRC.tcl \
	METAL_FIX_OUT=$(METAL_FIX_WORK)/clip_$*_estimate.tsv $(call metal_fix_session,$(METAL_FIX_WORK)/clip_$*_estimate.log)

metal-fix-clip: metal-fix-clip-BEFORE metal-fix-clip-AFTER
	{ $(PYTHON) $(ROOT)/scripts/timing/metal_fix.py cost --before $(METAL_FIX_WORK)/clip_BEFORE.tsv \
	    --after $(METAL_FIX_WORK)/clip_AFTER.tsv && \
	  $(PYTHON) $(ROOT)/scripts/timing/metal_fix.py cost --before $(METAL_FIX_WORK)/clip_BEFORE_estimate.tsv \
	    --after $(METAL_FIX_WORK)/clip_AFTER_estimate.tsv; } > $(METAL_FIX_WORK)/clip_cost.txt; \
	  status=$$?; cat $(METAL_FIX_WORK)/clip_cost.txt; exit $$status

# SETUP ENDPOINTS THAT KEEP A METAL FIX
# Each level's sign-off setup slack at SS against the cost of a metal fix
# plus the level's own gap from its sign-off to flat timing (inner paths,
# measured on release 1.0). No gap was measured for the top's own paths.
# The cost is the OA21x2 at 45 um on the slice (floorplan note, Margin for
# a metal fix).
METAL_FIX_COST_PS ?= 109.8
METAL_FIX_LEVELS = band_slice=$(METAL_FIX_SIGNOFF)/band_slice:9.0 adaptation=$(METAL_FIX_SIGNOFF)/adaptation:10.3 \
  lockhart_nlc=$(METAL_FIX_BEFORE):0 lockhart_nlc-eco=$(METAL_FIX_AFTER):0

metal-fix-margins:
	@mkdir -p $(METAL_FIX_WORK)
	$(PYTHON) $(ROOT)/scripts/timing/metal_fix.py margins --cost $(METAL_FIX_COST_PS) \
	  --level $(METAL_FIX_LEVELS) > $(METAL_FIX_WORK)/margins.txt; \
	  status=$$?; cat $(METAL_FIX_WORK)/margins.txt; exit $$status

.PHONY: metal-fix-slice metal-fix-clip metal-fix-margins

# Both readers must fail a report or table that is missing, cut short or
# unreadable, and the margins a worst slack that no endpoint has.
test-metal-fix:
	PYTHON=$(PYTHON) ROOT=$(ROOT) bash $(ROOT)/tests/timing/metal_fix.sh $(BUILD)/tests/metal_fix

.PHONY: test-metal-fix
