# STEPPING B SOURCES
# Stepping A's RTL and testbench stay as they are, so make still rebuilds
# stepping A. Stepping B's sources are a copy of rtl/ and tb/ with the
# patches applied in this order. A patch that no longer fits without fuzz
# stops the build.
STEPPING_B := $(BUILD)/stepping_b
STEPPING_B_PATCHES := eco/return_priority.patch eco/receive_disable.patch
STEPPING_B_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv tb/sram/*.sv))

.PHONY: stepping_b-sources stepping_b-arbiter l2_slice_b-function l2_cluster_b-function
stepping_b-sources: $(STEPPING_B)/sources.done

$(STEPPING_B)/sources.sum: SUM_INPUTS = $(STEPPING_B_BASE) $(STEPPING_B_PATCHES)
$(STEPPING_B)/sources.done: $(STEPPING_B)/sources.sum
	rm -rf $(STEPPING_B)/rtl $(STEPPING_B)/tb $@
	cp -r rtl tb $(STEPPING_B)/
	for patch in $(STEPPING_B_PATCHES); do \
	    patch -d $(STEPPING_B) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# FUNCTION CHECKS
# The same checks as CI runs on stepping A, on the patched copies.
l2_slice_b-function: stepping_b-sources
	signoff run signoff/l2_slice_b.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/ci/l2_slice_b.function

l2_cluster_b-function: stepping_b-sources
	signoff run signoff/l2_cluster_b.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/ci/l2_cluster_b.function

# OUTPUT ARBITER
# The cluster never has both classes waiting for a slice with two fill
# credits or more, so the alternation that stepping B keeps from two credits
# on is shown by a testbench of one arbiter. It passes when the simulator
# exits 0 and the log ends with ARBITER PASS.
ARBITER_TEST := $(STEPPING_B)/arbiter
stepping_b-arbiter: stepping_b-sources
	mkdir -p $(ARBITER_TEST)
	printf '%s\n' $(abspath $(STEPPING_B)/rtl/cl_out_arbiter.sv $(STEPPING_B)/tb/cl_out_arbiter_tb.sv) > $(ARBITER_TEST)/files.f
	$(SIMULATE) cl_out_arbiter_tb $(ARBITER_TEST)/files.f $(ARBITER_TEST)/sim.log; \
	    status=$$?; grep -E '^(INFO|ERROR|ARBITER)' $(ARBITER_TEST)/sim.log | tail -12; \
	    test $$status -eq 0 && tail -n 1 $(ARBITER_TEST)/sim.log | grep -qx 'ARBITER PASS'
