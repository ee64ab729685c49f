# METAL-ONLY ECO: SATURATING CLIP COUNTERS
# The tree holds release 1.4 and builds it. The change to the clip counters
# and the metal revision is the patches in eco/, applied to a copy of the
# RTL, bench, model and cases under the build folder. The copy is
# synthesized for the equivalence proof, and the ECO rewires spare cells of
# the routed top that the tree builds, in metal alone. Its databases are
# those of a level of its own, lockhart_nlc_eco, whose layout steps run on
# the top's settings.
ECO_LEVEL := lockhart_nlc_eco
ECO_DIR = $(BUILD)/$(ECO_LEVEL)
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED := rtl tb model tests/cases
ECO_RESULTS = $(call orfs_results,$(ECO_LEVEL))
ECO_START_RESULTS = $(call orfs_results,lockhart_nlc)
ECO_FLOW := $(ROOT)/flow/$(ECO_LEVEL)
# Sign-off runs from the project's root, so the copy's design.json names
# its files from there.
ECO_SOURCE_PATH = $(patsubst $(ROOT)/%,%,$(ECO_SOURCE))
ECO_RTL = $(patsubst $(ROOT)/%,$(ECO_SOURCE)/%,$(lockhart_nlc_RTL))
# Every layout step reads the partitions' views, as the top's do.
$(ECO_LEVEL)_STAGE_FILES := $(TOP_VIEW_FILES)

# PATCHED COPY
$(ECO_LEVEL)-source:
	@mkdir -p $(ECO_DIR)/stamps
	@$(STAGE) $(ECO_LEVEL)-source --stamp $(ECO_DIR)/stamps/source \
	  --inputs $(addprefix $(ROOT)/,$(ECO_COPIED) design.json) $(ECO_PATCHES) $(ECO_FLOW)/source.py \
	  --outputs $(ECO_SOURCE) \
	  -- '$(PYTHON) $(ECO_FLOW)/source.py copy --root $(ROOT) --out $(ECO_SOURCE) --path $(ECO_SOURCE_PATH) \
	      --folders $(ECO_COPIED) --patches $(ECO_PATCHES) > $(ECO_DIR)/source.log'
	@cat $(ECO_DIR)/source.log

# A change to the ECO is made in the copy (or in a copy of it, ECO_EDIT) and
# written back into eco/ as patches.
ECO_EDIT ?= $(ECO_SOURCE)

eco-patches:
	$(PYTHON) $(ECO_FLOW)/source.py patches --root $(ROOT) --edited $(ECO_EDIT) --folders $(ECO_COPIED)

.PHONY: $(ECO_LEVEL)-source eco-patches

# The patched model must write the patched cases.
eco-cases: $(ECO_LEVEL)-source
	@rm -rf $(ECO_DIR)/cases
	@cd $(ECO_SOURCE) && $(PYTHON) model/generate_cases.py --out $(ECO_DIR)/cases > $(ECO_DIR)/cases.log
	diff -r -q $(ECO_DIR)/cases $(ECO_SOURCE)/tests/cases

.PHONY: eco-cases

# SYNTHESIS OF THE COPY
$(ECO_LEVEL)-synth: $(ECO_LEVEL)-source check-tools
	@mkdir -p $(ECO_DIR)/synth
	@SYNTH_TOP="$(lockhart_nlc_TOP)" \
	SYNTH_RTL="$(ECO_RTL)" \
	SYNTH_BLACKBOXES="$(lockhart_nlc_BLACKBOXES)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(lockhart_nlc_MACROS)) $(lockhart_nlc_BOX_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(lockhart_nlc_MACROS))" \
	SYNTH_RC_TCL="$(PLATFORM_DIR)/setRC.tcl" \
	SYNTH_DONT_USE="$(strip $(DONT_USE) $(lockhart_nlc_DONT_USE))" \
	SYNTH_ESTIMATE="$(lockhart_nlc_SYNTH_ESTIMATE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_PORT_BUFFER="BUFx2_ASAP7_75t_L" \
	SYNTH_SDC="$(ROOT)/constraints/lockhart_nlc/func.sdc" \
	SYNTH_SDC_DIR="/opt/signoff" \
	SYNTH_OUT="$(ECO_DIR)/synth" \
	$(STAGE) $(ECO_LEVEL)-synth --stamp $(ECO_DIR)/stamps/synth \
	  --inputs $(ECO_RTL) $(ROOT)/constraints/lockhart_nlc $(SYNTH_FILES) \
	  --variables SYNTH_TOP SYNTH_BLACKBOXES SYNTH_CELL_LIBS SYNTH_MACRO_LIBS SYNTH_DONT_USE SYNTH_ESTIMATE NUM_CORES \
	  --outputs $(ECO_DIR)/synth/netlist.v \
	  -- "$(call synth_command,$(ECO_DIR)/synth) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }"
	@$(PYTHON) $(ROOT)/scripts/check_cells.py --netlist $(ECO_DIR)/synth/netlist.v \
	  --boxes $(lockhart_nlc_BLACKBOXES) --report $(ECO_DIR)/synth/cell_check.txt

