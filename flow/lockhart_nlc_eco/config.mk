# The ECO's layout steps run on the top's own settings, under a name of
# their own so that their databases stay apart from the frozen top's.
include $(dir $(lastword $(MAKEFILE_LIST)))../lockhart_nlc/config.mk
export DESIGN_NICKNAME = lockhart_nlc_eco

# CLOCK LEAVES
# New registers hang on new leaf buffers modelled on start leaves whose
# registers arrive within 25 ps of the start registers' mean arrival at SS,
# so that the mean, which the port budgets refer to, stays where it was. At
# FF the window shrinks with the mean arrival (about 15 ps). Leaves whose
# registers hold by less than 15 ps at FF are no model, since the new
# buffer loads their parent.
export ECO_CLOCK_WINDOW_PS = 25
export ECO_LEAF_HOLD_PS = 15
# A new leaf takes at most 16 registers, under half of the start tree's
# largest leaf (36), and copies a start leaf with a sink within 40 um.
export ECO_LEAF_SINKS = 16
export ECO_LEAF_CELL = BUFx8_ASAP7_75t_SL
export ECO_LEAF_REACH_UM = 40
export ECO_PARENT_SHARE_PS = 3
# The new leaves still slow the taps that drive them, and sign-off read the
# start registers 2 ps later on average, so the band inputs, whose budgets
# refer to the register nearest the mean, missed release 1.0.1's setup
# slack by 0.2 to 1.3 ps with the new leaves aimed at the start mean or
# 6 ps early. Aimed 20 ps early, the new registers hold the mean where it
# was.
export ECO_CLOCK_AIM_PS = -20
export ECO_EDGE_GUARD_PS = 3
export ECO_LEAF_BUFFER_PREFIX = eco_clock_leaf_

# PLACEMENT
export ECO_CELL_PADDING_SITES = 4

# REPAIR
export ECO_AREA_PER_PERIOD = 30
