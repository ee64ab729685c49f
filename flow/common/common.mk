# SETTINGS OF EVERY LEVEL
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES := 6

PYTHON ?= python3
STAGE = $(PYTHON) $(ROOT)/flow/common/stage.py

# CELL LIBRARIES
# The first flavour gives the flip-flops and the clock buffers.
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_LIST),$(filter-out %FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
SLOW_CELL_LIBS := $(call corner_libs,SS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# The platform's own bars, then DFFHQx4, which has no scan twin, and the
# flops and latches that the scan swap cannot take.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*

# LEVELS
# flow/common/levels.mk sets LEVEL_TOP, LEVEL_RTL, LEVEL_MACROS and the rest,
# and flow/LEVEL/level.mk calls the layout rules below with its own name.
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)

# SYNTHESIS RULE
# $(call synthesis_rule,LEVEL)
define synthesis_rule
$(1)-synth: check-tools
	@mkdir -p $(BUILD)/$(1)/synth
	@SYNTH_TOP="$$($(1)_TOP)" \
	SYNTH_RTL="$$($(1)_RTL)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$$(call macro_libs,$$($(1)_MACROS)) $$($(1)_BOX_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $$(call macro_lefs,$$($(1)_MACROS))" \
	SYNTH_RC_TCL="$(PLATFORM_DIR)/setRC.tcl" \
	SYNTH_DONT_USE="$$(strip $(DONT_USE) $$($(1)_DONT_USE))" \
	SYNTH_ESTIMATE="$$($(1)_SYNTH_ESTIMATE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_PORT_BUFFER="BUFx2_ASAP7_75t_L" \
	SYNTH_SDC="$(ROOT)/constraints/$(1)/func.sdc" \
	SYNTH_SDC_DIR="/opt/signoff" \
	SYNTH_OUT="$(BUILD)/$(1)/synth" \
	$(STAGE) $(1)-synth --stamp $(BUILD)/$(1)/stamps/synth \
	  --inputs $$($(1)_RTL) $(ROOT)/constraints/$(1) $(SYNTH_FILES) \
	  --variables SYNTH_TOP SYNTH_BLACKBOXES SYNTH_CELL_LIBS SYNTH_MACRO_LIBS SYNTH_DONT_USE SYNTH_ESTIMATE NUM_CORES \
	  --outputs $(BUILD)/$(1)/synth/netlist.v \
	  -- "$(call synth_command,$(BUILD)/$(1)/synth) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }"
	@$(PYTHON) $(ROOT)/scripts/check_cells.py --netlist $(BUILD)/$(1)/synth/netlist.v \
	  --boxes $$($(1)_BLACKBOXES) --report $(BUILD)/$(1)/synth/cell_check.txt

.PHONY: $(1)-synth
endef

# LAYOUT STAGES
# The ORFS steps run one at a time through stage.py, so each step reruns only
# when its own inputs or its database before it changed.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# $(call orfs_command,LEVEL,STEPS)
orfs_command = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs DONT_USE_CELLS="$(DONT_USE)" $(2)

# $(call orfs_results,LEVEL)
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# $(call orfs_step,LEVEL,STEP,RESULTS,INPUTS): a stamped ORFS step.
# A level's LEVEL_STAGE_FILES are inputs of every one of its steps.
define orfs_step
$(STAGE) $(1)-$(2) --stamp $(BUILD)/$(1)/stamps/$(2) \
  --inputs $(4) $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/common/orfs.mk $($(1)_STAGE_FILES) \
  --outputs $(addprefix $(call orfs_results,$(1))/,$(3)) \
  -- '$(call orfs_command,$(1),do-$(2))'
endef

# $(call layout_rules,LEVEL): LEVEL-floorplan and LEVEL-place. The level's
# LEVEL_FLOORPLAN_FILES and LEVEL_PLACE_FILES name its own hooks and scripts.
# A level that lays out another level's design (LEVEL_DESIGN_LEVEL) reads
# that level's netlist and constraints.
level_design = $(or $($(1)_DESIGN_LEVEL),$(1))

