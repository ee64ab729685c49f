# BAND SLICE
band_slice_FLOORPLAN_FILES := $(ROOT)/flow/band_slice/macros.tcl $(ROOT)/flow/band_slice/pins.tcl \
  $(ROOT)/flow/band_slice/pdn.tcl
band_slice_PLACE_FILES :=

$(eval $(call layout_rules,band_slice))
$(eval $(call check_rules,band_slice))
$(eval $(call equivalence_rules,band_slice))
$(eval $(call backend_rules,band_slice))
