ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
# The slot derivative is the top's design under a floorplan of its own, so
# the flow reads the top's netlist and constraints and writes its databases
# under the slot's name.
LEVEL := lockhart_nlc
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/common/orfs.mk
export DESIGN_NICKNAME = lockhart_nlc_slot
SLOT_FLOW := $(ROOT)/flow/lockhart_nlc_slot
TOP_FLOW := $(ROOT)/flow/lockhart_nlc

# From the tree on, the flow reads the slot's constraints, which add the
# slices' band and register inputs to the budgets that the flow times.
export SDC_FILE = $(ROOT)/constraints/lockhart_nlc_slot/flow.sdc

# Runs of this level repeat exactly at six threads.
export NUM_CORES = 6

# PARTITIONS
# Release 1.4's partitions, through the same abstracts and timing views as
# the L top. Each corner reads its own views.
export PARTITION_VIEWS = $(BUILD)/lockhart_nlc/partitions
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/band_slice.lef $(PARTITION_VIEWS)/adaptation.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/band_slice_ss.lib $(PARTITION_VIEWS)/adaptation_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/band_slice_ff.lib \
  $(PARTITION_VIEWS)/adaptation_ff.lib

# FLOORPLAN
export METAL_REVISION_BITS = 4
# The slot is 170.0 um wide. The adaptation partition stands on the south
# edge and the four slices above it, so the height is the partitions' own
# plus the channels between them. The widths of the band input column and
# the channels are derived in the floorplan note.
export SLOT_WIDTH = 170.0
export SLOT_MAX_HEIGHT = 430.0
export SLOT_MARGIN = 1.08
export SLOT_WEST_COLUMN = 4.32
export SLOT_SLICE_CHANNEL = 1.62
export SLOT_LINK_CHANNEL = 8.10
SLOT_OUTLINE = python3 $(SLOT_FLOW)/outline.py --width $(SLOT_WIDTH) --max-height $(SLOT_MAX_HEIGHT) \
  --margin $(SLOT_MARGIN) --west-column $(SLOT_WEST_COLUMN) --slice-channel $(SLOT_SLICE_CHANNEL) \
  --link-channel $(SLOT_LINK_CHANNEL)
export DIE_AREA := $(shell $(SLOT_OUTLINE) die)
export CORE_AREA := $(shell $(SLOT_OUTLINE) core)
ifeq ($(strip $(DIE_AREA)),)
$(error the slot's outline could not be derived; run flow/lockhart_nlc_slot/outline.py report)
endif
export MACRO_PLACEMENT_TCL = $(SLOT_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(SLOT_FLOW)/pins.tcl
export PDN_TCL = $(SLOT_FLOW)/pdn.tcl
export TOP_M7_SHIFT ?= 0
export POST_PDN_TCL = $(SLOT_FLOW)/bumps.tcl

# ROUTING
# Signals up to M7, the only layer free over the partitions. M8 and M9 carry
# the supply mesh. The reserves are derived in the floorplan note.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTING_RESERVE = M2 0.15 M3 0.11 M4 0.09 M5 0.07 M6 0.07 M7 0.06

# SCAN
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 20
export SCAN_END_AT_OUTPUT = 1

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(SLOT_FLOW)/place_ports.tcl

# CLOCK TREE
# The L top's trunk and balance on the slot's trunk geometry, with the L
# top's targets.
export PRE_CTS_TCL = $(SLOT_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
export CLOCK_PARTITION_TARGET = 290
export CLOCK_FLOP_TARGET = 480
export CLOCK_INPUT_TARGET = 462
# The first routed slot read every partition clk pin earlier than the
# balance had set it: the adaptation partition by 2.6 ps and the slices by
# 9.6, 10.9, 15.2 and 17.7 ps, growing with the trunk's length, and the top's
# registers by 8.5 ps on their mean. Slice 3 then stood at 265.8 ps, outside
# its 290 +-15 ps window. The targets are raised by 12 ps, the mean of the
# partition pins' gaps rounded up, so that every pin lands inside.
export CLOCK_LATENCY_ESTIMATE_GAP = 12
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx12_ASAP7_75t_SL

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_report.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/band_slice.gds $(PARTITION_VIEWS)/adaptation.gds

# HOLD
export HOLD_SLACK_MARGIN = 5
