# SIMULATION OF THE PROJECT'S OWN CHECKS
# $(call check_sim,FILE_LIST,TOP,LOG,INCLUDE_DIR): a four-state run of one
# bench, with a fixed seed so that runs repeat.
CHECK_SIM_THREADS ?= 2
CHECK_SIM_TIMEOUT ?= 900

check_sim = timeout $(CHECK_SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) \
  --threads $(CHECK_SIM_THREADS) --seed 1 $(if $(4),+incdir+$(4)) > $(3) 2>&1

# Gate netlists run on the kit's cell models with their timing blocks off,
# since the checks are judged by cycle and not by delay.
check_gate_sim = timeout $(CHECK_SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) -nospecify \
  --threads $(CHECK_SIM_THREADS) --seed 1 $(if $(4),+incdir+$(4)) > $(3) 2>&1
