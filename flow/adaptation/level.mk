# ADAPTATION PARTITION
adaptation_FLOORPLAN_FILES := $(ROOT)/flow/adaptation/macros.tcl $(ROOT)/flow/adaptation/channels.tcl \
  $(ROOT)/flow/adaptation/pins.tcl $(ROOT)/flow/adaptation/pdn.tcl
adaptation_PLACE_FILES :=

$(eval $(call layout_rules,adaptation))
$(eval $(call check_rules,adaptation))
$(eval $(call equivalence_rules,adaptation))
