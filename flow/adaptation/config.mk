ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL := adaptation
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/common/orfs.mk

# Runs of this level repeat exactly at six threads.
export NUM_CORES = 6

# SRAMS
SRAM_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# FLOORPLAN
# The outline is derived in the floorplan document.
export DIE_AREA = 0 0 151.200 134.460
export CORE_AREA = 1.080 1.080 150.120 133.380
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/adaptation/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/adaptation/channels.tcl
export IO_CONSTRAINTS = $(ROOT)/flow/adaptation/pins.tcl
export PDN_TCL = $(ROOT)/flow/adaptation/pdn.tcl

# ROUTING
# The top reaches the partition on M6 at most, and drops its own grid on
# the partition's M6 straps. Each layer's global routing reserve is derived
# in the floorplan note.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export GLOBAL_ROUTING_RESERVE = M2 0.29 M3 0.19 M4 0.12 M5 0.09 M6 0.07

# SCAN
# The scan pins are on the west edge, so each chain is turned to end next to
# its own scan_out pin.
export SCAN_END_AT_OUTPUT = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
# Global routes ended one or two tracks over the adjusted capacity at single
# M2 gcell edges, each time at another place, among the correlators' dense
# AO332 and OA332 cells. Those cells keep a free site on each side
# (padding.tcl), and the placer swells cells where routes pass 85% of
# capacity, not 100%. Without the padding, 90%, 85% and 80% each left one or
# two edges over with the SRAM clock gates in place; a density of 58% routed
# but made the tree 14 ps slower.
export PRE_DETAIL_PLACE_TCL = $(ROOT)/flow/adaptation/padding.tcl
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# CLOCK TREE
# Latency from the partition's clk pin to every flop and SRAM clock pin at SS.
export CLOCK_LATENCY_TARGET = 190
# The tree is balanced behind the top's tap cell, which drives the clk pin.
# The window is judged in flat timing, where the sinks read below the
# placement estimate behind that cell: 16.5 ps on release 1.3 and 14.6 ps on
# release 1.4's first build (clock plan, Latency aims). The padding aims the
# mean of the two, 16 ps, above the target.
export CLOCK_PORT_DRIVER = BUFx12_ASAP7_75t_SL
export CLOCK_LATENCY_ESTIMATE_GAP = 16
# The tree alone lands within a pad step of the target, so the root buffer is
# trimmed first. Behind the tap cell the fastest tree fell 17 ps short and one
# pad overshot by 8 ps (25.6 ps a pad), so the slower flavours of the root
# cells are among the choices too.
export CLOCK_ROOT_TRIM_CELLS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx10_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
# A gated SRAM's tap hangs on the one of three nets above its leaf that
# lands it nearest the mean, and one capture bank's best net still left it
# 17 ps early at 909 ps (167.2 ps flat, under the window). Its tap buffer
# therefore takes the slower cell of these that lands nearest. Weaker cells
# are left out, since a tap may drive a long wire to its gate.
export CLOCK_TAP_TRIM_CELLS = BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L \
  BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
# Only three to five branches of the tree reach the partition's ungated
# flops, so each takes up to two of the nine SRAM clock leaves.
export CLOCK_MACROS_PER_BRANCH = 2
# Those branches are sized up once they carry their SRAM leaves. The eastern
# basis banks still sit 145 um of wire from their branch, so each SRAM leaf
# takes the largest buffer.
export CLOCK_MACRO_BRANCH_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_MACRO_CELL = BUFx16f_ASAP7_75t_SL

# ROUTING
# Without timing weights the router may detour any net around a full gcell
# edge, and the partition's paths keep their margin after routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
  -critical_nets_percentage 0 -verbose

# ROUTED ECO
# Release 1.0 measured the gaps at SS and FF. Flat timing read the
# correlator's inner paths 10.3 ps below the partition's own sign-off
# (+18.3 against +28.6 ps at SS; an earlier layout read the 40-bit
# accumulate loop 8 ps worse, -2.5 against +5.4 ps), while sign-off's setup
# read better than the ECO's own (+9.4 against +2.6 ps). Hold read 2.4 ps
# worse at sign-off than in the ECO (+3.7 against +6.1 ps at FF). The ECO
# keeps 12 ps of setup and 8 ps of hold, and starts below 5 ps of hold.
export ECO_SETUP_FLOOR_PS = 12
export ECO_SETUP_MARGIN_PS = 12
export ECO_HOLD_FLOOR_PS = 5
export ECO_HOLD_MARGIN_PS = 8
