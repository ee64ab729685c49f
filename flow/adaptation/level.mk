# ADAPTATION PARTITION
# Synthesis allows for the derate and the clock uncertainty, which its
# estimate leaves out. It takes LVT and SLVT flops only, because an RVT scan
# flop costs about 45 ps more of clock-to-output and setup than an LVT one,
# which the correlator's one-cycle loops cannot spare.
adaptation_SYNTH_ESTIMATE := derate 0.05 aim 0.95
adaptation_DONT_USE := DFFHQN*_ASAP7_75t_R

adaptation_FLOORPLAN_FILES := $(ROOT)/flow/adaptation/macros.tcl $(ROOT)/flow/adaptation/channels.tcl \
  $(ROOT)/flow/adaptation/pins.tcl $(ROOT)/flow/adaptation/pdn.tcl
adaptation_PLACE_FILES := $(ROOT)/flow/adaptation/padding.tcl

$(eval $(call layout_rules,adaptation))
$(eval $(call check_rules,adaptation))
$(eval $(call equivalence_rules,adaptation))
$(eval $(call backend_rules,adaptation))
