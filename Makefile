FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PYTHON ?= python3
THREADS ?= 6

.PHONY: all synth floorplan place model ci FORCE
all: place

include tools/tools.mk
include flow/l2_slice/block.mk
-include flow/l2_cluster/block.mk
include scripts/checks.mk

synth: l2_slice-synth
floorplan: l2_slice-floorplan
place: l2_slice-place

model:
	$(MAKE) -C model/murphi all

# CONTENT SUMS
# A stage is redone when the content of its inputs changes, not their dates.
# Its sum file is rewritten only when the hashes differ.
%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SUM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
