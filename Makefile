FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
PYTHON ?= python3
THREADS ?= 6
SIGNOFF_CORES ?= 4

# LIBRARIES
# The slow corner of every threshold, then the SRAM views.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: all synth floorplan place cts route final gds views handoff eco model ci signoff FORCE
all: l2_slice-handoff l2_cluster-place

include tools/tools.mk
include flow/l2_slice/block.mk
-include flow/l2_cluster/block.mk
-include eco/stepping_b.mk
-include flow/stepping_b.mk
include flow/handoff.mk
include scripts/checks.mk

synth: l2_slice-synth
floorplan: l2_slice-floorplan
place: l2_slice-place
cts: l2_slice-cts
route: l2_slice-route
final: l2_slice-final
gds: l2_slice-gds
views: l2_slice-views l2_cluster-views
eco: l2_slice-eco

model:
	$(MAKE) -C model/murphi all

# CI
# One make run holds every step, so that equivalence and the early sign-off
# runs start as soon as the slice is placed, beside the function checks. The
# cluster's mutants take longest, so its function run starts first and gets
# the most cores. The top is timed against views of the placed slice, so CI
# never routes the slice.
CI := $(BUILD)/ci
CI_CLUSTER_CORES ?= 7
CI_SLICE_CORES ?= 4
CI_THREADS ?= 4
# Every step runs even after a failure, so that one CI run reports all.
ci:
	$(MAKE) -k -j 5 SLICE_VIEW_STAGE=place THREADS=$(CI_THREADS) ci-function-cluster ci-function-slice \
		l2_slice-check l2_slice-equivalence ci-slice-early ci-cluster-early test

.PHONY: ci-function-slice ci-function-cluster ci-slice-early ci-cluster-early test
# The bench has passed since its first landing, so mutants run at both levels,
# and coverage runs from the RTL freeze on.
ci-function-cluster:
	signoff run signoff/l2_cluster.toml -j $(CI_CLUSTER_CORES) --only lock,design,bench,coverage,mutants --out $(CI)/l2_cluster.function

ci-function-slice:
	signoff run signoff/l2_slice.toml -j $(CI_SLICE_CORES) --only lock,design,bench,coverage,mutants --out $(CI)/l2_slice.function

ci-slice-early: l2_slice-place
	signoff run signoff/l2_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE)/place.def --out $(CI)/l2_slice.early

ci-cluster-early: l2_slice-views l2_cluster-synth
	signoff run signoff/l2_cluster.toml -D slice_views=$(SLICE) -j $(SIGNOFF_CORES) --early $(BUILD)/l2_cluster/synth.v --out $(CI)/l2_cluster.early

test:
	$(PYTHON) -m pytest -q tests model/tests

# SIGN-OFF
# Both steppings of both levels to GDS, each judged by its own sign-off run,
# then flat timing across the hierarchy, the equivalence proofs and spare map
# of stepping B and the project's own checks on the final layouts. Steps run
# side by side where their inputs allow, and every step runs even after
# another has failed. Each step writes its output to $(SIGNOFF_LOGS), and the
# verdicts are printed at the end.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_STEPS := l2_slice l2_cluster l2_slice_b l2_cluster_b flat flat_b checks gaps_b equivalence_b clearance_b spare_map
SLICE_SIGNOFF_JOBS ?= 5
CLUSTER_SIGNOFF_JOBS ?= 13
CLUSTER_SIGNOFF_TARGETS ?= l2_cluster-gds $(SLICE_SIGNOFF_VIEWS)
SLICE_B_TARGETS ?= l2_slice_b-gds l2_slice_b-synth
CLUSTER_B_TARGETS ?= l2_cluster_b-gds l2_cluster_b-synth l2_slice_b-views
# $(call judged,STEP,COMMAND): the step's output and exit status, read at the end
judged = mkdir -p $(SIGNOFF_LOGS); $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status

.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k -j 4 $(addprefix signoff-,$(SIGNOFF_STEPS)) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	    if [ -f $(SIGNOFF_LOGS)/$$step.status ]; then \
	        echo "$$step: $$(tail -n 1 $(SIGNOFF_LOGS)/$$step.log)"; \
	        [ "$$(cat $(SIGNOFF_LOGS)/$$step.status)" = 0 ] || status=1; \
	    else \
	        echo "$$step: not run, its layout failed or has no target"; status=1; \
	    fi; \
	done; \
	exit $$status

# The cluster's power, IR and levels checks read the slice's report, so each
# cluster run waits for the slice run of its stepping, which takes longer
# (51 minutes in slice-signoff-4) than the cluster's layout.
signoff-l2_slice: l2_slice-handoff
	$(call judged,l2_slice,signoff run signoff/l2_slice.toml -j $(SLICE_SIGNOFF_JOBS))

signoff-l2_slice_b: $(SLICE_B_TARGETS)
	$(call judged,l2_slice_b,signoff run signoff/l2_slice_b.toml -j $(SLICE_SIGNOFF_JOBS))

signoff-l2_cluster: $(CLUSTER_SIGNOFF_TARGETS) signoff-l2_slice
	$(call judged,l2_cluster,signoff run signoff/l2_cluster.toml -j $(CLUSTER_SIGNOFF_JOBS))

# A cluster run can hold 36 GB, so the two never run together.
signoff-l2_cluster_b: $(CLUSTER_B_TARGETS) signoff-l2_slice_b | signoff-l2_cluster
	$(call judged,l2_cluster_b,signoff run signoff/l2_cluster_b.toml -j $(CLUSTER_SIGNOFF_JOBS))

# Flat timing reads both levels' netlists and parasitics from their sign-off
# runs.
signoff-flat: $(CLUSTER_SIGNOFF_TARGETS) signoff-l2_slice signoff-l2_cluster
	$(call judged,flat,$(MAKE) --no-print-directory l2_cluster-flat)

signoff-flat_b: $(CLUSTER_B_TARGETS) signoff-l2_slice_b signoff-l2_cluster_b | signoff-flat
	$(call judged,flat_b,$(MAKE) --no-print-directory l2_cluster_b-flat)

signoff-checks: $(CLUSTER_SIGNOFF_TARGETS) | signoff-flat
	$(call judged,checks,$(MAKE) --no-print-directory -k checks CHECK_STAGE=final)

# Stepping B's gaps at short edges and corners; stepping A's are in checks.
signoff-gaps_b: $(SLICE_B_TARGETS) $(CLUSTER_B_TARGETS) | signoff-checks
	$(call judged,gaps_b,$(MAKE) --no-print-directory check-gaps-b)

# The layouts that these read are built by the graph itself, so that no two
# make runs build one file.
signoff-equivalence_b: l2_slice_b-final l2_cluster_b-final
	$(call judged,equivalence_b,$(MAKE) --no-print-directory -k l2_slice_b-equivalence l2_cluster_b-equivalence)

# The slice's new metal against the wires of stepping B's top.
signoff-clearance_b: l2_slice_b-views l2_cluster_b-final
	$(call judged,clearance_b,$(MAKE) --no-print-directory l2_slice_b-clearance)

signoff-spare_map: l2_slice_b-final l2_cluster_b-final
	$(call judged,spare_map,$(MAKE) --no-print-directory spare-map)

# CONTENT SUMS
# A stage is redone when the content of its inputs changes, not their dates.
# Its sum file is rewritten only when the hashes differ.
%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SUM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
