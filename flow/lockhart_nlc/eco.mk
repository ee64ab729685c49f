# RELEASE 1.1 START
# The functional ECO starts from release 1.0.1, built from its own commit in
# a folder of its own. Its routed databases must carry the digests of the
# release build, written by lockhart_nlc-start-digests from that build.
ECO_START_COMMIT := 7b81554d7c2715abd6187532b512121f20105f2d
START_SOURCE = $(BUILD)/start/source
START_BUILD ?= $(BUILD)/start/build
START_DIGESTS := $(ROOT)/flow/lockhart_nlc/start_1.0.1.sha256
# Sign-off refuses a start that equals the final layout byte for byte, which
# an unchanged partition does when the flow repeats exactly, so the start
# DEFs that sign-off reads begin with a line that names their source.
START_FROZEN = $(BUILD)/start/frozen
start_results = $(START_BUILD)/$(1)/orfs/results/asap7/$(1)/base
START_FILES := $(foreach level,band_slice adaptation lockhart_nlc,$(addprefix $(level)/orfs/results/asap7/$(level)/base/,6_final.def 6_final.v 6_final.spef))

lockhart_nlc-start:
	@mkdir -p $(BUILD)/start
	@ECO_START_COMMIT=$(ECO_START_COMMIT) $(STAGE) start-source --stamp $(BUILD)/start/source.stamp \
	  --variables ECO_START_COMMIT --outputs $(START_SOURCE) \
	  -- 'rm -rf $(START_SOURCE) && mkdir -p $(START_SOURCE) && git -C $(ROOT) archive $(ECO_START_COMMIT) | tar -x -C $(START_SOURCE)'
	@$(MAKE) --no-print-directory -C $(START_SOURCE) BUILD=$(START_BUILD) -j 2 lockhart_nlc-final
	@cd $(START_BUILD) && sha256sum --strict --quiet -c $(START_DIGESTS) \
	  || { echo "lockhart_nlc-start: the build of $(ECO_START_COMMIT) differs from release 1.0.1"; exit 1; }
	@mkdir -p $(START_FROZEN)
	@$(foreach level,band_slice adaptation lockhart_nlc,{ echo "# Start of the release 1.1 ECO: release 1.0.1 (commit $(ECO_START_COMMIT)), written by make lockhart_nlc-start"; \
	  cat $(call start_results,$(level))/6_final.def; } > $(START_FROZEN)/$(level).def &&) true

lockhart_nlc-start-digests:
	cd $(START_BUILD) && sha256sum $(START_FILES) > $(START_DIGESTS)

.PHONY: lockhart_nlc-start lockhart_nlc-start-digests