.PHONY: $(ECO_LEVEL)-synth

# THE START
# The tree's routed databases must be those of the release 1.4 build
# (Release 1.4 run record), whose digests eco/ keeps. The partitions are not
# touched by the ECO.
FROZEN_DIGESTS := $(ROOT)/eco/release_1.4.sha256
# The patched top of release 1.4.1, written from that release run's build
# with sha256sum from the build folder, GDS left out as above.
ECO_DIGESTS := $(ROOT)/eco/release_1.4.1.sha256

frozen-digests: band_slice-final adaptation-final lockhart_nlc-final $(ECO_LEVEL)-final
	@test -s $(FROZEN_DIGESTS) || { echo "frozen-digests: FAIL no digest list $(FROZEN_DIGESTS);" \
	  "write it from the release 1.4 build with make release-digests BUILD=<that build>"; exit 1; }
	@cd $(BUILD) && sha256sum --strict -c $(FROZEN_DIGESTS) \
	  || { echo "frozen-digests: the tree's build differs from release 1.4"; exit 1; }
	@test -s $(ECO_DIGESTS) || { echo "frozen-digests: FAIL no digest list $(ECO_DIGESTS)"; exit 1; }
	@cd $(BUILD) && sha256sum --strict -c $(ECO_DIGESTS) \
	  || { echo "frozen-digests: the tree's patched top differs from release 1.4.1"; exit 1; }

# The list is written once, from the release build, and committed. Every
# path is relative to the build folder, so that any build can be checked
# against it. The GDS is left out: it carries the time it was written.
RELEASE_DIGEST_LEVELS := band_slice adaptation lockhart_nlc
RELEASE_DIGEST_FILES := 6_final.def 6_final.v 6_final.odb
RELEASE_DIGEST_PATHS = $(sort $(foreach level,$(RELEASE_DIGEST_LEVELS),$(foreach file,$(RELEASE_DIGEST_FILES), \
  $(patsubst $(BUILD)/%,%,$(call orfs_results,$(level)))/$(file))))

release-digests:
	@cd $(BUILD) && for path in $(RELEASE_DIGEST_PATHS); do \
	  test -s $$path || { echo "release-digests: FAIL no $$path in $(BUILD)"; exit 1; }; done
	@cd $(BUILD) && sha256sum $(RELEASE_DIGEST_PATHS) > $(FROZEN_DIGESTS).partial \
	  || { rm -f $(FROZEN_DIGESTS).partial; exit 1; }
	@mv $(FROZEN_DIGESTS).partial $(FROZEN_DIGESTS)
	@echo "release-digests: $$(wc -l < $(FROZEN_DIGESTS)) files of $(BUILD) in $(FROZEN_DIGESTS)"

.PHONY: frozen-digests release-digests

# THE ECO
# The routed top is copied as the start and the spares are rewired
# (metal.tcl). The changed nets are routed in a session of their own, from
# a DEF in which every other net is held as special wiring (special.py,
# eco_route.tcl), and spliced back into the patched DEF, which becomes the
# ECO's database. The grid and its bump list are the start's.
ECO_LOG = $(ECO_DIR)/eco.log
ECO_NETS_FILE = $(ECO_DIR)/rerouted_nets.txt

