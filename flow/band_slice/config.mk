ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL := band_slice
BUILD ?= $(ROOT)/build
include $(ROOT)/flow/common/orfs.mk

# MACROS
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

# FLOORPLAN
# The outline is derived in flow/band_slice/README.rst.
export DIE_AREA = 0 0 106.920 63.180
export CORE_AREA = 0.540 0.270 106.380 62.910
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/band_slice/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export IO_CONSTRAINTS = $(ROOT)/flow/band_slice/pins.tcl
export PDN_TCL = $(ROOT)/flow/band_slice/pdn.tcl

# PLACEMENT
# With the coefficient sets behind nine clock gates, the global route ended
# one track over the adjusted capacity at a single M2 gcell edge. As in the
# adaptation partition, the placer swells cells where routes pass 90% of
# capacity, not 100%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# ROUTING
# The top reaches the slice on M6 at most, and drops its own grid on the
# slice's M6 straps. Each layer's global routing reserve is derived in the
# floorplan note.
export MAX_ROUTING_LAYER = M6
export GLOBAL_ROUTING_RESERVE = M2 0.41 M3 0.22 M4 0.13 M5 0.10 M6 0.07

# CLOCK TREE
# Latency from the slice's clk pin to its flops and the deskew line at SS.
export CLOCK_LATENCY_TARGET = 190

# The tree is balanced behind the top's tap cell, which drives the clk pin.
# Flat timing reads the slices' sinks below the placement estimate behind
# that cell: 9.0 ps on release 1.3 and 10.2 ps on release 1.4's first build
# (clock plan, Latency aims). The padding aims the mean, 10 ps, above the
# target.
export CLOCK_PORT_DRIVER = BUFx12_ASAP7_75t_SL
export CLOCK_LATENCY_ESTIMATE_GAP = 10

# POWER
# The routed ECO gives each logic cell the next slower flavour where the
# worst setup path through it keeps ECO_VT_KEEP_PS of slack at SS. The
# released slice keeps 12 ps, the ECO's own setup floor below, which covers
# only the measured gaps to sign-off and to flat timing. The next new
# implementation of the slice takes 122 ps, which also leaves room for a
# metal fix at the spares' 45 um reach. One run at 122 ps drew 0.26 mW more
# and missed the slice's power goal (power note, Flavour by slack and Kept
# slack for a metal fix). The router's own power recovery changed no cell
# (tools/README.rst).
export ECO_VT_KEEP_PS = 12

# ROUTED ECO
# Release 1.0 measured two gaps on this slice at SS. Sign-off's extraction
# after metal fill read setup 2.8 ps below the ECO's own (+4.2 against
# +1.4 ps), and flat timing read the slice's inner paths 9.0 ps below its own
# sign-off (+19.1 against +28.1 ps). The ECO keeps 12 ps of setup, above
# both. Hold read 1.0 ps better at sign-off and 0.4 ps better flat, so the
# common hold floor stays.
export ECO_SETUP_FLOOR_PS = 12
export ECO_SETUP_MARGIN_PS = 12
