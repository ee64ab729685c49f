# CLIP COUNTER CASE
# The patched bench and case must fail on the frozen RTL at the first
# CLIP_COUNT answer, which release 1.0.1 answers UNKNOWN_ADDRESS, and pass on
# the patched RTL. Both run in folders whose case folder is the copy's.
CLIP_OUT = $(ECO_DIR)/clip
CLIP_RUN := rails
CLIP_SIDES := frozen patched

test-clip: $(ECO_LEVEL)-source
	@test -x "$(SIM_EXE)" || { echo "test-clip: simulator not found"; exit 1; }
	@rm -rf $(CLIP_OUT) && mkdir -p $(addsuffix /logs,$(addprefix $(CLIP_OUT)/,$(CLIP_SIDES)))
	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(CLIP_OUT)/frozen/files.f \
	  --replace tb/tb.sv=$(ECO_SOURCE)/tb/tb.sv
	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(CLIP_OUT)/patched/files.f --source $(ECO_SOURCE)
	@grep -qx "$$(realpath $(ECO_SOURCE))/rtl/top/lockhart_nlc.sv" $(CLIP_OUT)/patched/files.f && \
	  grep -qx "$$(realpath $(ROOT))/rtl/top/lockhart_nlc.sv" $(CLIP_OUT)/frozen/files.f || \
	  { echo "test-clip: the file lists do not name the frozen and the patched top"; exit 1; }
	@$(foreach side,$(CLIP_SIDES),ln -s $(ECO_SOURCE)/tests $(CLIP_OUT)/$(side)/tests &&) true
	@cycle=$$($(PYTHON) $(ROOT)/tests/eco/first_clip.py $(ECO_SOURCE)/tests/cases/$(CLIP_RUN).hex) || exit 1; \
	for side in $(CLIP_SIDES); do \
	  ( cd $(CLIP_OUT)/$$side && $(call resets_run,logs/$(CLIP_RUN).log,+test=$(CLIP_RUN) $(RESETS_PERIOD)) ); \
	done; \
	failed=""; \
	$(resets_judge) --logs $(CLIP_OUT)/frozen/logs --expect fail --label "test-clip: frozen RTL" \
	  --text "$(CLIP_RUN)=BENCH MISMATCH cycle $$cycle status_out_data" $(CLIP_RUN) || failed="$$failed frozen"; \
	first=$$(grep -m 1 '^BENCH MISMATCH' $(CLIP_OUT)/frozen/logs/$(CLIP_RUN).log); \
	case "$$first" in \
	  "BENCH MISMATCH cycle $$cycle status_out_data:"*) ;; \
	  *) echo "test-clip: the frozen RTL's first mismatch is not the CLIP_COUNT answer in cycle $$cycle: $$first"; \
	     failed="$$failed frozen-first";; \
	esac; \
	$(resets_judge) --logs $(CLIP_OUT)/patched/logs --label "test-clip: patched RTL" $(CLIP_RUN) || failed="$$failed patched"; \
	if [ -n "$$failed" ]; then echo "test-clip: FAIL:$$failed"; exit 1; fi; \
	echo "test-clip: PASS ($(CLIP_RUN) fails on the frozen RTL at its first CLIP_COUNT answer, cycle $$cycle, and passes on the patched copy)"

.PHONY: test-clip
