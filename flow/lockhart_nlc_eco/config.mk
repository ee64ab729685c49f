# The ECO's layout steps run on the top's own settings, under a name of
# their own so that their databases stay apart from release 1.4's top.
include $(dir $(lastword $(MAKEFILE_LIST)))../lockhart_nlc/config.mk
export DESIGN_NICKNAME = lockhart_nlc_eco

# ROUTING
# The changed nets are routed on M2 to M4 alone, so that every wire, via
# and fill shape on M5 and above stays the start's.
export ECO_ROUTING_LAYERS = M2-M4
