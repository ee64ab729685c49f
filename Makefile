ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
export BUILD ?= $(ROOT)/build

.DEFAULT_GOAL := help

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/common/common.mk
include $(ROOT)/flow/common/levels.mk
include $(sort $(wildcard $(ROOT)/flow/*/level.mk))
include $(ROOT)/scripts/checks/checks.mk

help:
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-check LEVEL-equiv ci-flow test-flow"
	@echo "levels: $(LEVELS)"

synth: $(addsuffix -synth,$(LEVELS))

# CI
# Synthesis of every level, the placed slice, its checks and its equivalence.
ci-flow: synth band_slice-place band_slice-check band_slice-equiv test-flow

.PHONY: help synth ci-flow

# CHECKS OF THE CHECKS
# The floorplan check must fail a known bad slice.
test-flow:
	BUILD=$(BUILD) bash $(ROOT)/tests/floorplan/run.sh

.PHONY: test-flow
