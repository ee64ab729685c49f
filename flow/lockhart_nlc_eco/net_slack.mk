# SLACK OF THE REROUTED START NETS
# Every start net that the ECO wired again is timed in the start and in the
# patched top, setup at SS and hold at FF. Each side and corner runs in a
# session of its own, since a session with both corners loaded mixes them.
ECO_SLACK_DIR = $(ECO_DIR)/net_slack
ECO_SLACK_SLOW_LIBS ?= $(VIEW_SLOW_LIBS) $(PARTITION_VIEWS)/band_slice_ss.lib $(PARTITION_VIEWS)/adaptation_ss.lib
ECO_SLACK_FAST_LIBS ?= $(VIEW_FAST_LIBS) $(PARTITION_VIEWS)/band_slice_ff.lib $(PARTITION_VIEWS)/adaptation_ff.lib
ECO_SLACK_SDC ?= $(ROOT)/constraints/lockhart_nlc/flow.sdc
ECO_SLACK_THREADS ?= 2
ECO_SLACK_TIMEOUT ?= 900

# The margins are the ECO's own settings, read from the layout configuration
# that it ran on, so an override on the command line reaches both.
ECO_SLACK_CONFIG ?= $(ROOT)/flow/lockhart_nlc_eco/config.mk
eco_setting = $(shell $(MAKE) -s --no-print-directory -f $(ECO_SLACK_CONFIG) ROOT=$(ROOT) \
  --eval 'print-setting: ; @echo $$($(1))' print-setting)
ECO_SETUP_MARGIN_PS ?= $(call eco_setting,ECO_SETUP_MARGIN_PS)
ECO_HOLD_FLOOR_PS ?= $(call eco_setting,ECO_HOLD_FLOOR_PS)

# $(call eco_slack_session,SIDE,CHECK)
eco_slack_session = ECO_SLACK_SIDE=$(1) ECO_SLACK_CHECK=$(2) \
  ECO_SLACK_LIBS="$(if $(filter setup,$(2)),$(ECO_SLACK_SLOW_LIBS),$(ECO_SLACK_FAST_LIBS))" \
  ECO_SLACK_DB=$(if $(filter start,$(1)),$(ECO_START_RESULTS),$(ECO_RESULTS))/6_final.odb \
  ECO_SLACK_SPEF=$(if $(filter start,$(1)),$(ECO_START_RESULTS),$(ECO_RESULTS))/6_final.spef \
  ECO_SLACK_SDC=$(ECO_SLACK_SDC) ECO_SLACK_NETS=$(ECO_NETS_FILE) ECO_SLACK_OUT=$(ECO_SLACK_DIR)/$(1)_$(2).tsv \
  timeout $(ECO_SLACK_TIMEOUT) $(OPENROAD_EXE) -threads $(ECO_SLACK_THREADS) -exit -no_splash \
  $(ROOT)/flow/lockhart_nlc_eco/net_slack.tcl > $(ECO_SLACK_DIR)/$(1)_$(2).log 2>&1

# $(call eco_slack_tables,FOLDER): the four tables as eco_net_slack.py takes them
eco_slack_tables = $(foreach side,start eco,$(foreach check,setup hold,--$(side)-$(check) $(1)/$(side)_$(check).tsv))