define layout_rules
$(1)-import: $(call level_design,$(1))-synth
	@mkdir -p $(call orfs_results,$(1))
	@$(STAGE) $(1)-import --stamp $(BUILD)/$(1)/stamps/1_synth \
	  --inputs $(BUILD)/$(call level_design,$(1))/synth/netlist.v $(ROOT)/constraints/$(call level_design,$(1)) \
	    $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/common/orfs.mk $$($(1)_STAGE_FILES) \
	  --outputs $(call orfs_results,$(1))/1_synth.odb $(call orfs_results,$(1))/1_synth.sdc \
	  -- 'cp $(BUILD)/$(call level_design,$(1))/synth/netlist.v $(call orfs_results,$(1))/1_2_yosys.v && \
	      echo "source $(ROOT)/constraints/$(call level_design,$(1))/flow.sdc" > $(call orfs_results,$(1))/1_2_yosys.sdc && \
	      $(call orfs_command,$(1),do-1_synth)'

$(1)-floorplan: $(1)-import
	@$(call orfs_step,$(1),2_1_floorplan,2_1_floorplan.odb,$(call orfs_results,$(1))/1_synth.odb $(call orfs_results,$(1))/1_synth.sdc $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/common/fastroute.tcl $(ROOT)/flow/common/revision_hold.tcl $$($(1)_FLOORPLAN_FILES))
	@$(call orfs_step,$(1),2_2_floorplan_macro,2_2_floorplan_macro.odb,$(call orfs_results,$(1))/2_1_floorplan.odb $(call orfs_results,$(1))/2_1_floorplan.sdc $$($(1)_FLOORPLAN_FILES))
	@$(call orfs_step,$(1),2_3_floorplan_tapcell,2_3_floorplan_tapcell.odb,$(call orfs_results,$(1))/2_2_floorplan_macro.odb $(ROOT)/flow/common/tapcell.tcl)
	@$(call orfs_step,$(1),2_4_floorplan_pdn,2_4_floorplan_pdn.odb,$(call orfs_results,$(1))/2_3_floorplan_tapcell.odb $$($(1)_FLOORPLAN_FILES))
	@cp $(call orfs_results,$(1))/2_4_floorplan_pdn.odb $(call orfs_results,$(1))/2_floorplan.odb
	@cp $(call orfs_results,$(1))/2_1_floorplan.sdc $(call orfs_results,$(1))/2_floorplan.sdc