$(ECO_LEVEL)-eco: lockhart_nlc-final band_slice-views adaptation-views
	@mkdir -p $(ECO_RESULTS)
	@cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/5_5_eco_start.odb
	@cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	@cp $(ECO_START_RESULTS)/6_final.def $(ECO_RESULTS)/5_5_eco_start.def
	@cp $(ECO_START_RESULTS)/power_sources.toml $(ECO_RESULTS)/power_sources.toml
	@$(STAGE) $(ECO_LEVEL)-eco --stamp $(ECO_DIR)/stamps/eco \
	  --inputs $(ECO_RESULTS)/5_5_eco_start.odb $(ECO_RESULTS)/5_5_eco_start.sdc $(ECO_FLOW)/metal.tcl \
	    $(ECO_FLOW)/eco_route.tcl $(ECO_FLOW)/special.py \
	    $(ECO_FLOW)/config.mk $(ROOT)/flow/lockhart_nlc/config.mk $(ROOT)/flow/common/orfs.mk $(TOP_VIEW_FILES) \
	  --outputs $(ECO_RESULTS)/6_1_fill.odb $(ECO_LOG) $(ECO_NETS_FILE) \
	  -- '$(call orfs_command,$(ECO_LEVEL),run RUN_SCRIPT=$(ECO_FLOW)/metal.tcl \
	      RUN_LOG_NAME_STEM=5_5_eco ECO_START_DB=5_5_eco_start.odb ECO_START_SDC=5_5_eco_start.sdc \
	      ECO_LOG=$(ECO_LOG) ECO_NETS_FILE=$(ECO_NETS_FILE)) > $(ECO_DIR)/5_5_eco.log 2>&1 \
	    && $(PYTHON) $(ECO_FLOW)/special.py hold --def $(ECO_RESULTS)/5_5_eco_patched.def --nets $(ECO_NETS_FILE) \
	      --lef $(TECH_LEF) --blocked-layers M2 M3 M4 --out $(ECO_RESULTS)/5_5_eco_scratch.def >> $(ECO_DIR)/5_5_eco.log 2>&1 \
	    && $(call orfs_command,$(ECO_LEVEL),run RUN_SCRIPT=$(ECO_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
	      ECO_ROUTE_STEP=route ECO_DEF_IN=$(ECO_RESULTS)/5_5_eco_scratch.def ECO_NETS_FILE=$(ECO_NETS_FILE) \
	      ECO_DEF_OUT=$(ECO_RESULTS)/5_5_eco_routed.def) >> $(ECO_DIR)/5_5_eco.log 2>&1 \
	    && $(PYTHON) $(ECO_FLOW)/special.py splice --def $(ECO_RESULTS)/5_5_eco_patched.def --nets $(ECO_NETS_FILE) \
	      --routed $(ECO_RESULTS)/5_5_eco_routed.def --out $(ECO_RESULTS)/5_5_eco_final.def >> $(ECO_DIR)/5_5_eco.log 2>&1 \
	    && $(call orfs_command,$(ECO_LEVEL),run RUN_SCRIPT=$(ECO_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_load \
	      ECO_ROUTE_STEP=load ECO_DEF_IN=$(ECO_RESULTS)/5_5_eco_final.def \
	      ECO_DB_OUT=$(ECO_RESULTS)/6_1_fill.odb) >> $(ECO_DIR)/5_5_eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/5_5_eco.log; exit 1; }'
	@cp $(ECO_RESULTS)/5_5_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

.PHONY: $(ECO_LEVEL)-eco

# FINAL, GDS AND VIEWS
# As for the other levels, from the patched database.
$(ECO_LEVEL)-final: $(ECO_LEVEL)-eco
	@cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@$(call orfs_step,$(ECO_LEVEL),6_report,6_final.odb 6_final.def 6_final.v 6_final.spef,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(BACKEND_FILES) $(ROOT)/flow/common/final_timing.tcl $(ROOT)/flow/lockhart_nlc/config.mk)

$(ECO_LEVEL)-gds: $(ECO_LEVEL)-final lockhart_nlc-partition-gds
	@$(call orfs_step,$(ECO_LEVEL),gds,6_final.gds,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb $(addprefix $(PARTITION_VIEWS)/,band_slice.gds adaptation.gds))