# FUNCTIONAL ECO
# The start database and the new synthesis are dumped, compared and patched,
# and the patched database takes the place of the filled route. The grid
# and its bump list are the start's.
ECO_DIR = $(BUILD)/lockhart_nlc/eco
ECO_LIBS = $(foreach vt,$(VT_LIST),$(filter-out %FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
ECO_DUMP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PARTITION_VIEWS)/band_slice.lef $(PARTITION_VIEWS)/adaptation.lef
TOP_RESULTS = $(call orfs_results,lockhart_nlc)

ECO_START_TARGET ?= lockhart_nlc-start

lockhart_nlc-eco: $(ECO_START_TARGET) lockhart_nlc-synth band_slice-views adaptation-views
	@mkdir -p $(ECO_DIR) $(TOP_RESULTS)
	@cp $(call start_results,lockhart_nlc)/6_final.odb $(TOP_RESULTS)/5_5_eco_start.odb
	@cp $(call start_results,lockhart_nlc)/6_final.sdc $(TOP_RESULTS)/5_5_eco_start.sdc
	@cp $(call start_results,lockhart_nlc)/power_sources.toml $(TOP_RESULTS)/power_sources.toml
	@$(STAGE) lockhart_nlc-eco-dump --stamp $(BUILD)/lockhart_nlc/stamps/eco_dump \
	  --inputs $(TOP_RESULTS)/5_5_eco_start.odb $(BUILD)/lockhart_nlc/synth/netlist.v $(ECO_DUMP_LEFS) \
	    $(ROOT)/flow/lockhart_nlc/eco_dump.tcl \
	  --outputs $(ECO_DIR)/start.dump $(ECO_DIR)/new.dump \
	  -- 'DUMP_DB=$(TOP_RESULTS)/5_5_eco_start.odb DUMP_OUT=$(ECO_DIR)/start.dump \
	      $(OPENROAD_EXE) -exit -no_splash $(ROOT)/flow/lockhart_nlc/eco_dump.tcl > $(ECO_DIR)/start_dump.log 2>&1 \
	      && DUMP_DB= DUMP_LEFS="$(ECO_DUMP_LEFS)" DUMP_VERILOG=$(BUILD)/lockhart_nlc/synth/netlist.v \
	      DUMP_TOP=lockhart_nlc DUMP_OUT=$(ECO_DIR)/new.dump \
	      $(OPENROAD_EXE) -exit -no_splash $(ROOT)/flow/lockhart_nlc/eco_dump.tcl > $(ECO_DIR)/new_dump.log 2>&1 \
	      || { tail -5 $(ECO_DIR)/*_dump.log; exit 1; }'
	@$(STAGE) lockhart_nlc-eco-patch --stamp $(BUILD)/lockhart_nlc/stamps/eco_patch \
	  --inputs $(ECO_DIR)/start.dump $(ECO_DIR)/new.dump $(ROOT)/flow/lockhart_nlc/eco_patch.py \
	  --outputs $(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.rpt $(ECO_DIR)/patch.json \
	  -- '$(PYTHON) $(ROOT)/flow/lockhart_nlc/eco_patch.py --start $(ECO_DIR)/start.dump --new $(ECO_DIR)/new.dump \
	      --liberty $(ECO_LIBS) --constant scan_en=0 \
	      --tcl $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.rpt --json $(ECO_DIR)/patch.json'
	@$(STAGE) lockhart_nlc-eco --stamp $(BUILD)/lockhart_nlc/stamps/eco \
	  --inputs $(TOP_RESULTS)/5_5_eco_start.odb $(TOP_RESULTS)/5_5_eco_start.sdc $(ECO_DIR)/patch.tcl \
	    $(ROOT)/flow/lockhart_nlc/eco_functional.tcl $(ROOT)/constraints/lockhart_nlc $(BACKEND_FILES) \
	    $(ROOT)/flow/lockhart_nlc/config.mk $(ROOT)/flow/common/orfs.mk $(TOP_VIEW_FILES) \
	  --outputs $(TOP_RESULTS)/6_1_fill.odb $(ECO_DIR)/eco.log \
	  -- '$(call orfs_command,lockhart_nlc,run RUN_SCRIPT=$(ROOT)/flow/lockhart_nlc/eco_functional.tcl \
	      RUN_LOG_NAME_STEM=5_5_eco ECO_START_DB=5_5_eco_start.odb ECO_START_SDC=5_5_eco_start.sdc \
	      ECO_PATCH_TCL=$(ECO_DIR)/patch.tcl ECO_LOG=$(ECO_DIR)/eco.log) \
	      > $(BUILD)/lockhart_nlc/orfs/5_5_eco.log 2>&1 || { tail -30 $(BUILD)/lockhart_nlc/orfs/5_5_eco.log; exit 1; }'
	@cp $(TOP_RESULTS)/5_5_eco_start.sdc $(TOP_RESULTS)/6_1_fill.sdc
	@$(foreach side,start:5_5_eco_start eco:6_1_fill,$(call orfs_command,lockhart_nlc,run \
	  RUN_SCRIPT=$(ROOT)/flow/lockhart_nlc/eco_congestion.tcl RUN_LOG_NAME_STEM=5_5_congestion_$(word 1,$(subst :, ,$(side))) \
	  CONGESTION_DB=$(word 2,$(subst :, ,$(side))).odb CONGESTION_SDC=5_5_eco_start.sdc \
	  CONGESTION_NAME=5_5_$(word 1,$(subst :, ,$(side)))) > $(ECO_DIR)/congestion_$(word 1,$(subst :, ,$(side))).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/congestion_$(word 1,$(subst :, ,$(side))).log; exit 1; } &&) true
	@( for side in start eco; do \
	  overflow=$$(awk '/Final congestion report/ {found = 1; total = ""} found && /^Total/ {total = $$NF; found = 0} END {print total}' \
	    $(ECO_DIR)/congestion_$$side.log); \
	  if [ -z "$$overflow" ]; then echo "lockhart_nlc-eco: no final congestion report for the $$side"; exit 1; fi; \
	  echo "global route of the $$side: $$overflow tracks over capacity, $$(grep -m1 -o 'Tightest area.*' $(ECO_DIR)/congestion_$$side.log)"; \
	  [ "$$overflow" -eq 0 ] || exit 1; \
	done ) > $(ECO_DIR)/congestion.txt; status=$$?; cat $(ECO_DIR)/congestion.txt; exit $$status

.PHONY: lockhart_nlc-eco

# ECO LOG
# The patch, the stage's own log and the figures that sign-off's frozen
# check gives, from the start DEF and the final one.
lockhart_nlc-eco-log: lockhart_nlc-final
	@{ cat $(ECO_DIR)/patch.rpt; cat $(ECO_DIR)/eco.log; \
	  $(PYTHON) $(ROOT)/flow/lockhart_nlc/eco_figures.py --start $(START_FROZEN)/lockhart_nlc.def \
	    --final $(TOP_RESULTS)/6_final.def --out $(ECO_DIR)/figures.json; } > $(ECO_DIR)/eco_report.txt
	@tail -5 $(ECO_DIR)/eco_report.txt

# Sign-off's frozen figures must be those of the ECO log.
eco-figures:
	$(PYTHON) $(ROOT)/flow/lockhart_nlc/eco_figures.py --start $(START_FROZEN)/lockhart_nlc.def \
	  --final $(TOP_RESULTS)/6_final.def --signoff $(BUILD)/signoff/lockhart_nlc/report.json

test-eco-figures:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) bash $(ROOT)/tests/eco/figures.sh $(START_FROZEN)/lockhart_nlc.def $(TOP_RESULTS)/6_final.def

.PHONY: lockhart_nlc-eco-log eco-figures test-eco-figures
