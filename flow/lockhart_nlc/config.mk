ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL := lockhart_nlc
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/common/orfs.mk

# Runs of this level repeat exactly at six threads.
export NUM_CORES = 6

# PARTITIONS
# Abstracts and timing views written by the partition view targets. Each
# corner reads its own views.
export PARTITION_VIEWS = $(BUILD)/lockhart_nlc/partitions
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/band_slice.lef $(PARTITION_VIEWS)/adaptation.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/band_slice_ss.lib $(PARTITION_VIEWS)/adaptation_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/band_slice_ff.lib \
  $(PARTITION_VIEWS)/adaptation_ff.lib

# FLOORPLAN
# The metal revision field has four bits, each a pair of tie cells.
export METAL_REVISION_BITS = 4
# The die follows from the partitions' outlines and the top's own strips: a
# column of rows west of the slices for the band inputs' port buffers, plain
# channels between the slices and between the slices and the adaptation
# partition, and the link strip above the adaptation partition. The west arm
# sets the height, and the notch takes the northeast corner above the link
# strip. The core is the L alone, so no row enters the notch. The outline is
# derived in the floorplan document.
export TOP_MARGIN = 1.08
export TOP_WEST_COLUMN = 4.32
# The slices stand 5.67 um apart, so that with the 234-row slice of release
# 1.2 the west arm keeps the notch at least 120 um tall.
export TOP_SLICE_CHANNEL = 5.67
# The inner channel carries every bus between the west arm and the south
# arm. At 10.8 um its global routes reached 98% of capacity along the
# channel and at the notch corner, and single edges ended a track over, so
# it takes 11.88 um, within the 12 um of a plain channel.
export TOP_INNER_CHANNEL = 11.88
export TOP_LINK_STRIP = 16.2
TOP_OUTLINE = python3 $(ROOT)/flow/lockhart_nlc/outline.py --margin $(TOP_MARGIN) \
  --west-column $(TOP_WEST_COLUMN) --slice-channel $(TOP_SLICE_CHANNEL) \
  --inner-channel $(TOP_INNER_CHANNEL) --link-strip $(TOP_LINK_STRIP) --min-notch-height 120
export DIE_AREA := $(shell $(TOP_OUTLINE) die)
export CORE_AREA := $(shell $(TOP_OUTLINE) core)
ifeq ($(strip $(DIE_AREA)),)
$(error the top's outline could not be derived; run flow/lockhart_nlc/outline.py report)
endif
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/lockhart_nlc/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/lockhart_nlc/blockages.tcl
export IO_CONSTRAINTS = $(ROOT)/flow/lockhart_nlc/pins.tcl
export PDN_TCL = $(ROOT)/flow/lockhart_nlc/pdn.tcl
export TOP_M7_SHIFT ?= 0
export POST_PDN_TCL = $(ROOT)/flow/lockhart_nlc/bumps.tcl

# ROUTING
# Signals up to M7, the only layer free over the partitions. M8 and M9 carry
# the supply mesh. Each layer's global routing reserve is derived in the
# floorplan note.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTING_RESERVE = M2 0.15 M3 0.11 M4 0.09 M5 0.07 M6 0.07 M7 0.06

# SCAN
# The top's own chains are 20 to 23, and chains 0 to 19 pass through the
# partitions by the RTL's wiring.
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 20
export SCAN_END_AT_OUTPUT = 1

# PLACEMENT
# The flow's own port buffering is off. The hook below buffers the ports
# after global placement, next to their pins.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/lockhart_nlc/place_ports.tcl

# CLOCK TREE
# The top builds its own trunk from the south clk pin. Each partition's clk
# pin and the top's own flops are padded to their latency at SS, and the
# tree builder makes only the leaves under the trunk's taps.
export PRE_CTS_TCL = $(ROOT)/flow/lockhart_nlc/clock_trunk.tcl
export POST_CTS_TCL = $(ROOT)/flow/lockhart_nlc/clock_balance.tcl
export CLOCK_PARTITION_TARGET = 290
export CLOCK_FLOP_TARGET = 480
# The registers that capture the residual link from its pins are clocked
# early, inside the top's 480 +-35 ps window, because the port's zero
# minimum delay against the mean arrival, with the derates, asked for about
# 30 ps of hold buffers on every bit (443 of the top's 697 hold buffers).
# Aimed at 455 ps, they landed at 443 to 446 ps in flat timing, below the
# window, so they aim at 462 ps.
export CLOCK_INPUT_TARGET = 462
# With the trunk held in place after the balance, the routed top read the
# partitions' clk pins within 4 ps of the placement estimate of the same
# trunk. Left movable, the repairs at global route had moved slice 0's tap
# and trunk node 31 um, and the pins read 13 to 28 ps late.
export CLOCK_LATENCY_ESTIMATE_GAP = 0
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx12_ASAP7_75t_SL

# GLOBAL ROUTE
# The shared reports, and the partition pins and the top's own registers
# apart.
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/lockhart_nlc/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/lockhart_nlc/route_report.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(ROOT)/flow/lockhart_nlc/final_report.tcl
export PRE_FINAL_REPORT_TCL = $(ROOT)/flow/lockhart_nlc/final_rc.tcl
# The partitions' GDS, with their via cells renamed for the merge.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/band_slice.gds $(PARTITION_VIEWS)/adaptation.gds

# HOLD
# The top's own paths time alike in flat timing, so they keep half the shared
# margin. At 10 ps the repair at global route alone added 473 buffers to
# ends that met hold by 6 ps or more.
export HOLD_SLACK_MARGIN = 5

# ROUTED ECO
# Release 1.0 read the top's sign-off hold at FF 0.1 ps below the ECO's own
# (+9.0 against +9.1 ps) and its setup at SS 5.7 ps above it (+55.5 against
# +49.8 ps), so the common floors stay.
