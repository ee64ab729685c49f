# FUNCTIONAL ECO: CLIP COUNTERS
# The tree holds release 1.0.1, the frozen design, and builds it unchanged.
# The clip counters' RTL, bench, model and case changes are the patches in
# eco/, applied to a copy of those folders under the build folder. The copy
# is synthesized, and the ECO patches that netlist into the routed top that
# the tree builds. The ECO's databases are those of a level of its own,
# lockhart_nlc_eco, whose layout steps run on the top's settings.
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

# THE FROZEN DESIGN
# The tree's routed databases must be those of the release 1.0.1 build
# (runs/2026-12-24-release-1.0.1.rst), whose digests eco/ keeps.
FROZEN_DIGESTS := $(ROOT)/eco/release_1.0.1.sha256

frozen-digests: band_slice-final adaptation-final lockhart_nlc-final
	@cd $(BUILD) && sha256sum --strict -c $(FROZEN_DIGESTS) \
	  || { echo "frozen-digests: the tree's build differs from release 1.0.1"; exit 1; }

.PHONY: frozen-digests

# THE ECO
# The start database and the copy's netlist are dumped, compared and
# patched, and the patched database takes the place of the filled route.
# The grid and its bump list are the start's.
ECO_LIBS = $(foreach vt,$(VT_LIST),$(filter-out %FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
ECO_DUMP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PARTITION_VIEWS)/band_slice.lef $(PARTITION_VIEWS)/adaptation.lef
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_LOG = $(ECO_DIR)/eco.log
ECO_NETS_FILE = $(ECO_DIR)/rerouted_nets.txt

$(ECO_LEVEL)-patch: frozen-digests $(ECO_LEVEL)-synth band_slice-views adaptation-views
	@mkdir -p $(ECO_PATCH_DIR) $(ECO_RESULTS)
	@cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/5_5_eco_start.odb
	@cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_5_eco_start.sdc
	@cp $(ECO_START_RESULTS)/power_sources.toml $(ECO_RESULTS)/power_sources.toml
	@$(STAGE) $(ECO_LEVEL)-dump --stamp $(ECO_DIR)/stamps/dump \
	  --inputs $(ECO_RESULTS)/5_5_eco_start.odb $(ECO_DIR)/synth/netlist.v $(ECO_DUMP_LEFS) $(ECO_FLOW)/dump.tcl \
	  --outputs $(ECO_PATCH_DIR)/start.dump $(ECO_PATCH_DIR)/new.dump \
	  -- 'DUMP_DB=$(ECO_RESULTS)/5_5_eco_start.odb DUMP_OUT=$(ECO_PATCH_DIR)/start.dump \
	      $(OPENROAD_EXE) -exit -no_splash $(ECO_FLOW)/dump.tcl > $(ECO_PATCH_DIR)/start_dump.log 2>&1 \
	      && DUMP_DB= DUMP_LEFS="$(ECO_DUMP_LEFS)" DUMP_VERILOG=$(ECO_DIR)/synth/netlist.v \
	      DUMP_TOP=lockhart_nlc DUMP_OUT=$(ECO_PATCH_DIR)/new.dump \
	      $(OPENROAD_EXE) -exit -no_splash $(ECO_FLOW)/dump.tcl > $(ECO_PATCH_DIR)/new_dump.log 2>&1 \
	      || { tail -5 $(ECO_PATCH_DIR)/*_dump.log; exit 1; }'
	@$(STAGE) $(ECO_LEVEL)-compare --stamp $(ECO_DIR)/stamps/compare \
	  --inputs $(ECO_PATCH_DIR)/start.dump $(ECO_PATCH_DIR)/new.dump $(ECO_FLOW)/patch.py \
	  --outputs $(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/patch.rpt $(ECO_PATCH_DIR)/patch.json \
	  -- '$(PYTHON) $(ECO_FLOW)/patch.py --start $(ECO_PATCH_DIR)/start.dump --new $(ECO_PATCH_DIR)/new.dump \
	      --liberty $(ECO_LIBS) --constant scan_en=0 \
	      --tcl $(ECO_PATCH_DIR)/patch.tcl --report $(ECO_PATCH_DIR)/patch.rpt --json $(ECO_PATCH_DIR)/patch.json'

$(ECO_LEVEL)-eco: $(ECO_LEVEL)-patch
	@$(STAGE) $(ECO_LEVEL)-eco --stamp $(ECO_DIR)/stamps/eco \
	  --inputs $(ECO_RESULTS)/5_5_eco_start.odb $(ECO_RESULTS)/5_5_eco_start.sdc $(ECO_PATCH_DIR)/patch.tcl \
	    $(ECO_FLOW)/functional.tcl $(ROOT)/constraints/lockhart_nlc $(BACKEND_FILES) \
	    $(ECO_FLOW)/config.mk $(ROOT)/flow/lockhart_nlc/config.mk $(ROOT)/flow/common/orfs.mk $(TOP_VIEW_FILES) \
	  --outputs $(ECO_RESULTS)/6_1_fill.odb $(ECO_LOG) $(ECO_NETS_FILE) \
	  -- '$(call orfs_command,$(ECO_LEVEL),run RUN_SCRIPT=$(ECO_FLOW)/functional.tcl \
	      RUN_LOG_NAME_STEM=5_5_eco ECO_START_DB=5_5_eco_start.odb ECO_START_SDC=5_5_eco_start.sdc \
	      ECO_PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl ECO_LOG=$(ECO_LOG) ECO_NETS_FILE=$(ECO_NETS_FILE)) \
	      > $(ECO_DIR)/5_5_eco.log 2>&1 || { tail -30 $(ECO_DIR)/5_5_eco.log; exit 1; }'
	@cp $(ECO_RESULTS)/5_5_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

.PHONY: $(ECO_LEVEL)-patch $(ECO_LEVEL)-eco

# GLOBAL ROUTE FROM SCRATCH
# The start and the patched top are routed globally from nothing, to show
# how much room the patch left. The figure is logged, not held to zero: the
# ECO routes incrementally, and its routes are judged by sign-off. From
# scratch the patched top came out 0 to 3 tracks over capacity in a single
# 0.57 um cell, wherever small changes of the patch's placement put it.
$(ECO_LEVEL)-congestion: $(ECO_LEVEL)-eco
	@$(foreach side,start:5_5_eco_start eco:6_1_fill,$(call orfs_command,$(ECO_LEVEL),run \
	  RUN_SCRIPT=$(ECO_FLOW)/congestion.tcl RUN_LOG_NAME_STEM=5_5_congestion_$(word 1,$(subst :, ,$(side))) \
	  CONGESTION_DB=$(word 2,$(subst :, ,$(side))).odb CONGESTION_SDC=5_5_eco_start.sdc \
	  CONGESTION_NAME=5_5_$(word 1,$(subst :, ,$(side)))) > $(ECO_DIR)/congestion_$(word 1,$(subst :, ,$(side))).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/congestion_$(word 1,$(subst :, ,$(side))).log; exit 1; } &&) true
	@( for side in start eco; do \
	  overflow=$$(awk '/Final congestion report/ {found = 1; total = ""} found && /^Total/ {total = $$NF; found = 0} END {print total}' \
	    $(ECO_DIR)/congestion_$$side.log); \
	  if [ -z "$$overflow" ]; then echo "$(ECO_LEVEL)-congestion: no final congestion report for the $$side"; exit 1; fi; \
	  echo "global route of the $$side: $$overflow tracks over capacity, $$(grep -m1 -o 'Tightest area.*' $(ECO_DIR)/congestion_$$side.log)"; \
	done ) > $(ECO_DIR)/congestion.txt; status=$$?; cat $(ECO_DIR)/congestion.txt; exit $$status

.PHONY: $(ECO_LEVEL)-congestion

# FINAL, GDS AND VIEWS
# As for the other levels, from the patched database.
$(ECO_LEVEL)-final: $(ECO_LEVEL)-congestion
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
# What the ECO's own steps did: the patch's comparison and cells, the cells
# that it placed, the clock leaves, the nets that it routed and those that
# detailed routing took up beside them, the global routes from scratch and
# the slack of every rerouted start net.
ECO_REPORT = $(ECO_DIR)/eco_report.txt

$(ECO_LEVEL)-log: $(ECO_LEVEL)-final
	@$(MAKE) --no-print-directory $(ECO_LEVEL)-net-slack
	@cat $(ECO_PATCH_DIR)/patch.rpt $(ECO_LOG) $(ECO_DIR)/congestion.txt $(ECO_SLACK_DIR)/net_slack.rpt > $(ECO_REPORT)
	@echo "$(ECO_LEVEL)-log: $(ECO_REPORT)"

.PHONY: $(ECO_LEVEL)-log

include $(ECO_FLOW)/net_slack.mk