$(1)-place: $(1)-floorplan
	@$(call orfs_step,$(1),3_1_place_gp_skip_io,3_1_place_gp_skip_io.odb,$(call orfs_results,$(1))/2_floorplan.odb $(call orfs_results,$(1))/2_floorplan.sdc)
	@$(call orfs_step,$(1),3_2_place_iop,3_2_place_iop.odb,$(call orfs_results,$(1))/3_1_place_gp_skip_io.odb)
	@$(call orfs_step,$(1),3_3_place_gp,3_3_place_gp.odb,$(call orfs_results,$(1))/3_2_place_iop.odb $(call orfs_results,$(1))/2_floorplan.sdc $(ROOT)/flow/common/global_place_post.tcl $(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/spares.tcl)
	@$(call orfs_step,$(1),3_4_place_resized,3_4_place_resized.odb,$(call orfs_results,$(1))/3_3_place_gp.odb $(call orfs_results,$(1))/2_floorplan.sdc)
	@$(call orfs_step,$(1),3_5_place_dp,3_5_place_dp.odb 3_place.def 3_place.v,$(call orfs_results,$(1))/3_4_place_resized.odb $(call orfs_results,$(1))/2_floorplan.sdc $(ROOT)/flow/common/placed_report.tcl $(ROOT)/flow/common/spares_hold.tcl $$($(1)_PLACE_FILES))
	@cp $(call orfs_results,$(1))/3_5_place_dp.odb $(call orfs_results,$(1))/3_place.odb
	@cp $(call orfs_results,$(1))/2_floorplan.sdc $(call orfs_results,$(1))/3_place.sdc

.PHONY: $(1)-import $(1)-floorplan $(1)-place
endef

# LATER LAYOUT STAGES
# $(call backend_rules,LEVEL): LEVEL-cts, -grt, -route, -final, -gds and
# -handoff (the abstract and timing views). Detailed routing starts only
# from clean global routes (flow/common/route_gate.tcl). The route stage ends
# with a timing ECO on the routed database (flow/common/eco.tcl), which
# passes it through unchanged where nothing misses.
BACKEND_FILES := $(ROOT)/flow/common/stage_report.tcl
results_of = $(addprefix $(call orfs_results,$(1))/,$(2))
VIEW_CORNERS := slow:ss typ:tt fast:ff

define backend_rules
$(1)-cts: $(1)-place
	@$(call orfs_step,$(1),4_1_cts,4_1_cts.odb 4_cts.sdc,$(call results_of,$(1),3_place.odb 3_place.sdc) $(ROOT)/constraints/$(call level_design,$(1)) $(BACKEND_FILES) $(ROOT)/flow/common/cts_prepare.tcl $(ROOT)/flow/common/cts_repair.tcl)
	@cp $(call results_of,$(1),4_1_cts.odb) $(call results_of,$(1),4_cts.odb)

$(1)-grt: $(1)-cts
	@$(call orfs_step,$(1),5_1_grt,5_1_grt.odb 5_1_grt.sdc 5_1_grt_overflow.txt,$(call results_of,$(1),4_cts.odb 4_cts.sdc) $(BACKEND_FILES) $(ROOT)/flow/common/route_report.tcl $(ROOT)/flow/common/route_overflow.tcl $(ROOT)/flow/common/route_start.tcl)

$(1)-route: $(1)-grt
	@$(call orfs_step,$(1),5_2_route,5_2_route.odb,$(call results_of,$(1),5_1_grt.odb 5_1_grt.sdc 5_1_grt_overflow.txt) $(ROOT)/flow/common/route_gate.tcl)
	@$(call orfs_step,$(1),5_3_fillcell,5_3_fillcell.odb,$(call results_of,$(1),5_2_route.odb))
	@$(STAGE) $(1)-5_4_eco --stamp $(BUILD)/$(1)/stamps/5_4_eco \
	  --inputs $(call results_of,$(1),5_3_fillcell.odb 5_1_grt.sdc) $(ROOT)/constraints/$(call level_design,$(1)) $(BACKEND_FILES) \
	    $(ROOT)/flow/common/eco.tcl $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/common/orfs.mk \
	  --outputs $(call results_of,$(1),5_4_eco.odb) \
	  -- '$(call orfs_command,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) \
	      > $(BUILD)/$(1)/orfs/5_4_eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/orfs/5_4_eco.log; exit 1; }'
	@cp $(call results_of,$(1),5_4_eco.odb) $(call results_of,$(1),5_route.odb)
	@cp $(call results_of,$(1),5_1_grt.sdc) $(call results_of,$(1),5_route.sdc)

$(1)-final: $(1)-route
	@$(call orfs_step,$(1),6_1_fill,6_1_fill.odb,$(call results_of,$(1),5_route.odb 5_route.sdc))
	@cp $(call results_of,$(1),5_route.sdc) $(call results_of,$(1),6_1_fill.sdc)
	@cp $(call results_of,$(1),5_route.sdc) $(call results_of,$(1),6_final.sdc)
	@$(call orfs_step,$(1),6_report,6_final.odb 6_final.def 6_final.v 6_final.spef,$(call results_of,$(1),6_1_fill.odb 6_1_fill.sdc) $(BACKEND_FILES) $(ROOT)/flow/common/final_timing.tcl)

$(1)-gds: $(1)-final
	@$(call orfs_step,$(1),gds,6_final.gds,$(call results_of,$(1),6_final.def 6_final.odb))

# One session for each corner; the slow one also writes the abstract.
$(1)-handoff: $(1)-gds
	@mkdir -p $(BUILD)/$(1)/views
	@$$(foreach view,$(VIEW_CORNERS),$(STAGE) $(1)-handoff-$$(word 2,$$(subst :, ,$$(view))) \
	  --stamp $(BUILD)/$(1)/stamps/views_$$(word 2,$$(subst :, ,$$(view))) \
	  --inputs $(call results_of,$(1),6_final.odb 6_final.spef) $(ROOT)/constraints/$(call level_design,$(1)) $(ROOT)/flow/common/views.tcl \
	    $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/common/orfs.mk \
	  --outputs $(BUILD)/$(1)/views/$(call level_design,$(1))_$$(word 2,$$(subst :, ,$$(view))).lib \
	    $(BUILD)/$(1)/views/$(call level_design,$(1))_$$(word 2,$$(subst :, ,$$(view))).clock \
	    $$(if $$(filter slow:%,$$(view)),$(BUILD)/$(1)/views/$(call level_design,$(1)).lef) \
	  -- '$(call orfs_command,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl \
	      RUN_LOG_NAME_STEM=views_$$(word 2,$$(subst :, ,$$(view))) CORNERS=$$(word 1,$$(subst :, ,$$(view))) \
	      VIEWS_TAG=$$(word 2,$$(subst :, ,$$(view))) VIEWS_DIR=$(BUILD)/$(1)/views \
	      VIEWS_SDC=$(ROOT)/constraints/$(call level_design,$(1))/views.sdc VIEWS_LEF=$$(if $$(filter slow:%,$$(view)),1,0)) \
	      > $(BUILD)/$(1)/views/$$(word 2,$$(subst :, ,$$(view))).log 2>&1 || { tail -20 $(BUILD)/$(1)/views/$$(word 2,$$(subst :, ,$$(view))).log; exit 1; }' &&) true

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-handoff
endef

# CHECKS
# $(call check_rules,LEVEL): the placed level against its targets in
# flow/LEVEL/targets.tcl, with the settings that the flow actually used.
orfs_setting = $(shell $(call orfs_command,$(1),print-$(2)) | sed -n 's/^$(2): //p')
LEFS = $(TECH_LEF) $(CELL_LEFS)

define check_rules
$(1)-check: $(1)-place
	@mkdir -p $(BUILD)/$(1)/checks
	$(PYTHON) $(ROOT)/scripts/check_cells.py --def $(call orfs_results,$(1))/3_place.def --scan \
	  --report $(BUILD)/$(1)/checks/placed_cells.rpt
	LEFS="$(LEFS) $$(call macro_lefs,$$($(1)_MACROS))" \
	DEF=$(call orfs_results,$(1))/3_place.def \
	TARGETS=$(ROOT)/flow/$(1)/targets.tcl \
	REPORT=$(BUILD)/$(1)/checks/floorplan.rpt \
	FLOW_MAX_ROUTING_LAYER="$$(call orfs_setting,$(1),MAX_ROUTING_LAYER)" \
	FLOW_SCAN_CHAINS="$$(call orfs_setting,$(1),SCAN_CHAINS)" \
	timeout 600 openroad -exit -no_splash $(ROOT)/scripts/check_floorplan.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/runtime \
	LEFS="$(LEFS) $$(call macro_lefs,$$($(1)_MACROS))" \
	DEF=$(call orfs_results,$(1))/3_place.def IMAGE=$(BUILD)/$(1)/checks/placed.png \
	timeout 300 openroad -exit -no_splash $(ROOT)/flow/common/layout_image.tcl > $(BUILD)/$(1)/checks/image.log 2>&1

.PHONY: $(1)-check
endef

# EQUIVALENCE
# $(call equivalence_rules,LEVEL): the placed netlist against the RTL, with
# scan_en held low and the scan outputs, which only the layout drives, left
# out of both designs.
define equivalence_rules
$(1)-equiv: $(1)-place
	@$(STAGE) $(1)-equiv --stamp $(BUILD)/$(1)/stamps/equiv \
	  --inputs $(call orfs_results,$(1))/3_place.v $(BUILD)/$(1)/synth/netlist.v $$($(1)_RTL) $(EQUIV_FILES) \
	  --outputs $(BUILD)/$(1)/equiv/report.json \
	  -- 'EQUIV_WORK=$(BUILD)/$(1)/equiv EQUIV_TOP=$$($(1)_TOP) EQUIV_RTL="$$($(1)_RTL)" \
	      EQUIV_NETLIST=$(call orfs_results,$(1))/3_place.v EQUIV_HINTS=$(BUILD)/$(1)/synth/stages \
	      EQUIV_LIBS="$(SLOW_CELL_LIBS) $$(call macro_libs,$$($(1)_MACROS))" \
	      EQUIV_STRIP=scan_out EQUIV_CONSTANTS=scan_en=0 EQUIV_CLOCKS=clk EQUIV_WALL=900 \
	      $(EQUIV_CMD)'

.PHONY: $(1)-equiv
endef
