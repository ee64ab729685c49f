# FLAT TIMING AND CLOCK REPORTS
# Every level's final netlist and extraction, linked flat in the layout
# tool's static timer, one session for each corner and mode. The top is the
# release top (RELEASE_TOP). The partitions' results are only read.
FLAT_OUT ?= $(BUILD)/lockhart_nlc/flat
STA_EXE ?= $(TIMER_EXE)
FLAT_TIMEOUT ?= 1800
FLAT_THREADS ?= 2
FLAT_ACCOUNTED ?= $(ROOT)/scripts/flat/unannotated.txt
FLAT_LEVELS := lockhart_nlc band_slice adaptation
FLAT_NETLISTS ?= $(foreach level,$(FLAT_LEVELS),$(call release_results,$(level))/6_final.v)
FLAT_TOP_SPEF ?= $(call release_results,lockhart_nlc)/6_final.spef
FLAT_SPEFS ?= lockhart_nlc $(FLAT_TOP_SPEF) \
  $(foreach level,$(filter-out lockhart_nlc,$(FLAT_LEVELS)),$(level) $(call release_results,$(level))/6_final.spef)

# SRAMS
# The SRAM views are typical only, so every SRAM instance is timed with the
# partitions' cell derate, early and late. The sessions must find exactly
# the flat design's SRAMs and SRAM clock pins.
FLAT_SRAM_MASTERS := $(band_slice_MACROS) $(adaptation_MACROS)
FLAT_SRAM_DERATE := 0.90 1.10
FLAT_SRAM_INSTANCES := 13
FLAT_SRAM_CLOCK_PINS := 17
FLAT_SKIP_SRAM_DERATE ?=

FLAT_MACRO_LIBS := $(call macro_libs,$(band_slice_MACROS) $(adaptation_MACROS))
flat_libs = $(if $(filter ss,$(1)),$(VIEW_SLOW_LIBS),$(VIEW_FAST_LIBS)) $(FLAT_MACRO_LIBS)

# $(call flat_session,SCRIPT,TAG,CORNER,SDC)
flat_session = FLAT_LIBS="$(call flat_libs,$(3))" FLAT_TOP=lockhart_nlc FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_SPEFS="$(FLAT_SPEFS)" FLAT_SDC=$(4) FLAT_OUT=$(FLAT_OUT) FLAT_TAG=$(2) \
  FLAT_SRAM_MASTERS="$(FLAT_SRAM_MASTERS)" FLAT_SRAM_DERATE="$(FLAT_SRAM_DERATE)" \
  FLAT_SKIP_SRAM_DERATE=$(FLAT_SKIP_SRAM_DERATE) \
  timeout $(FLAT_TIMEOUT) $(STA_EXE) -no_splash -threads $(FLAT_THREADS) -exit $(ROOT)/scripts/flat/$(1) > $(FLAT_OUT)/$(2).log 2>&1 \
  || { grep 'flat: FAIL' $(FLAT_OUT)/$(2).log || tail -5 $(FLAT_OUT)/$(2).log; exit 1; }

FLAT_TIMING_RUNS := ss_func ss_shift ff_func ff_shift
FLAT_CLOCK_RUNS := ss ff
FLAT_CHECK = $(PYTHON) $(ROOT)/scripts/flat/check_flat.py --folder $(FLAT_OUT)

# Each run starts without its old summary, so that a session that stops
# early leaves none behind.
flat-timing-%:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary_$*.txt $(FLAT_OUT)/annotation_$*.txt
	@$(call flat_session,flat_timing.tcl,$*,$(word 1,$(subst _, ,$*)),$(ROOT)/constraints/lockhart_nlc/$(word 2,$(subst _, ,$*)).sdc)

flat-clock-%:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary_clock_$*.txt
	@$(call flat_session,flat_clock.tcl,$*,$*,$(ROOT)/constraints/lockhart_nlc/func.sdc)

# The timing check also judges every unannotated driver against the
# accounted list and its net's loads in the netlists, each partition pin net
# against the SPEFs, and the derate measured on every SRAM.
flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))
	@$(FLAT_CHECK) --kind timing --runs $(FLAT_TIMING_RUNS) --report $(FLAT_OUT)/timing.rpt \
	  --accounted $(FLAT_ACCOUNTED) --spefs $(FLAT_SPEFS) --netlists $(FLAT_NETLISTS) \
	  --sram-instances $(FLAT_SRAM_INSTANCES) --sram-derate $(FLAT_SRAM_DERATE)

flat-clock: $(addprefix flat-clock-,$(FLAT_CLOCK_RUNS))
	@$(FLAT_CHECK) --kind clock --runs $(FLAT_CLOCK_RUNS) --report $(FLAT_OUT)/clock.rpt \
	  --sram-clock-pins $(FLAT_SRAM_CLOCK_PINS)

# The flat runs must fail a missing SPEF, a summary without a section, an
# unannotated driver that the list does not account for, a spare in use
# without parasitics, an SRAM timed without its derate and a lost SRAM
# clock pin.
test-flat:
	BUILD=$(BUILD) ROOT=$(ROOT) bash $(ROOT)/tests/flat/run.sh

.PHONY: flat-timing flat-clock test-flat
