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
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/common/global_place_post.tcl

# FLOORPLAN
# Only the top holds the metal revision's cells (four bits).
export METAL_REVISION_BITS ?= 0
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/common/revision_hold.tcl
export TAPCELL_TCL = $(ROOT)/flow/common/tapcell.tcl
export TAP_DISTANCE ?= 25

# PLACEMENT
# Spare cells: one cluster in every bin of this pitch that holds any logic
# after global placement (floorplan note, Spare cells).
export SPARE_PITCH_UM ?= 20
export SPARE_MIN_CELLS ?= 1
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/placed_report.tcl

# CLOCK TREE
# Timing repair after the tree runs in the hook, once the constraints are
# read again against the built tree. The flow unsets SDC_FILE by then.
export FLOW_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL = $(ROOT)/flow/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export CLOCK_PAD_CELL = BUFx4_ASAP7_75t_L
export CLOCK_PAD_TRIM_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R \
  BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R
export CLOCK_MACRO_CELL = BUFx12_ASAP7_75t_SL
# A macro behind its own clock gate is driven by the gate in the leaf
# buffer's place, so the gate takes a cell as strong as that buffer.
export CLOCK_MACRO_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export HOLD_BUFFER_NAMES = hold*
# A port that the repairs left bare gets this buffer after the tree.
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_SL

# Hold is repaired at SS and FF. The margin covers the few picoseconds by
# which hold inside a block reads worse in flat timing at the top.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export FASTROUTE_TCL = $(ROOT)/flow/common/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/common/route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/common/route_report.tcl
export PRE_DETAIL_ROUTE_TCL = $(ROOT)/flow/common/route_gate.tcl
export ROUTE_GATE_SETUP_PS ?= 20
export ROUTE_GATE_HOLD_PS ?= 5
export ROUTE_GATE_OVERFLOW ?= 0

# ROUTED ECO
# Ends under the floor get hold buffers up to the margin, in picoseconds.
# Sign-off's extraction after metal fill read hold up to 2 ps away from the
# ECO's own, and the adaptation partition once signed off at +0.2 ps, so
# every level keeps at least 3 ps of hold out of the ECO.
export ECO_HOLD_FLOOR_PS ?= 3
export ECO_HOLD_MARGIN_PS ?= 5
# The final extraction, after metal fill, read setup up to 2.1 ps below the
# ECO's own on the adaptation partition, so the repairs keep 5 ps in hand.
export ECO_SETUP_MARGIN_PS ?= 5
# Ends under the setup floor start the ECO too.
export ECO_SETUP_FLOOR_PS ?= 0

# FINAL
# The deskew line and the other fake memories have no layout.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(ROOT)/flow/common/final_timing.tcl
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