$(ECO_LEVEL)-handoff: $(ECO_LEVEL)-gds
	@mkdir -p $(ECO_DIR)/views
	@$(foreach view,$(VIEW_CORNERS),$(STAGE) $(ECO_LEVEL)-handoff-$(word 2,$(subst :, ,$(view))) \
	  --stamp $(ECO_DIR)/stamps/views_$(word 2,$(subst :, ,$(view))) \
	  --inputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ROOT)/constraints/lockhart_nlc $(ROOT)/flow/common/views.tcl \
	    $(ECO_FLOW)/config.mk $(ROOT)/flow/lockhart_nlc/config.mk $(ROOT)/flow/common/orfs.mk \
	  --outputs $(ECO_DIR)/views/lockhart_nlc_$(word 2,$(subst :, ,$(view))).lib \
	    $(if $(filter slow:%,$(view)),$(ECO_DIR)/views/lockhart_nlc.lef) \
	  -- '$(call orfs_command,$(ECO_LEVEL),run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl \
	      RUN_LOG_NAME_STEM=views_$(word 2,$(subst :, ,$(view))) CORNERS=$(word 1,$(subst :, ,$(view))) \
	      VIEWS_TAG=$(word 2,$(subst :, ,$(view))) VIEWS_DIR=$(ECO_DIR)/views \
	      VIEWS_SDC=$(ROOT)/constraints/lockhart_nlc/views.sdc VIEWS_LEF=$(if $(filter slow:%,$(view)),1,0)) \
	      > $(ECO_DIR)/views/$(word 2,$(subst :, ,$(view))).log 2>&1 || { tail -20 $(ECO_DIR)/views/$(word 2,$(subst :, ,$(view))).log; exit 1; }' &&) true

# The chip abstract of the patched top, with the notch open.
ECO_ABSTRACT = $(ECO_DIR)/abstract/lockhart_nlc.lef

$(ECO_LEVEL)-abstract: $(ECO_LEVEL)-final
	@mkdir -p $(dir $(ECO_ABSTRACT))
	@$(STAGE) $(ECO_LEVEL)-abstract --stamp $(ECO_DIR)/stamps/abstract \
	  --inputs $(ECO_RESULTS)/6_final.odb $(ROOT)/flow/lockhart_nlc/handoff_lef.tcl $(ROOT)/flow/lockhart_nlc/notch.tcl \
	  --outputs $(ECO_ABSTRACT) \
	  -- 'ABSTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_VIEWS)/band_slice.lef $(PARTITION_VIEWS)/adaptation.lef" \
	      ABSTRACT_DB=$(ECO_RESULTS)/6_final.odb ABSTRACT_LEF=$(ECO_ABSTRACT) \
	      $(OPENROAD_EXE) -threads $(TOP_THREADS) -exit $(ROOT)/flow/lockhart_nlc/handoff_lef.tcl \
	      > $(dir $(ECO_ABSTRACT))abstract.log 2>&1 || { tail -20 $(dir $(ECO_ABSTRACT))abstract.log; exit 1; }'

.PHONY: $(ECO_LEVEL)-final $(ECO_LEVEL)-gds $(ECO_LEVEL)-handoff $(ECO_LEVEL)-abstract

# ECO LOG
# What the ECO did: the spares taken with the nets that they drive and read,
# the nets that it routed again, and the nets whose wires detailed routing
# changed beside them, found by comparing the start's and the final DEF.
ECO_REPORT = $(ECO_DIR)/eco_report.txt

$(ECO_LEVEL)-log: $(ECO_LEVEL)-final
	@$(PYTHON) $(ECO_FLOW)/taken_up.py --start $(ECO_RESULTS)/5_5_eco_start.def --final $(ECO_RESULTS)/6_final.def \
	  --routed $(ECO_NETS_FILE) > $(ECO_DIR)/taken_up.txt
	@cat $(ECO_LOG) $(ECO_DIR)/taken_up.txt > $(ECO_REPORT)
	@echo "$(ECO_LEVEL)-log: $(ECO_REPORT)"

.PHONY: $(ECO_LEVEL)-log
