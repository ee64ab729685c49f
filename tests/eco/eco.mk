# RELEASE 1.1 CLIP COUNTERS
# eco/clip_count.patch holds the RTL change from release 1.0.1 to the RTL in
# rtl/, so release 1.0.1's top can be rebuilt without the history. It must be
# written again (make clip-patch, with CLIP_TO the new commit) whenever the
# RTL changes, since it is applied in reverse to rtl/.
CLIP_PATCH := $(ROOT)/eco/clip_count.patch
CLIP_FROM := 7b81554
CLIP_TO := 2588ff5
CLIP_OUT := $(BUILD)/eco/clip
CLIP_RUN := rails
CLIP_RELEASES := 1.0.1 1.1

clip-patch:
	@{ echo "RTL of release 1.1 against release 1.0.1, written by make clip-patch as git diff $(CLIP_FROM) $(CLIP_TO) -- rtl/"; \
	  git -C $(ROOT) diff $(CLIP_FROM) $(CLIP_TO) -- rtl/; } > $(CLIP_PATCH).new
	@grep -q '^diff --git' $(CLIP_PATCH).new || { rm -f $(CLIP_PATCH).new; echo "clip-patch: empty difference"; exit 1; }
	@mv $(CLIP_PATCH).new $(CLIP_PATCH)

# The merged run must fail on release 1.0.1 at the first CLIP_COUNT answer,
# which that release answers UNKNOWN_ADDRESS, and pass on the RTL in rtl/.
test-clip-1.0.1:
	@test -x "$(SIM_EXE)" || { echo "test-clip-1.0.1: simulator not found"; exit 1; }
	@rm -rf $(CLIP_OUT)
	@for release in $(CLIP_RELEASES); do \
	  mkdir -p $(CLIP_OUT)/$$release/tests/cases $(CLIP_OUT)/$$release/logs && \
	  cp -r $(ROOT)/rtl $(CLIP_OUT)/$$release/ && \
	  cp $(ROOT)/tests/cases/$(CLIP_RUN).hex $(CLIP_OUT)/$$release/tests/cases/ || exit 1; \
	done
	@patch -d $(CLIP_OUT)/1.0.1 -p1 -R --batch --dry-run < $(CLIP_PATCH) > $(CLIP_OUT)/patch.log 2>&1 && \
	  patch -d $(CLIP_OUT)/1.0.1 -p1 -R --batch < $(CLIP_PATCH) >> $(CLIP_OUT)/patch.log 2>&1 || \
	  { cat $(CLIP_OUT)/patch.log; echo "test-clip-1.0.1: $(notdir $(CLIP_PATCH)) does not apply in reverse to rtl/"; exit 1; }
	@! diff -r -q $(CLIP_OUT)/1.1/rtl $(CLIP_OUT)/1.0.1/rtl > /dev/null || \
	  { echo "test-clip-1.0.1: $(notdir $(CLIP_PATCH)) changed nothing"; exit 1; }
	@for release in $(CLIP_RELEASES); do \
	  $(call resets_list,$(CLIP_OUT)/$$release) && \
	  sed -i 's#^$(ROOT)/rtl/#$(CLIP_OUT)/'$$release'/rtl/#' $(CLIP_OUT)/$$release/files.f && \
	  grep -q '^$(CLIP_OUT)/'$$release'/rtl/top/lockhart_nlc.sv$$' $(CLIP_OUT)/$$release/files.f || \
	  { echo "test-clip-1.0.1: no file list for release $$release"; exit 1; }; \
	done
	@cycle=$$($(PYTHON) $(ROOT)/tests/eco/first_clip.py $(ROOT)/tests/cases/$(CLIP_RUN).hex) || exit 1; \
	for release in $(CLIP_RELEASES); do \
	  ( cd $(CLIP_OUT)/$$release && $(call resets_run,logs/$(CLIP_RUN).log,+test=$(CLIP_RUN) $(RESETS_PERIOD)) ); \
	done; \
	failed=""; \
	$(resets_judge) --logs $(CLIP_OUT)/1.0.1/logs --expect fail --label "test-clip-1.0.1: release 1.0.1" \
	  --text "$(CLIP_RUN)=BENCH MISMATCH cycle $$cycle status_out_data" $(CLIP_RUN) || failed="$$failed 1.0.1"; \
	first=$$(grep -m 1 '^BENCH MISMATCH' $(CLIP_OUT)/1.0.1/logs/$(CLIP_RUN).log); \
	case "$$first" in \
	  "BENCH MISMATCH cycle $$cycle status_out_data:"*) ;; \
	  *) echo "test-clip-1.0.1: release 1.0.1's first mismatch is not the CLIP_COUNT answer in cycle $$cycle: $$first"; \
	     failed="$$failed 1.0.1-first";; \
	esac; \
	$(resets_judge) --logs $(CLIP_OUT)/1.1/logs --label "test-clip-1.0.1: release 1.1" $(CLIP_RUN) || failed="$$failed 1.1"; \
	if [ -n "$$failed" ]; then echo "test-clip-1.0.1: FAIL:$$failed"; exit 1; fi; \
	echo "test-clip-1.0.1: PASS ($(CLIP_RUN) fails on release 1.0.1 at its first CLIP_COUNT answer, cycle $$cycle, and passes on rtl/)"

.PHONY: clip-patch test-clip-1.0.1
