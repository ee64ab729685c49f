# LEVELS AND THEIR SOURCES
# Each level is synthesized on its own. A level.mk in flow/LEVEL adds the
# layout targets of that level.
LEVELS := band_slice adaptation lockhart_nlc

PACKAGE_RTL := $(ROOT)/rtl/common/nlc_pkg.sv
GATE_RTL := $(ROOT)/rtl/common/clock_gate.sv
SLICE_RTL := $(ROOT)/rtl/common/sram_deskew.sv $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))
ADAPT_RTL := $(ROOT)/rtl/common/sram_basis.sv $(ROOT)/rtl/common/sram_residual.sv \
  $(ROOT)/rtl/common/sram_coef.sv $(sort $(wildcard $(ROOT)/rtl/adapt/*.sv))
TOP_RTL := $(ROOT)/rtl/common/sync_cell.sv $(ROOT)/rtl/common/metal_revision.sv $(sort $(wildcard $(ROOT)/rtl/top/*.sv))

band_slice_TOP := band_slice
band_slice_RTL ?= $(PACKAGE_RTL) $(GATE_RTL) $(SLICE_RTL)
band_slice_MACROS := fakeregfile_32x46

adaptation_TOP := adaptation
adaptation_RTL ?= $(PACKAGE_RTL) $(GATE_RTL) $(ADAPT_RTL)
adaptation_MACROS := fakeram_256x64 fakeram_256x128 fakeram7_64x28

# The partitions are black boxes at the top. Their Liberty views come from
# the partitions' layouts once these exist.
lockhart_nlc_TOP := lockhart_nlc
lockhart_nlc_RTL ?= $(PACKAGE_RTL) $(GATE_RTL) $(SLICE_RTL) $(ADAPT_RTL) $(TOP_RTL)
lockhart_nlc_BLACKBOXES := band_slice adaptation
lockhart_nlc_BOX_LIBS ?=

$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))
