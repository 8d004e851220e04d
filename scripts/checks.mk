# PROJECT CHECKS
# What the sign-off command does not measure. Each target reads the outputs
# of one level's CHECK_STAGE and prints one PASS or FAIL line:
#   make check-slvt LEVEL=l2_cluster CHECK_STAGE=route
LEVEL ?= l2_slice
CHECK_STAGE ?= place
SLICE_STAGE ?= $(CHECK_STAGE)
LEVEL_DIR = $(BUILD)/$(LEVEL)
CHECK_OUT = $(BUILD)/checks/$(LEVEL)
SLICE_LEF ?= $(BUILD)/l2_slice/l2_slice.lef
M6_VIEW ?= $(BUILD)/l2_slice/$(CHECK_STAGE).def
SIMULATE ?= tools/simulate.sh
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE=$(SIMULATE)

# The cluster's netlists instantiate the slice, so its own netlist goes with them.
XCHECK_NETLISTS ?= $(BUILD)/l2_cluster/synth.v $(BUILD)/l2_slice/synth.v
SCAN_NETLISTS = $(LEVEL_DIR)/$(CHECK_STAGE).v $(if $(filter l2_cluster,$(LEVEL)),$(BUILD)/l2_slice/$(SLICE_STAGE).v)

.PHONY: checks check-slvt check-spares check-channels check-m6-share check-reset-x check-reset-x-netlist check-scan \
	check-gaps check-gaps-b

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(LEVEL_DIR)/$(CHECK_STAGE).def

check-spares:
	$(CHECK_ENV) $(PYTHON) scripts/check_spares.py $(LEVEL_DIR)/$(CHECK_STAGE).def \
	    $(if $(filter l2_cluster,$(LEVEL)),--lef $(SLICE_LEF))

# Gaps at short edges and corners of M1 to M3 over the whole GDS, which the
# flow's deck does not measure on wires (scripts/gaps.drc). Stepping B's
# layouts are named l2_slice_b and l2_cluster_b in LEVEL.
GAPS_THREADS ?= 4
GAPS_GDS = $(if $(filter %_b,$(LEVEL)),$(LEVEL_DIR)/$(LEVEL).gds,$(LEVEL_DIR)/final.gds)
check-gaps:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_gaps.py $(GAPS_GDS) --top $(patsubst %_b,%,$(LEVEL)) --threads $(GAPS_THREADS) \
	    --report $(CHECK_OUT)/gaps.lyrdb

check-gaps-b:
	@status=0; \
	for level in l2_slice_b l2_cluster_b; do \
	    $(MAKE) --no-print-directory check-gaps LEVEL=$$level || status=1; \
	done; \
	exit $$status

check-channels:
	$(PYTHON) scripts/check_channels.py $(BUILD)/l2_cluster/$(CHECK_STAGE).def --block-lef $(SLICE_LEF)

check-m6-share:
	$(CHECK_ENV) $(PYTHON) scripts/check_m6_share.py $(M6_VIEW)

check-reset-x:
	$(CHECK_ENV) $(PYTHON) scripts/run_reset_xcheck.py --out $(BUILD)/checks/reset_x_rtl

check-reset-x-netlist:
	$(CHECK_ENV) $(PYTHON) scripts/run_reset_xcheck.py --out $(BUILD)/checks/reset_x_netlist \
	    $(foreach netlist,$(XCHECK_NETLISTS),--netlist $(netlist))

check-scan:
	$(CHECK_ENV) $(PYTHON) scripts/run_scan_shift.py --top $(LEVEL) --out $(CHECK_OUT)/scan \
	    --flow-log $(LEVEL_DIR)/place.log $(SCAN_NETLISTS)

# Every check of both levels; a failure does not stop the others. The M6
# share is taken from the slice's blockages and again from its abstract,
# which shows the slice's own M6 wires once it is routed.
checks:
	@status=0; \
	for level in l2_slice l2_cluster; do \
	    for check in check-slvt check-spares check-scan; do \
	        $(MAKE) --no-print-directory $$check LEVEL=$$level || status=1; \
	    done; \
	done; \
	for check in check-m6-share check-channels check-reset-x check-reset-x-netlist; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-m6-share M6_VIEW=$(SLICE_LEF) || status=1; \
	if [ "$(CHECK_STAGE)" = final ]; then \
	    for level in l2_slice l2_cluster; do \
	        $(MAKE) --no-print-directory check-gaps LEVEL=$$level || status=1; \
	    done; \
	fi; \
	exit $$status