# The four sessions run side by side. Old tables and logs go first, so that a
# session that stops early leaves nothing to compare.
lockhart_nlc_eco-net-slack:
	@test -s "$(ECO_NETS_FILE)" || { echo "lockhart_nlc_eco-net-slack: no net list $(ECO_NETS_FILE)"; exit 1; }
	@test -n "$(ECO_SETUP_MARGIN_PS)" -a -n "$(ECO_HOLD_FLOOR_PS)" \
	  || { echo "lockhart_nlc_eco-net-slack: no ECO_SETUP_MARGIN_PS or ECO_HOLD_FLOOR_PS"; exit 1; }
	@mkdir -p $(ECO_SLACK_DIR)
	@rm -f $(ECO_SLACK_DIR)/*.tsv $(ECO_SLACK_DIR)/*.tsv.part $(ECO_SLACK_DIR)/*.log $(ECO_SLACK_DIR)/net_slack.rpt
	@started=$$(date +%s); jobs=""; \
	$(foreach side,start eco,$(foreach check,setup hold,\
	  $(call eco_slack_session,$(side),$(check)) & jobs="$$jobs $$!:$(side)_$(check)";)) \
	failed=""; \
	for job in $$jobs; do wait $${job%%:*} || failed="$$failed $${job#*:}"; done; \
	echo "lockhart_nlc_eco-net-slack: four sessions in $$(( $$(date +%s) - started )) s"; \
	for run in $$failed; do \
	  grep -h 'eco_net_slack: FAIL' $(ECO_SLACK_DIR)/$$run.log || tail -5 $(ECO_SLACK_DIR)/$$run.log; \
	done; \
	if [ -n "$$failed" ]; then echo "lockhart_nlc_eco-net-slack: FAIL sessions:$$failed"; exit 1; fi
	@$(PYTHON) $(ROOT)/flow/lockhart_nlc_eco/net_slack.py --nets $(ECO_NETS_FILE) \
	  $(call eco_slack_tables,$(ECO_SLACK_DIR)) \
	  --setup-margin $(ECO_SETUP_MARGIN_PS) --hold-floor $(ECO_HOLD_FLOOR_PS) --report $(ECO_SLACK_DIR)/net_slack.rpt

# CHECK OF THE CHECK
# The comparison must pass a clean set of tables and fail a net that lost
# slack below the margin, an unparsed line, an empty list and a missing
# table, each with its own messages.
ECO_SLACK_FIXTURES := $(ROOT)/tests/eco/net_slack
ECO_SLACK_TEST := $(BUILD)/tests/eco_net_slack

ECO_SLACK_EXPECT_clean_1 := eco_net_slack: PASS 5 rerouted start nets, none lost slack below the margin (setup 5 ps at SS, hold 3 ps at FF)
ECO_SLACK_EXPECT_clean_2 := untimed: 1 (first rst_n)
ECO_SLACK_EXPECT_loss_1 := eco_net_slack: FAIL _03420_ setup at SS 3.40 ps, below the start's 12.60 ps and the 5 ps margin
ECO_SLACK_EXPECT_loss_2 := eco_net_slack: FAIL net496 hold at FF 2.20 ps, below the start's 4.10 ps and the 3 ps margin
ECO_SLACK_EXPECT_loss_3 := eco_net_slack: FAIL 2 rerouted start nets lost slack below the margin
ECO_SLACK_EXPECT_unparsed_1 := eco_net_slack: FAIL $(ECO_SLACK_FIXTURES)/unparsed/eco_hold.tsv line 5: unparsed: '_03653_ 79.479'
ECO_SLACK_EXPECT_empty_1 := eco_net_slack: FAIL empty net list /dev/null
ECO_SLACK_EXPECT_missing_1 := eco_net_slack: FAIL cannot read $(ECO_SLACK_TEST)/start_setup.tsv: No such file or directory

# $(call eco_slack_case,NAME,EXIT,ARGUMENTS)
eco_slack_case = $(PYTHON) $(ROOT)/flow/lockhart_nlc_eco/net_slack.py $(3) --setup-margin 5 --hold-floor 3 \
  > $(ECO_SLACK_TEST)/$(1).log 2>&1; status=$$?; wrong=""; \
  [ $$status -eq $(2) ] || wrong="exit $$status, not $(2)"; \
  $(foreach line,1 2 3,$(if $(ECO_SLACK_EXPECT_$(1)_$(line)),grep -qxF "$(ECO_SLACK_EXPECT_$(1)_$(line))" $(ECO_SLACK_TEST)/$(1).log \
    || wrong="$$wrong; no line: $(ECO_SLACK_EXPECT_$(1)_$(line))";)) \
  if [ -n "$$wrong" ]; then cat $(ECO_SLACK_TEST)/$(1).log; echo "test-eco-net-slack: $(1): $$wrong"; failed="$$failed $(1)"; fi;
eco_slack_fixture = --nets $(ECO_SLACK_FIXTURES)/$(1)/nets.txt $(call eco_slack_tables,$(ECO_SLACK_FIXTURES)/$(1))

test-eco-net-slack:
	@rm -rf $(ECO_SLACK_TEST) && mkdir -p $(ECO_SLACK_TEST)
	@failed=""; \
	$(call eco_slack_case,clean,0,$(call eco_slack_fixture,clean)) \
	$(call eco_slack_case,loss,1,$(call eco_slack_fixture,loss)) \
	$(call eco_slack_case,unparsed,1,$(call eco_slack_fixture,clean) --eco-hold $(ECO_SLACK_FIXTURES)/unparsed/eco_hold.tsv) \
	$(call eco_slack_case,empty,1,--nets /dev/null $(call eco_slack_tables,$(ECO_SLACK_FIXTURES)/clean)) \
	$(call eco_slack_case,missing,1,$(call eco_slack_fixture,clean) --start-setup $(ECO_SLACK_TEST)/start_setup.tsv) \
	if [ -n "$$failed" ]; then echo "test-eco-net-slack: FAIL:$$failed"; exit 1; fi; \
	echo "test-eco-net-slack: PASS (a clean set passes, a lost setup and hold, an unparsed line, an empty list and a missing table fail)"

.PHONY: lockhart_nlc_eco-net-slack test-eco-net-slack
