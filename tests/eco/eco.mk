# SATURATING CLIP COUNTERS
# The patched rails case must fail on the tree's RTL and pass on the patched
# copy, both with the patched bench. On the tree's RTL the first mismatch is
# the first ID answer (metal revision 0), and the next the first CLIP_COUNT
# answer past 0xFFFF, where release 1.4 wraps. Every file that the RTL patch
# changes must come from the tree in one file list and from the copy in the
# other. Every run reads the copy's cases through a tests link in its folder.
SATURATE_OUT = $(ECO_DIR)/clip_saturate
SATURATE_RUN := rails
SATURATE_SIDES := tree patched planted
SATURATE_SOURCES = $(patsubst $(ROOT)/%,%,$(lockhart_nlc_RTL)) tb/tb.sv
SATURATE_RTL_PATCH := $(ROOT)/eco/clip_saturate_rtl.patch
SATURATE_CHANGED = $(shell sed -n 's|^+++ b/||p' $(SATURATE_RTL_PATCH))

# PLANTED FAULT
# Only the case's second part clamps band 2 on past 0xFFFF, and only there
# does a clamped pair arrive while the count is 0xFFFE and its flag is set.
# The RTL patch without its look-ahead term must therefore pass the first
# part and fail inside the cycles that first_answers.py gives for the
# second. The planted patch may differ from the RTL patch in that line only.
SATURATE_PLANTED ?= $(ROOT)/tests/eco/clip_saturate_no_lookahead.patch
SATURATE_PLANTED_SOURCE = $(SATURATE_OUT)/planted/source

# The bench prints its first 20 mismatches, all of them in the first part
# on the tree's RTL. The tree's run uses a copy of the patched bench that
# prints every mismatch, so that the second part's show as well.
SATURATE_ALL_BENCH = $(SATURATE_OUT)/tree/tb.sv

