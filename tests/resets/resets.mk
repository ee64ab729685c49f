# RESET TESTS
# The reference model writes the reset sweeps, and the bench replays every
# sweep case from X and from random two-state starts of the top. The
# sign-off's reset cases run from the same random starts.
RESETS_OUT := $(BUILD)/resets
RESETS_DIR := $(ROOT)/tests/resets
RESETS_SEEDS := 1 2 3
RESETS_STARTS := x $(addprefix seed,$(RESETS_SEEDS))
RESETS_SIGNOFF_CASES := reset_traffic reset_random workload
RESETS_PERIOD := +period_ns=1.0

# $(call resets_list,FOLDER[,RTL=COPY]): the design's and the bench's files
# in FOLDER/files.f, with one RTL file swapped for a copy if given.
resets_list = $(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(1)/files.f \
  $(if $(2),--replace $(2))

# $(call resets_run,LOG,PLUSARGS) and $(call resets_run_random,LOG,PLUSARGS,SEED):
# one run in the working folder. The exit status and the start and end
# times go to LOG.status for the judge.
resets_run = rm -f $(1) $(1).status; begin=$$(date +%s.%N); \
  $(call bench_sim,files.f,tb,$(1),$(2)); \
  echo "$$? $$begin $$(date +%s.%N)" > $(1).status

resets_run_random = rm -f $(1) $(1).status; begin=$$(date +%s.%N); \
  $(call bench_sim_random,files.f,tb,$(1),$(2),$(3),lockhart_nlc); \
  echo "$$? $$begin $$(date +%s.%N)" > $(1).status

# $(call resets_sweep_runs,FOLDER,CASES,STARTS): every case from every start
# (x or seedN), in FOLDER, whose tests/cases holds the cases.
resets_sweep_runs = cd $(1) && mkdir -p logs && for name in $(2); do \
  for start in $(3); do \
    if [ $$start = x ]; then $(call resets_run,logs/$$name-x.log,+test=$$name $(RESETS_PERIOD)); \
    else $(call resets_run_random,logs/$$name-$$start.log,+test=$$name $(RESETS_PERIOD),$${start#seed}); fi; \
  done; done

# $(call resets_names,CASES,STARTS): the runs' names, as the logs have them.
resets_names = $$(for name in $(1); do for start in $(2); do printf '%s ' $$name-$$start; done; done)

resets_judge = $(PYTHON) $(RESETS_DIR)/judge.py

# SWEEPS AND RANDOM STARTS
test-resets: check-tools
	@rm -rf $(RESETS_OUT)/sweeps $(RESETS_OUT)/signoff
	@mkdir -p $(RESETS_OUT)/sweeps/tests/cases $(RESETS_OUT)/signoff/tests/cases
	@$(PYTHON) $(ROOT)/model/reset_sweeps.py --out $(RESETS_OUT)/sweeps/tests/cases \
	  > $(RESETS_OUT)/sweeps/generate.log 2>&1 || { cat $(RESETS_OUT)/sweeps/generate.log; exit 1; }
	@grep '^sweep' $(RESETS_OUT)/sweeps/generate.log
	@$(call resets_list,$(RESETS_OUT)/sweeps)
	@$(call resets_list,$(RESETS_OUT)/signoff)
	@cp $(foreach name,$(RESETS_SIGNOFF_CASES),$(ROOT)/tests/cases/$(name).hex) $(RESETS_OUT)/signoff/tests/cases/
	@cases=$$(cd $(RESETS_OUT)/sweeps/tests/cases && ls *.hex | sed 's/\.hex$$//'); \
	test -n "$$cases" || { echo "test-resets: the model wrote no sweep case"; exit 1; }; \
	( $(call resets_sweep_runs,$(RESETS_OUT)/sweeps,$$cases,$(RESETS_STARTS)) ); \
	( $(call resets_sweep_runs,$(RESETS_OUT)/signoff,$(RESETS_SIGNOFF_CASES),$(addprefix seed,$(RESETS_SEEDS))) ); \
	failed=""; \
	$(resets_judge) --logs $(RESETS_OUT)/sweeps/logs --label "test-resets: sweeps" \
	  $(call resets_names,$$cases,$(RESETS_STARTS)) || failed="$$failed sweeps"; \
	$(resets_judge) --logs $(RESETS_OUT)/signoff/logs --label "test-resets: sign-off cases from random starts" \
	  $(call resets_names,$(RESETS_SIGNOFF_CASES),$(addprefix seed,$(RESETS_SEEDS))) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "test-resets: FAIL:$$failed"; exit 1; fi; \
	echo "test-resets: PASS"

# A BROKEN DESIGN
# The sweeps must fail a copy of the RTL in which one register loses its
# reset. The sed script's first line says which.
RESETS_BREAK := $(RESETS_DIR)/commit_pipe.sed
RESETS_BREAK_RTL := rtl/adapt/adapt_sequencer.sv
RESETS_BREAK_SWEEPS := load packet
RESETS_BREAK_CASES := reset_load_0 reset_packet_0

test-resets-fail: check-tools
	@rm -rf $(RESETS_OUT)/broken
	@mkdir -p $(RESETS_OUT)/broken/tests/cases
	@head -n 1 $(RESETS_BREAK)
	@sed -f $(RESETS_BREAK) $(ROOT)/$(RESETS_BREAK_RTL) > $(RESETS_OUT)/broken/$(notdir $(RESETS_BREAK_RTL))
	@! cmp -s $(ROOT)/$(RESETS_BREAK_RTL) $(RESETS_OUT)/broken/$(notdir $(RESETS_BREAK_RTL)) || \
	  { echo "test-resets-fail: $(notdir $(RESETS_BREAK)) changed nothing"; exit 1; }
	@$(PYTHON) $(ROOT)/model/reset_sweeps.py --out $(RESETS_OUT)/broken/tests/cases $(RESETS_BREAK_SWEEPS) \
	  > $(RESETS_OUT)/broken/generate.log 2>&1 || { cat $(RESETS_OUT)/broken/generate.log; exit 1; }
	@$(call resets_list,$(RESETS_OUT)/broken,$(RESETS_BREAK_RTL)=$(RESETS_OUT)/broken/$(notdir $(RESETS_BREAK_RTL)))
	@( $(call resets_sweep_runs,$(RESETS_OUT)/broken,$(RESETS_BREAK_CASES),x) ); \
	$(resets_judge) --logs $(RESETS_OUT)/broken/logs --expect fail --label "test-resets-fail: broken copy" \
	  $(foreach name,$(RESETS_BREAK_CASES),--text $(name)-x="BENCH MISMATCH") $(addsuffix -x,$(RESETS_BREAK_CASES))

# BAD INPUTS TO THE BENCH
# Each run must end with BENCH FAIL, a non-zero exit and the bench's reason.
RESETS_FAULTS := $(RESETS_OUT)/faults

test-bench-faults: check-tools
	@rm -rf $(RESETS_FAULTS)
	@mkdir -p $(RESETS_FAULTS)/tests/cases $(RESETS_FAULTS)/logs
	@$(PYTHON) $(RESETS_DIR)/faults.py --cases $(ROOT)/tests/cases --out $(RESETS_FAULTS)/tests/cases
	@cp $(ROOT)/tests/cases/workload.hex $(RESETS_FAULTS)/tests/cases/
	@$(call resets_list,$(RESETS_FAULTS))
	@cd $(RESETS_FAULTS) && \
	$(call resets_run,logs/corrupt.log,+test=workload_corrupt $(RESETS_PERIOD)); \
	$(call resets_run,logs/truncated.log,+test=workload_truncated $(RESETS_PERIOD)); \
	$(call resets_run,logs/missing.log,+test=no_such_run $(RESETS_PERIOD)); \
	$(call resets_run,logs/no_period.log,+test=workload); \
	$(call resets_run,logs/no_test.log,$(RESETS_PERIOD)); \
	$(resets_judge) --logs logs --expect fail --label "test-bench-faults" \
	  --text "corrupt=BENCH MISMATCH cycle 697 corr_out_data[band 0]" \
	  --text "truncated=ends at line 1000" \
	  --text "missing=is missing or not a case file" \
	  --text "no_period=no clock period" \
	  --text "no_test=no run named" \
	  corrupt truncated missing no_period no_test

test-resets-all: test-resets test-resets-fail test-bench-faults

.PHONY: test-resets test-resets-fail test-bench-faults test-resets-all
