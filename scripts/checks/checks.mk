# PROJECT CHECKS
# Each check reads what the flow has built so far and builds nothing, so a
# missing netlist or layout fails the check rather than starting a run.
include $(ROOT)/tools/checks.mk

CHECKS_DIR := $(ROOT)/scripts/checks
CHECKS_TESTS := $(ROOT)/tests/checks
CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_CELLS := $(CHECKS_BUILD)/asap7_cells.v
SIM_MACRO_MODELS := $(sort $(wildcard $(ROOT)/tb/models/fake*.sv))
SIM_GATE_MODEL := $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.sv $(ROOT)/tb/models/TIEHIx1_ASAP7_75t_L.sv $(ROOT)/tb/models/TIELOx1_ASAP7_75t_L.sv

# $(call latest_netlist,LEVEL) and $(call latest_def,LEVEL): the last stage
# of a level that exists.
latest_netlist = $(firstword $(wildcard $(call orfs_results,$(1))/6_final.v \
  $(call orfs_results,$(1))/3_place.v) $(BUILD)/$(1)/synth/netlist.v)
latest_def = $(firstword $(wildcard $(call orfs_results,$(1))/6_final.def) \
  $(call orfs_results,$(1))/3_place.def)

# CELL MODELS
# The kit ships Verilog for its RVT cells only, so the LVT and SLVT cells
# are made from it at run time, outside the repository.
$(CHECK_CELLS): $(CHECKS_DIR)/cell_models.py
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) $< --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# RESET X CHECK
# $(call xcheck_command,OUT,SOURCES,SIMULATION): passes only on the bench's
# PASS line and a clean exit.
xcheck_command = mkdir -p $(1) && rm -f $(1)/sim.log && printf '%s\n' $(2) $(CHECKS_DIR)/reset_x_tb.sv > $(1)/files.f && \
  { $(call $(3),$(1)/files.f,reset_x_tb,$(1)/sim.log); status=$$?; \
    grep '^XCHECK' $(1)/sim.log | grep -v '^XCHECK cycle'; grep -m 10 '^XCHECK cycle' $(1)/sim.log; \
    [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/sim.log; }

XCHECK_RTL ?= $(lockhart_nlc_RTL) $(SIM_MACRO_MODELS) $(SIM_GATE_MODEL)
XCHECK_NETLISTS ?= $(foreach level,lockhart_nlc band_slice adaptation,$(call latest_netlist,$(level)))

lockhart_nlc-xcheck: check-tools
	@$(call xcheck_command,$(CHECKS_BUILD)/lockhart_nlc/xcheck_rtl,$(XCHECK_RTL),check_sim)

lockhart_nlc-xcheck-gates: check-tools $(CHECK_CELLS)
	@echo "xcheck on $(XCHECK_NETLISTS)"
	@$(call xcheck_command,$(CHECKS_BUILD)/lockhart_nlc/xcheck_gates,$(XCHECK_NETLISTS) $(CHECK_CELLS) $(SIM_MACRO_MODELS),check_gate_sim)

.PHONY: lockhart_nlc-xcheck lockhart_nlc-xcheck-gates

# SCAN SHIFT CHECK
# $(call scan_command,OUT,TOP,CHAINS,NETLISTS[,ON_CAPTURE[,UNCHAINED[,SAME_AS]]]):
# the chains are traced from the netlists first, and the shift bench takes
# their lengths from that. Every register of every netlist must be on a
# chain or in the UNCHAINED list. ON_CAPTURE = 1 moves scan_en onto the
# capture edge, for the protocol check's own test. SAME_AS names a chain
# report that the traced chains must equal.
SCAN_UNCHAINED := $(CHECKS_DIR)/unchained.txt

scan_command = mkdir -p $(1) && rm -f $(1)/chains.json $(1)/scan_chains.svh $(1)/scan_protocol.svh $(1)/sim.log && \
  $(PYTHON) $(CHECKS_DIR)/scan_chains.py --top $(2) --chains $(3) --report $(1)/chains.json \
    --include $(1)/scan_chains.svh --unchained $(or $(6),$(SCAN_UNCHAINED)) $(if $(7),--same-as $(7)) $(4) && \
  printf 'localparam bit SCAN_EN_ON_CAPTURE = %s;\n' $(or $(5),0) > $(1)/scan_protocol.svh && \
  printf '%s\n' $(4) $(CHECK_CELLS) $(SIM_MACRO_MODELS) $(CHECKS_DIR)/scan_shift_tb.sv > $(1)/files.f && \
  { $(call check_gate_sim,$(1)/files.f,scan_shift_tb,$(1)/sim.log,$(1)); status=$$?; \
    grep '^SCAN' $(1)/sim.log | head -40; \
    [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/sim.log; }

band_slice_SCAN_NETLISTS ?= $(call latest_netlist,band_slice)
adaptation_SCAN_NETLISTS ?= $(call latest_netlist,adaptation)
lockhart_nlc_SCAN_NETLISTS ?= $(foreach level,lockhart_nlc band_slice adaptation,$(call latest_netlist,$(level)))

band_slice-scancheck: check-tools $(CHECK_CELLS)
	@$(call scan_command,$(CHECKS_BUILD)/band_slice/scan,band_slice,4,$(band_slice_SCAN_NETLISTS))

adaptation-scancheck: check-tools $(CHECK_CELLS)
	@$(call scan_command,$(CHECKS_BUILD)/adaptation/scan,adaptation,4,$(adaptation_SCAN_NETLISTS))

lockhart_nlc-scancheck: check-tools $(CHECK_CELLS)
	@$(call scan_command,$(CHECKS_BUILD)/lockhart_nlc/scan,lockhart_nlc,24,$(lockhart_nlc_SCAN_NETLISTS))

# The patched top, with the partitions that it places. A metal ECO leaves
# every scan connection alone, so its chains must be those traced on the
# routed top that the tree builds. Those are traced again here, so the check
# needs no earlier run of lockhart_nlc-scancheck.
lockhart_nlc_ECO_SCAN_NETLISTS ?= $(ECO_RESULTS)/6_final.v \
  $(foreach level,band_slice adaptation,$(call latest_netlist,$(level)))
ECO_SCAN_START := $(CHECKS_BUILD)/lockhart_nlc_eco/start

lockhart_nlc_eco-scancheck: check-tools $(CHECK_CELLS)
	@mkdir -p $(ECO_SCAN_START)
	@$(PYTHON) $(CHECKS_DIR)/scan_chains.py --top lockhart_nlc --chains 24 --report $(ECO_SCAN_START)/chains.json \
	  --include $(ECO_SCAN_START)/scan_chains.svh --unchained $(SCAN_UNCHAINED) $(lockhart_nlc_SCAN_NETLISTS) \
	  > $(ECO_SCAN_START)/trace.log 2>&1 || { cat $(ECO_SCAN_START)/trace.log; echo "lockhart_nlc_eco-scancheck: the start's chains could not be traced"; exit 1; }
	@$(call scan_command,$(CHECKS_BUILD)/lockhart_nlc_eco/scan,lockhart_nlc,24,$(lockhart_nlc_ECO_SCAN_NETLISTS),,,$(ECO_SCAN_START)/chains.json)

.PHONY: band_slice-scancheck adaptation-scancheck lockhart_nlc-scancheck lockhart_nlc_eco-scancheck

# LAYOUT FIGURES
# $(call figures_command,REPORT,LEFS,DEF,SETTINGS): one OpenROAD session on
# the DEF, since OpenROAD cannot read the place-and-route tool's databases.
figures_command = mkdir -p $(dir $(1)) && rm -f $(1) && \
  { LEFS="$(2)" DEF=$(3) REPORT=$(1) $(4) \
    timeout 600 openroad -exit -no_splash -threads $(CHECK_THREADS) $(CHECKS_DIR)/layout_figures.tcl \
    > $(basename $(1)).log 2>&1; status=$$?; \
    cat $(1) 2>/dev/null || tail -20 $(basename $(1)).log; [ $$status -eq 0 ]; }

# The partitions' abstracts, which the top's layout places.
lockhart_nlc_PARTITION_LEFS ?= $(call orfs_results,band_slice)/band_slice.lef \
  $(call orfs_results,adaptation)/adaptation.lef

band_slice-figures:
	@$(call figures_command,$(CHECKS_BUILD)/band_slice/figures.rpt, \
	  $(LEFS) $(call macro_lefs,$(band_slice_MACROS)),$(call latest_def,band_slice), \
	  CHECKS="slvt hold utilization" SLVT_MAX_PCT=32 HOLD_MAX_PCT=8 UTILIZATION_MIN_PCT=55)

adaptation-figures:
	@$(call figures_command,$(CHECKS_BUILD)/adaptation/figures.rpt, \
	  $(LEFS) $(call macro_lefs,$(adaptation_MACROS)),$(call latest_def,adaptation), \
	  CHECKS="slvt hold utilization" SLVT_MAX_PCT=32 HOLD_MAX_PCT=10 UTILIZATION_MIN_PCT=52)

lockhart_nlc_FIGURE_SETTINGS := CHECKS="slvt hold channels" SLVT_MAX_PCT=32 HOLD_MAX_PCT=8 CHANNEL_MAX_UM=12 \
  PARTITION_MASTERS="band_slice adaptation"

lockhart_nlc-figures:
	@$(call figures_command,$(CHECKS_BUILD)/lockhart_nlc/figures.rpt, \
	  $(LEFS) $(lockhart_nlc_PARTITION_LEFS),$(call latest_def,lockhart_nlc),$(lockhart_nlc_FIGURE_SETTINGS))

.PHONY: band_slice-figures adaptation-figures lockhart_nlc-figures

# SPARE CELLS
# $(call spares_command,REPORT,LEVEL,LEFS,DEF,REACH[,OPTIONS]): the spares of
# one level against the reach that the floorplan note derives (Spare cells).
spares_command = mkdir -p $(dir $(1)) && rm -f $(1) && \
  timeout 600 $(PYTHON) $(CHECKS_DIR)/spares.py --level $(2) --lef $(3) --def $(4) \
    --reach-um $(5) --report $(1) $(6)

SPARE_REACH_UM ?= 45
band_slice_SPARE_REACH_UM ?= $(SPARE_REACH_UM)
adaptation_SPARE_REACH_UM ?= $(SPARE_REACH_UM)
lockhart_nlc_SPARE_REACH_UM ?= $(SPARE_REACH_UM)
band_slice_SPARES_DEF ?= $(call latest_def,band_slice)
adaptation_SPARES_DEF ?= $(call latest_def,adaptation)
lockhart_nlc_SPARES_DEF ?= $(call latest_def,lockhart_nlc)

band_slice-spares:
	@$(call spares_command,$(CHECKS_BUILD)/band_slice/spares.rpt,band_slice, \
	  $(CELL_LEFS) $(call macro_lefs,$(band_slice_MACROS)),$(band_slice_SPARES_DEF),$(band_slice_SPARE_REACH_UM))

adaptation-spares:
	@$(call spares_command,$(CHECKS_BUILD)/adaptation/spares.rpt,adaptation, \
	  $(CELL_LEFS) $(call macro_lefs,$(adaptation_MACROS)),$(adaptation_SPARES_DEF),$(adaptation_SPARE_REACH_UM))

# The top also holds the four pairs of the metal revision field.
lockhart_nlc-spares:
	@$(call spares_command,$(CHECKS_BUILD)/lockhart_nlc/spares.rpt,lockhart_nlc, \
	  $(CELL_LEFS) $(lockhart_nlc_PARTITION_LEFS),$(lockhart_nlc_SPARES_DEF),$(lockhart_nlc_SPARE_REACH_UM), \
	  --revision-bits 4)

# On the patched top the report shows the spares that the ECO took and the
# revision that it set, and the free spares are held to the same reach.
lockhart_nlc_eco_SPARES_DEF ?= $(ECO_RESULTS)/6_final.def

lockhart_nlc_eco-spares:
	@$(call spares_command,$(CHECKS_BUILD)/lockhart_nlc_eco/spares.rpt,lockhart_nlc_eco, \
	  $(CELL_LEFS) $(lockhart_nlc_PARTITION_LEFS),$(lockhart_nlc_eco_SPARES_DEF),$(lockhart_nlc_SPARE_REACH_UM), \
	  --revision-bits 4)

.PHONY: band_slice-spares adaptation-spares lockhart_nlc-spares lockhart_nlc_eco-spares

# CLOCK SPACING
# Sign-off holds the clock nets to the LEF's spacing only, so the spacing of
# their non-default rule is checked here on the routed DEF. The cell and
# partition LEFs only name the pin at each place.
clock_spacing_command = mkdir -p $(dir $(1)) && rm -f $(1) && \
  timeout 600 $(PYTHON) $(CHECKS_DIR)/clock_spacing.py --def $(2) --report $(1) --max-list 200 --list-tapered-pins \
    --lef $(TECH_LEF) $(CELL_LEFS) $(lockhart_nlc_PARTITION_LEFS)

lockhart_nlc_slot-clock-spacing:
	@$(call clock_spacing_command,$(CHECKS_BUILD)/lockhart_nlc_slot/clock_spacing.rpt,$(call orfs_results,lockhart_nlc_slot)/6_final.def)

test-clock-spacing:
	@sh $(CHECKS_TESTS)/clock_spacing/run.sh $(TEST_BUILD)/clock_spacing

.PHONY: lockhart_nlc_slot-clock-spacing test-clock-spacing

# CHECKS OF THE CHECKS
# Each check must fail its bad input, and for the reason that it was made
# for. $(call expect_failure,NAME,COMMAND,LOG,TEXT)
expect_failure = if { $(2); } > /dev/null 2>&1; then echo "test-checks: $(1) passed a bad input"; exit 1; fi; \
  grep -q '$(4)' $(3) || { echo "test-checks: $(1) failed without '$(4)', see $(3)"; exit 1; }; \
  echo "test-checks: $(1) fails as it should: $$(grep -m 1 '$(4)' $(3))"

TEST_BUILD := $(CHECKS_BUILD)/tests
TEST_TOP_RTL := $(TEST_BUILD)/lost_reset/lockhart_nlc.sv
TEST_SLICE_NETLIST = $(call latest_netlist,band_slice)
TEST_FIGURE_LEFS := $(LEFS) $(CHECKS_TESTS)/partitions.lef
TEST_FIGURE_SETTINGS := CHECKS="slvt hold utilization channels" SLVT_MAX_PCT=32 HOLD_MAX_PCT=8 \
  UTILIZATION_MIN_PCT=55 CHANNEL_MAX_UM=12 PARTITION_MASTERS="band_slice adaptation"

# The protocol check must reject a scan_en that falls on the capture edge.
test-scan-protocol: check-tools $(CHECK_CELLS)
	@test -f $(TEST_SLICE_NETLIST) || { echo "test-scan-protocol: no band slice netlist, run band_slice-place"; exit 1; }
	@$(call expect_failure,scan protocol with scan_en on the capture edge, \
	  $(call scan_command,$(TEST_BUILD)/scan_on_capture,band_slice,4,$(TEST_SLICE_NETLIST),1), \
	  $(TEST_BUILD)/scan_on_capture/sim.log,SCAN PROTOCOL:)

# The chain comparison must pass the slice against its own chains, and fail
# it against chains with one more inversion on chain 2 and against a report
# that is not there.
TEST_SCAN_SAME := $(TEST_BUILD)/scan_same
test_scan_trace = $(PYTHON) $(CHECKS_DIR)/scan_chains.py --top band_slice --chains 4 --report $(TEST_SCAN_SAME)/$(1).json \
  --include $(TEST_SCAN_SAME)/$(1).svh --unchained $(SCAN_UNCHAINED) $(if $(2),--same-as $(2)) $(TEST_SLICE_NETLIST) \
  > $(TEST_SCAN_SAME)/$(1).log 2>&1
test_scan_invert := import json, sys; report = json.load(open(sys.argv[1])); chain = report["chains"][2]; \
  chain["inversions"] += 1; chain["inverted"] = not chain["inverted"]; json.dump(report, open(sys.argv[2], "w"), indent=1)

test-scan-same:
	@test -f $(TEST_SLICE_NETLIST) || { echo "test-scan-same: no band slice netlist, run band_slice-place"; exit 1; }
	@rm -rf $(TEST_SCAN_SAME) && mkdir -p $(TEST_SCAN_SAME)
	@$(call test_scan_trace,start) || { echo "test-scan-same: the slice's chains were not traced, see $(TEST_SCAN_SAME)/start.log"; exit 1; }
	@$(call test_scan_trace,same,$(TEST_SCAN_SAME)/start.json) \
	  || { echo "test-scan-same: the slice failed against its own chains, see $(TEST_SCAN_SAME)/same.log"; exit 1; }
	@echo "test-scan-same: $$(grep '^SCAN TRACE PASS' $(TEST_SCAN_SAME)/same.log)"
	@$(PYTHON) -c '$(test_scan_invert)' $(TEST_SCAN_SAME)/start.json $(TEST_SCAN_SAME)/inverted.json
	@$(call expect_failure,scan trace against chains with another inversion, \
	  { $(call scan_command,$(TEST_SCAN_SAME)/inverted,band_slice,4,$(TEST_SLICE_NETLIST),,,$(TEST_SCAN_SAME)/inverted.json); } \
	    > $(TEST_SCAN_SAME)/inverted.log 2>&1, \
	  $(TEST_SCAN_SAME)/inverted.log,SCAN TRACE FAIL: chain 2 differs from .* in inversions)
	@$(call expect_failure,scan trace against a missing chain report, \
	  $(call test_scan_trace,missing,$(TEST_SCAN_SAME)/missing.json), \
	  $(TEST_SCAN_SAME)/missing.log,SCAN TRACE FAIL: cannot read the chains to compare with)

# $(call record_fixture,FOLDER) writes the logs and reports of a passing
# figures check, scan check and spares check of the slice, budget report,
# digest check, ECO case check and clip test, and
# $(call record_command,FOLDER) records them.
RECORD_TEST_TARGETS := band_slice-figures band_slice-scancheck band_slice-spares budgets \
  frozen-digests eco-cases test-clip-saturate

record_fixture = rm -rf $(1) && mkdir -p $(1)/logs $(1)/band_slice/scan && touch $(1)/logs/started && \
  for target in $(RECORD_TEST_TARGETS); do \
    echo "exit 0" > $(1)/logs/$$target.log; done && \
  printf '%s\n' 'SCAN COUNT PASS: 2493 registers, 2493 on chains, 0 listed' 'exit 0' > $(1)/logs/band_slice-scancheck.log && \
  printf '%s\n' 'design band_slice from /results/6_final.def' \
    'PASS slvt_share: 15.0% of cells (3816 of 25379, 11.3% of area), limit 32%' \
    'PASS hold_buffers: 1.60% of cell area (694 cells, 57.9 um2), limit under 8%' \
    'PASS utilization: 56.0% of a 7567.2 um2 core, target at least 55%' 'FIGURES PASS' \
    > $(1)/band_slice/figures.rpt && \
  printf '%s\n' 'design band_slice from /results/3_place.def' \
    'spares 360 in 24 clusters, 0 in use, 25080 logic cells, largest distance 20.33 um (oa21), reach 40 um' \
    'PASS inv: 19.71 um, within 40 um' 'PASS oa21: 20.33 um, within 40 um' 'SPARES PASS' \
    > $(1)/band_slice/spares.rpt && \
  echo /results/band_slice/6_final.v > $(1)/band_slice/scan/files.f && \
  printf 'SCAN chain %s: length 624, true, 64 bits checked, 0 errors\n' 0 1 2 3 > $(1)/band_slice/scan/sim.log && \
  echo 'SCAN PASS: 4 chains shifted twice 688 cycles around 1 capture' >> $(1)/band_slice/scan/sim.log && \
  printf '%s\n' '| level | corner | period | registers |' '| band_slice | ss | 1000 | 2494 |' \
    '| band_slice | ``band_in*`` | func | ss | 600 | 273.7 | -40 | -163.1 | ok |' \
    '| 1071 | 480 +-35 | 449.4 / 481.5 / 489.6 | 277.2 / 292.7 / 301.2 | ok |' '' 'PASS budgets' \
    > $(1)/budgets.rpt && \
  printf '%s\n' 'lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.def: OK' \
    'lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.odb: OK' 'exit 0' > $(1)/logs/frozen-digests.log && \
  printf '%s\n' 'diff -r -q /build/lockhart_nlc_eco/cases /build/lockhart_nlc_eco/source/tests/cases' 'exit 0' \
    > $(1)/logs/eco-cases.log && \
  printf '%s\n' 'test-clip-saturate: tree RTL: 1 of 1 as expected (failing), 0.5 s of simulation' \
    'test-clip-saturate: PASS (rails fails on the tree RTL and passes on the patched copy)' 'exit 0' \
    > $(1)/logs/test-clip-saturate.log

record_command = $(PYTHON) $(CHECKS_DIR)/record.py --root $(ROOT) --build $(1) --logs $(1)/logs --checks $(1) --flat $(1) \
  --budgets $(1)/budgets.rpt --targets $(RECORD_TEST_TARGETS) --out $(1)/checks.rst > $(1)/record.log 2>&1

TEST_RECORD := $(TEST_BUILD)/record

# The record must pass the fixture as written, then fail it with a FAIL
# line, with a missing report, with a report older than the run and with a
# target that exited with an error, with a budget row marked FAIL, with a
# spares report that failed, with a file off its digest, with a case file
# that differs and with a failed clip test.
test-record:
	@$(call record_fixture,$(TEST_RECORD)/good)
	@$(call record_command,$(TEST_RECORD)/good) || { echo "test-record: the good fixture failed, see $(TEST_RECORD)/good/record.log"; exit 1; }
	@for case in fail_line missing stale exit_status budget_row spares_fail digest_failed cases_differ clip_fail; do \
	  $(call record_fixture,$(TEST_RECORD)/$$case); done
	@sed -i 's/^PASS utilization: 56.0%/FAIL utilization: 49.4%/; s/^FIGURES PASS/FIGURES FAIL (1)/' \
	  $(TEST_RECORD)/fail_line/band_slice/figures.rpt
	@rm $(TEST_RECORD)/missing/band_slice/scan/sim.log
	@touch -d '1 hour ago' $(TEST_RECORD)/stale/band_slice/figures.rpt
	@echo "exit 2" > $(TEST_RECORD)/exit_status/logs/band_slice-scancheck.log
	@sed -i 's/| -163.1 | ok |/| -12.5 | FAIL |/' $(TEST_RECORD)/budget_row/budgets.rpt
	@sed -i 's/^PASS oa21: .*/FAIL oa21: no free spare of this type/; s/^SPARES PASS/SPARES FAIL (1)/' \
	  $(TEST_RECORD)/spares_fail/band_slice/spares.rpt
	@sed -i 's/6_final.odb: OK$$/6_final.odb: FAILED/' $(TEST_RECORD)/digest_failed/logs/frozen-digests.log
	@sed -i '1a Files /build/lockhart_nlc_eco/cases/rails.hex and /build/lockhart_nlc_eco/source/tests/cases/rails.hex differ' \
	  $(TEST_RECORD)/cases_differ/logs/eco-cases.log
	@sed -i 's/^test-clip-saturate: PASS .*/test-clip-saturate: FAIL: tree-count/' $(TEST_RECORD)/clip_fail/logs/test-clip-saturate.log
	@$(call expect_failure,record of a figures report with a FAIL line, \
	  $(call record_command,$(TEST_RECORD)/fail_line),$(TEST_RECORD)/fail_line/record.log,record: FAIL band_slice-figures)
	@$(call expect_failure,record without a scan log, \
	  $(call record_command,$(TEST_RECORD)/missing),$(TEST_RECORD)/missing/record.log,scan/sim.log is missing)
	@$(call expect_failure,record of a report from an earlier run, \
	  $(call record_command,$(TEST_RECORD)/stale),$(TEST_RECORD)/stale/record.log,figures.rpt is older than this run)
	@$(call expect_failure,record of a target that exited with an error, \
	  $(call record_command,$(TEST_RECORD)/exit_status),$(TEST_RECORD)/exit_status/record.log,record: FAIL band_slice-scancheck)
	@$(call expect_failure,record of a budget row outside its budget, \
	  $(call record_command,$(TEST_RECORD)/budget_row),$(TEST_RECORD)/budget_row/record.log,record: FAIL budgets)
	@$(call expect_failure,record of a spares report with a FAIL line, \
	  $(call record_command,$(TEST_RECORD)/spares_fail),$(TEST_RECORD)/spares_fail/record.log,record: FAIL band_slice-spares)
	@$(call expect_failure,record of a file off its digest, \
	  $(call record_command,$(TEST_RECORD)/digest_failed),$(TEST_RECORD)/digest_failed/record.log,record: FAIL frozen-digests)
	@$(call expect_failure,record of a case file that differs, \
	  $(call record_command,$(TEST_RECORD)/cases_differ),$(TEST_RECORD)/cases_differ/record.log,record: FAIL eco-cases)
	@$(call expect_failure,record of a failed clip test, \
	  $(call record_command,$(TEST_RECORD)/clip_fail),$(TEST_RECORD)/clip_fail/record.log,record: FAIL test-clip-saturate)

# SPARE CHECK CASES
# The good top must pass at a 20 um reach with its revision read as 5, and
# each edited copy must fail for its own reason.
SPARE_TESTS := $(CHECKS_TESTS)/spares
TEST_SPARES := $(TEST_BUILD)/spares
SPARE_CASES := missing_type far_logic untied_input wrong_master bad_revision unparsable no_nets
test_spares_command = $(call spares_command,$(TEST_SPARES)/$(1).rpt,lockhart_nlc, \
  $(CELL_LEFS) $(CHECKS_TESTS)/partitions.lef,$(2),20,--revision-bits 4)

test-spares:
	@mkdir -p $(TEST_SPARES)
	@$(call test_spares_command,good,$(SPARE_TESTS)/good_top.def) > $(TEST_SPARES)/good.log 2>&1 \
	  || { cat $(TEST_SPARES)/good.log; echo "test-spares: the good top failed"; exit 1; }
	@grep -q '^revision 5 (0b0101)$$' $(TEST_SPARES)/good.rpt || { echo "test-spares: the good top's revision is not 5"; exit 1; }
	@echo "test-spares: the good top passes: $$(grep '^spares ' $(TEST_SPARES)/good.rpt)"
	@for case in $(SPARE_CASES); do \
	  sed -f $(SPARE_TESTS)/$$case.sed $(SPARE_TESTS)/good_top.def > $(TEST_SPARES)/$$case.def; \
	  ! cmp -s $(SPARE_TESTS)/good_top.def $(TEST_SPARES)/$$case.def || { echo "test-spares: $$case.sed changed nothing"; exit 1; }; \
	done
	@$(call expect_failure,spares with a type missing, \
	  $(call test_spares_command,missing_type,$(TEST_SPARES)/missing_type.def), \
	  $(TEST_SPARES)/missing_type.rpt,FAIL xor2: no free spare)
	@$(call expect_failure,spares out of a logic cell's reach, \
	  $(call test_spares_command,far_logic,$(TEST_SPARES)/far_logic.def), \
	  $(TEST_SPARES)/far_logic.rpt,FAIL inv: .* from out0 .* over 20 um)
	@$(call expect_failure,spares with an input off the tie net, \
	  $(call test_spares_command,untied_input,$(TEST_SPARES)/untied_input.def), \
	  $(TEST_SPARES)/untied_input.rpt,FAIL: spare_nor4_0_0 input C is on net n_d)
	@$(call expect_failure,spares with a wrong master, \
	  $(call test_spares_command,wrong_master,$(TEST_SPARES)/wrong_master.def), \
	  $(TEST_SPARES)/wrong_master.rpt,FAIL: spare_nand4_0_0 is NAND4xp75_ASAP7_75t_L)
	@$(call expect_failure,spares with bad revision pairs, \
	  $(call test_spares_command,bad_revision,$(TEST_SPARES)/bad_revision.def), \
	  $(TEST_SPARES)/bad_revision.rpt,SPARES FAIL (3))
	@grep '^FAIL: revision' $(TEST_SPARES)/bad_revision.rpt
	@$(call expect_failure,spares on a line that cannot be read, \
	  $(call test_spares_command,unparsable,$(TEST_SPARES)/unparsable.def), \
	  $(TEST_SPARES)/unparsable.rpt,unparsable.def:16: cannot read the place of component nand0)
	@$(call expect_failure,spares on a DEF without nets, \
	  $(call test_spares_command,no_nets,$(TEST_SPARES)/no_nets.def), \
	  $(TEST_SPARES)/no_nets.rpt,has no NETS section)
	@$(call expect_failure,spares without a layout, \
	  $(call test_spares_command,missing,$(TEST_SPARES)/missing.def), \
	  $(TEST_SPARES)/missing.rpt,missing.def is missing)

# The bad top's tiny core is far over any utilization target, so for the
# utilization case its rows are moved to the die's lower and upper edges,
# which leaves the core mostly empty.
test-checks: check-tools $(CHECK_CELLS) test-scan-protocol test-scan-same test-record test-spares
	@mkdir -p $(TEST_BUILD)/lost_reset
	@sed -f $(CHECKS_TESTS)/lost_reset.sed $(ROOT)/rtl/top/lockhart_nlc.sv > $(TEST_TOP_RTL)
	@! cmp -s $(ROOT)/rtl/top/lockhart_nlc.sv $(TEST_TOP_RTL) || { echo "test-checks: lost_reset.sed changed nothing"; exit 1; }
	@$(call expect_failure,xcheck on a lost reset, \
	  $(call xcheck_command,$(TEST_BUILD)/lost_reset,$(filter-out %/rtl/top/lockhart_nlc.sv,$(XCHECK_RTL)) $(TEST_TOP_RTL),check_sim), \
	  $(TEST_BUILD)/lost_reset/sim.log,XCHECK FAIL: control outputs unknown)
	@test -f $(TEST_SLICE_NETLIST) || { echo "test-checks: no band slice netlist, run band_slice-place"; exit 1; }
	@for case in scan_cut scan_stuck scan_unchained scan_in_logic scan_noclock; do \
	  mkdir -p $(TEST_BUILD)/$$case; \
	  sed -f $(CHECKS_TESTS)/$$case.sed $(TEST_SLICE_NETLIST) > $(TEST_BUILD)/$$case/band_slice.v; \
	  ! cmp -s $(TEST_SLICE_NETLIST) $(TEST_BUILD)/$$case/band_slice.v || { echo "test-checks: $$case.sed changed nothing"; exit 1; }; \
	done
	@$(call expect_failure,scan trace on a cut chain, \
	  { $(call scan_command,$(TEST_BUILD)/scan_cut,band_slice,4,$(TEST_BUILD)/scan_cut/band_slice.v); } \
	    > $(TEST_BUILD)/scan_cut/check.log 2>&1, \
	  $(TEST_BUILD)/scan_cut/check.log,SCAN TRACE FAIL: chain)
	@$(call expect_failure,scan trace with a flop out of shift, \
	  { $(call scan_command,$(TEST_BUILD)/scan_stuck,band_slice,4,$(TEST_BUILD)/scan_stuck/band_slice.v); } \
	    > $(TEST_BUILD)/scan_stuck/check.log 2>&1, \
	  $(TEST_BUILD)/scan_stuck/check.log,SCAN TRACE FAIL: the SE pin of)
	@$(call expect_failure,scan shift with a flop that never shifts, \
	  $(call scan_command,$(TEST_BUILD)/scan_noclock,band_slice,4,$(TEST_BUILD)/scan_noclock/band_slice.v), \
	  $(TEST_BUILD)/scan_noclock/sim.log,SCAN FAIL:)
	@$(call expect_failure,scan trace with scan_in reaching a D pin, \
	  { $(call scan_command,$(TEST_BUILD)/scan_in_logic,band_slice,4,$(TEST_BUILD)/scan_in_logic/band_slice.v); } \
	    > $(TEST_BUILD)/scan_in_logic/check.log 2>&1, \
	  $(TEST_BUILD)/scan_in_logic/check.log,SCAN TRACE FAIL: scan_in\[0\] reaches)
	@$(call expect_failure,scan count with a plain flop on no chain, \
	  { $(call scan_command,$(TEST_BUILD)/scan_unchained,band_slice,4,$(TEST_BUILD)/scan_unchained/band_slice.v); } \
	    > $(TEST_BUILD)/scan_unchained/check.log 2>&1, \
	  $(TEST_BUILD)/scan_unchained/check.log,SCAN COUNT FAIL: band_slice has 1 register on no chain)
	@mkdir -p $(TEST_BUILD)/scan_stale_list
	@$(call expect_failure,scan count with a list line that matches nothing, \
	  { $(call scan_command,$(TEST_BUILD)/scan_stale_list,band_slice,4,$(TEST_SLICE_NETLIST),0,$(CHECKS_TESTS)/unchained_stale.txt); } \
	    > $(TEST_BUILD)/scan_stale_list/check.log 2>&1, \
	  $(TEST_BUILD)/scan_stale_list/check.log,SCAN COUNT FAIL: unchained_stale.txt:)
	@$(call expect_failure,figures on a bad top, \
	  $(call figures_command,$(TEST_BUILD)/figures/bad_top.rpt,$(TEST_FIGURE_LEFS),$(CHECKS_TESTS)/bad_top.def,$(TEST_FIGURE_SETTINGS)), \
	  $(TEST_BUILD)/figures/bad_top.rpt,FIGURES FAIL (3))
	@grep '^FAIL' $(TEST_BUILD)/figures/bad_top.rpt
	@sed -e 's/^ROW ROW_0 .*/ROW ROW_0 asap7sc7p5t 0 0 N DO 1850 BY 1 STEP 54 0 ;/' \
	  -e 's/^ROW ROW_1 .*/ROW ROW_1 asap7sc7p5t 0 59730 FS DO 1850 BY 1 STEP 54 0 ;/' \
	  $(CHECKS_TESTS)/bad_top.def > $(TEST_BUILD)/figures/sparse_top.def
	@$(call expect_failure,figures on a core under its utilization target, \
	  $(call figures_command,$(TEST_BUILD)/figures/sparse_top.rpt,$(TEST_FIGURE_LEFS),$(TEST_BUILD)/figures/sparse_top.def,$(TEST_FIGURE_SETTINGS)), \
	  $(TEST_BUILD)/figures/sparse_top.rpt,FAIL utilization)
	@$(call expect_failure,figures without a layout, \
	  $(call figures_command,$(TEST_BUILD)/figures/missing.rpt,$(TEST_FIGURE_LEFS),$(TEST_BUILD)/figures/missing.def,$(TEST_FIGURE_SETTINGS)), \
	  $(TEST_BUILD)/figures/missing.rpt,FAIL: DEF)

.PHONY: test-checks test-scan-protocol test-scan-same test-record test-spares