test-clip-saturate: $(ECO_LEVEL)-source check-tools
	@rm -rf $(SATURATE_OUT) && mkdir -p $(addsuffix /logs,$(addprefix $(SATURATE_OUT)/,$(SATURATE_SIDES)))
	@$(PYTHON) $(ECO_FLOW)/source.py copy --root $(ROOT) --out $(SATURATE_PLANTED_SOURCE) \
	  --path $(patsubst $(ROOT)/%,%,$(SATURATE_PLANTED_SOURCE)) --folders rtl --patches $(SATURATE_PLANTED) \
	  > $(SATURATE_OUT)/planted/source.log 2>&1 || { cat $(SATURATE_OUT)/planted/source.log; exit 1; }
	@sed -E 's/^( *localparam int REPORTED = )[0-9]+;/\1 1000000;/' $(ECO_SOURCE)/tb/tb.sv > $(SATURATE_ALL_BENCH)
	@! cmp -s $(ECO_SOURCE)/tb/tb.sv $(SATURATE_ALL_BENCH) || \
	  { echo "test-clip-saturate: the bench has no REPORTED count to raise"; exit 1; }

	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(SATURATE_OUT)/tree/files.f \
	  --replace tb/tb.sv=$(SATURATE_ALL_BENCH)
	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(SATURATE_OUT)/patched/files.f \
	  $(foreach name,$(SATURATE_SOURCES),--replace $(name)=$(ECO_SOURCE)/$(name))
	@$(PYTHON) $(RESETS_DIR)/file_list.py --root $(ROOT) --out $(SATURATE_OUT)/planted/files.f \
	  --replace tb/tb.sv=$(ECO_SOURCE)/tb/tb.sv \
	  $(foreach name,$(filter-out tb/tb.sv,$(SATURATE_SOURCES)),--replace $(name)=$(SATURATE_PLANTED_SOURCE)/$(name))

	@test -n "$(SATURATE_CHANGED)" || { echo "test-clip-saturate: the RTL patch names no file"; exit 1; }
	@for name in $(SATURATE_CHANGED); do \
	  grep -qx "$$(realpath $(ROOT))/$$name" $(SATURATE_OUT)/tree/files.f && \
	  grep -qx "$$(realpath $(ECO_SOURCE))/$$name" $(SATURATE_OUT)/patched/files.f && \
	  grep -qx "$$(realpath $(SATURATE_PLANTED_SOURCE))/$$name" $(SATURATE_OUT)/planted/files.f || \
	  { echo "test-clip-saturate: the file lists do not take $$name from the tree and the two copies"; exit 1; }; \
	done
	@$(foreach side,$(SATURATE_SIDES),ln -s $(ECO_SOURCE)/tests $(SATURATE_OUT)/$(side)/tests &&) true

	@cycles=$$($(PYTHON) $(ROOT)/tests/eco/first_answers.py $(ECO_SOURCE)/tests/cases/$(SATURATE_RUN).hex) || exit 1; \
	set -- $$cycles; revision=$$1; passed=$$2; band=$$3; held_first=$$4; held_last=$$5; \
	echo "test-clip-saturate: band $$band clamps past 0xFFFF from cycle $$held_first, answers up to cycle $$held_last"; \
	for side in $(SATURATE_SIDES); do \
	  ( cd $(SATURATE_OUT)/$$side && $(call resets_run,logs/$(SATURATE_RUN).log,+test=$(SATURATE_RUN) $(RESETS_PERIOD)) ); \
	done; \
	failed=""; \
	\
	log=$(SATURATE_OUT)/tree/logs/$(SATURATE_RUN).log; \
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
	tree_held=$$(awk -v first=$$held_first -v last=$$held_last \
	  '$$1 == "BENCH" && $$2 == "MISMATCH" && $$3 == "cycle" && $$4 >= first && $$4 <= last { print $$4; exit }' $$log); \
	if [ -n "$$tree_held" ]; then \
	  echo "test-clip-saturate: the tree's first mismatch past 0xFFFF in band $$band is in cycle $$tree_held"; \
	else \
	  echo "test-clip-saturate: the tree shows no mismatch in cycles $$held_first to $$held_last"; \
	  failed="$$failed tree-held"; \
	fi; \
	\
	$(resets_judge) --logs $(SATURATE_OUT)/patched/logs --label "test-clip-saturate: patched RTL" $(SATURATE_RUN) || failed="$$failed patched"; \
	\
	log=$(SATURATE_OUT)/planted/logs/$(SATURATE_RUN).log; \
	$(resets_judge) --logs $(SATURATE_OUT)/planted/logs --expect fail --label "test-clip-saturate: planted RTL" \
	  $(SATURATE_RUN) || failed="$$failed planted"; \
	planted=$$(awk '$$1 == "BENCH" && $$2 == "MISMATCH" && $$3 == "cycle" { print $$4; exit }' $$log); \
	if [ -n "$$planted" ] && [ "$$planted" -ge "$$held_first" ] && [ "$$planted" -le "$$held_last" ]; then \
	  echo "test-clip-saturate: the planted copy fails first in cycle $$planted"; \
	else \
	  echo "test-clip-saturate: the planted copy's first mismatch (cycle $${planted:-none}) is not in cycles $$held_first to $$held_last"; \
	  failed="$$failed planted-held"; \
	fi; \
	lines=$$(diff $(SATURATE_RTL_PATCH) $(SATURATE_PLANTED) | grep '^[<>] +'); \
	if [ "$$(printf '%s\n' "$$lines" | grep -c '^< .*|| clip_flag\[band\]')" != 1 ] || \
	   [ "$$(printf '%s\n' "$$lines" | grep -c '^> ')" != 1 ] || \
	   [ "$$(printf '%s\n' "$$lines" | grep -c '^> .*|| clip_flag\[band\]')" != 0 ] || \
	   [ "$$(printf '%s\n' "$$lines" | grep -c .)" != 2 ]; then \
	  echo "test-clip-saturate: $(notdir $(SATURATE_PLANTED)) does not differ from the RTL patch in the look-ahead term alone"; \
	  failed="$$failed planted-patch"; \
	fi; \
	\
	if [ -n "$$failed" ]; then echo "test-clip-saturate: FAIL:$$failed"; exit 1; fi; \
	echo "test-clip-saturate: PASS ($(SATURATE_RUN) fails on the tree's RTL at the ID answer in cycle $$revision," \
	  "the CLIP_COUNT answer past 0xFFFF in cycle $$passed and band $$band's held count in cycle $$tree_held," \
	  "fails on the planted copy without the look-ahead first in cycle $$planted, within cycles $$held_first to $$held_last," \
	  "and passes on the patched copy)"

.PHONY: test-clip-saturate

# DRC WINDOWS
# The window report must pass the ECO's own sign-off run and fail a DEF
# whose wiring it cannot read, a run that lacks a window file and a window
# file that fits no window of the grid.
test-drc-windows:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) SCRIPT=$(ECO_FLOW)/drc_windows.py DEF=$(ECO_RESULTS)/6_final.def \
	  NETS=$(ECO_NETS_FILE) RUN=$(BUILD)/signoff/lockhart_nlc-eco bash $(ROOT)/tests/eco/drc_windows.sh

.PHONY: test-drc-windows
