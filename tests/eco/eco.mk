# SATURATING CLIP COUNTERS
# The patched rails case must fail on the tree's RTL and pass on the patched
# copy, both with the patched bench. On the tree's RTL the first mismatch is
# the first ID answer (metal revision 0), and the next the first CLIP_COUNT
# answer past 0xFFFF, where release 1.4 wraps. Every file that the RTL patch
# changes must come from the tree in one file list and from the copy in the
# other. Both runs read the copy's cases through a tests link in their folders.
SATURATE_OUT = $(ECO_DIR)/clip_saturate
SATURATE_RUN := rails
SATURATE_SIDES := tree patched
SATURATE_SOURCES = $(patsubst $(ROOT)/%,%,$(lockhart_nlc_RTL)) tb/tb.sv
SATURATE_CHANGED = $(shell sed -n 's|^+++ b/||p' $(ROOT)/eco/clip_saturate_rtl.patch)

test-clip-saturate: $(ECO_LEVEL)-source check-tools
	@rm -rf $(SATURATE_OUT) && mkdir -p $(addsuffix /logs,$(addprefix $(SATURATE_OUT)/,$(SATURATE_SIDES)))
	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(SATURATE_OUT)/tree/files.f \
	  --replace tb/tb.sv=$(ECO_SOURCE)/tb/tb.sv
	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(SATURATE_OUT)/patched/files.f \
	  $(foreach name,$(SATURATE_SOURCES),--replace $(name)=$(ECO_SOURCE)/$(name))

	@test -n "$(SATURATE_CHANGED)" || { echo "test-clip-saturate: the RTL patch names no file"; exit 1; }
	@for name in $(SATURATE_CHANGED); do \
	  grep -qx "$$(realpath $(ROOT))/$$name" $(SATURATE_OUT)/tree/files.f && \
	  grep -qx "$$(realpath $(ECO_SOURCE))/$$name" $(SATURATE_OUT)/patched/files.f || \
	  { echo "test-clip-saturate: the file lists do not take $$name from the tree and the copy"; exit 1; }; \
	done
	@$(foreach side,$(SATURATE_SIDES),ln -s $(ECO_SOURCE)/tests $(SATURATE_OUT)/$(side)/tests &&) true

	@cycles=$$($(PYTHON) $(ROOT)/tests/eco/first_answers.py $(ECO_SOURCE)/tests/cases/$(SATURATE_RUN).hex) || exit 1; \
	set -- $$cycles; revision=$$1; passed=$$2; \
	for side in $(SATURATE_SIDES); do \
	  ( cd $(SATURATE_OUT)/$$side && $(call resets_run,logs/$(SATURATE_RUN).log,+test=$(SATURATE_RUN) $(RESETS_PERIOD)) ); \
	done; \
	log=$(SATURATE_OUT)/tree/logs/$(SATURATE_RUN).log; \
	failed=""; \
	$(resets_judge) --logs $(SATURATE_OUT)/tree/logs --expect fail --label "test-clip-saturate: tree RTL" \
	  --text "$(SATURATE_RUN)=BENCH MISMATCH cycle $$revision status_out_data" $(SATURATE_RUN) || failed="$$failed tree"; \
	first=$$(grep -m 1 '^BENCH MISMATCH' $$log); \
	case "$$first" in \
	  "BENCH MISMATCH cycle $$revision status_out_data:"*) ;; \
	  *) echo "test-clip-saturate: the tree's first mismatch is not the ID answer in cycle $$revision: $$first"; \
	     failed="$$failed tree-first";; \
	esac; \
	second=$$(grep -m 2 '^BENCH MISMATCH' $$log | tail -n +2); \
	case "$$second" in \
	  "BENCH MISMATCH cycle $$passed status_out_data: expected "*"0000ffff, got "*) ;; \
	  *) echo "test-clip-saturate: the tree's next mismatch is not the CLIP_COUNT answer past 0xFFFF in cycle $$passed: $$second"; \
	     failed="$$failed tree-count";; \
	esac; \
	$(resets_judge) --logs $(SATURATE_OUT)/patched/logs --label "test-clip-saturate: patched RTL" $(SATURATE_RUN) || failed="$$failed patched"; \
	if [ -n "$$failed" ]; then echo "test-clip-saturate: FAIL:$$failed"; exit 1; fi; \
	echo "test-clip-saturate: PASS ($(SATURATE_RUN) fails on the tree's RTL at the ID answer in cycle $$revision and the CLIP_COUNT answer past 0xFFFF in cycle $$passed, and passes on the patched copy)"

.PHONY: test-clip-saturate
