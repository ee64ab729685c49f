# ORFS SETTINGS OF EVERY LEVEL
# A level's config.mk sets ROOT and LEVEL, then includes this file.
export PLATFORM = asap7
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)

# NETLIST AND CONSTRAINTS
# The netlist comes from the level's own synthesis; the flow only reads it.
export SYNTH_NETLIST_FILES = $(BUILD)/$(LEVEL)/synth/netlist.v
export SDC_FILE = $(ROOT)/constraints/$(LEVEL)/flow.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SCAN
export SCAN_CHAINS ?= 4
export SCAN_MAX_LENGTH ?= 2000
export POST_FLOORPLAN_TCL = $(ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/scan_stitch.tcl

# FLOORPLAN
export TAPCELL_TCL = $(ROOT)/flow/common/tapcell.tcl
export TAP_DISTANCE ?= 25

# PLACEMENT
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/placed_report.tcl
