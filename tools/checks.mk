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

# $(call bench_sim,FILE_LIST,TOP,LOG,PLUSARGS): one four-state run of a
# bench in the working folder, where it finds its cases.
BENCH_SIM_TIMEOUT ?= 300

bench_sim = timeout $(BENCH_SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) \
  --threads $(CHECK_SIM_THREADS) --seed 1 $(4) > $(3) 2>&1

# $(call bench_sim_random,FILE_LIST,TOP,LOG,PLUSARGS,SEED,MODULE): the same
# run with every register and memory of MODULE started from random
# two-state values drawn from SEED. The option is a trial in this release
# and prints a note to the log.
bench_sim_random = timeout $(BENCH_SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) \
  --threads $(CHECK_SIM_THREADS) --seed 1 --two-state=random:$(5) --two-state-module $(6) \
  $(4) > $(3) 2>&1
