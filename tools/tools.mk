# TOOL COMMANDS
# The rest of the project reaches the tools only through these variables.
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := $(shell command -v eqcheck)
SIM_EXE := $(shell command -v poppy)

# The layout flow runs on the place-and-route tool, which takes OpenROAD's
# commands and the flow's scripts unchanged.
export OPENROAD_EXE := $(PNR_EXE)

# The flat timing and clock reports run in the same tool's timer, which links
# the three levels' netlists and extractions in about 20 s a session where
# OpenROAD's sta took about five minutes.
TIMER_EXE := $(PNR_EXE)

TOOLS_DIR := $(ROOT)/tools

# SYNTHESIS
# $(call synth_command,OUT): the level's settings travel in SYNTH_* variables
# of the environment. The run record makes the exit code fail on anything
# that ended the run early.
synth_command = $(SYNTH_EXE) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl
SYNTH_FILES := $(TOOLS_DIR)/synth.tcl

# EQUIVALENCE
# $(EQUIV_CMD) LEVEL_FOLDER NETLIST: the layout's netlist against the RTL.
EQUIV_CMD = $(TOOLS_DIR)/equiv.sh
EQUIV_FILES := $(TOOLS_DIR)/equiv.sh

check-tools:
	@test -x "$(SYNTH_EXE)" || { echo "synthesis tool not found"; exit 1; }
	@test -x "$(PNR_EXE)" || { echo "place-and-route tool not found"; exit 1; }
	@test -x "$(EQUIV_EXE)" || { echo "equivalence checker not found"; exit 1; }
	@test -x "$(SIM_EXE)" || { echo "simulator not found"; exit 1; }

.PHONY: check-tools
