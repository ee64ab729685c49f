# SLOT DERIVATIVE
# Release 1.4's top RTL and partitions in a rectangular slot 170.0 um wide.
# The slot lays out the top's netlist under a floorplan of its own and reads
# the partitions through the L top's views, so both tops place the same
# partitions.
lockhart_nlc_slot_DESIGN_LEVEL := lockhart_nlc
lockhart_nlc_slot_MACROS := $(lockhart_nlc_MACROS)
SLOT_FLOW_DIR := $(ROOT)/flow/lockhart_nlc_slot
SLOT_GEOMETRY_FILES := $(SLOT_FLOW_DIR)/geometry.tcl $(SLOT_FLOW_DIR)/outline.py \
  $(ROOT)/flow/band_slice/config.mk $(ROOT)/flow/adaptation/config.mk
lockhart_nlc_slot_FLOORPLAN_FILES := $(SLOT_GEOMETRY_FILES) $(SLOT_FLOW_DIR)/macros.tcl $(SLOT_FLOW_DIR)/pins.tcl \
  $(SLOT_FLOW_DIR)/pdn.tcl $(SLOT_FLOW_DIR)/bumps.tcl $(TOP_VIEW_FILES)
lockhart_nlc_slot_PLACE_FILES := $(TOP_VIEW_FILES) $(SLOT_GEOMETRY_FILES) $(SLOT_FLOW_DIR)/place_ports.tcl
lockhart_nlc_slot_STAGE_FILES := $(TOP_VIEW_FILES)

$(eval $(call layout_rules,lockhart_nlc_slot))

lockhart_nlc_slot-import: band_slice-views adaptation-views

SLOT_BACKEND_FILES := $(SLOT_FLOW_DIR)/clock_trunk.tcl $(ROOT)/flow/lockhart_nlc/clock_balance.tcl \
  $(ROOT)/flow/lockhart_nlc/clock_report.tcl $(ROOT)/flow/lockhart_nlc/route_prepare.tcl \
  $(ROOT)/flow/lockhart_nlc/route_report.tcl $(ROOT)/flow/lockhart_nlc/final_rc.tcl \
  $(ROOT)/flow/lockhart_nlc/final_report.tcl $(TOP_VIEW_FILES) $(SLOT_GEOMETRY_FILES) \
  $(ROOT)/constraints/lockhart_nlc_slot
BACKEND_FILES += $(SLOT_BACKEND_FILES)
$(eval $(call backend_rules,lockhart_nlc_slot))
BACKEND_FILES := $(SHARED_BACKEND_FILES)

# The slot's GDS merges the same renamed partition copies as the L top's.
lockhart_nlc_slot-gds: lockhart_nlc-partition-gds
