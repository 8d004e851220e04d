# HAND-OFF
# Each level of each stepping in a folder of its own under $(BUILD)/handoff:
# GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF for each
# corner, the SDC of each mode and the clock latency at each corner. ASAP7
# has one set of extraction rules, so the three SPEF files are links to the
# one extraction of the final layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_PARTS ?= a/l2_slice a/l2_cluster b/l2_slice b/l2_cluster

.PHONY: handoff
handoff: $(foreach part,$(HANDOFF_PARTS),$(HANDOFF)/$(part).done)

# SDC BY MODE
# Written by the timer from the final layout, one mode a session, so that
# the port delays name their reference registers and the sign-off helper
# is not needed to read them.
# $(call mode_sdc_rules,LEVEL,BUILD_DIR,ENVIRONMENT)
define mode_sdc_rules
$(2)/final_func.sdc $(2)/final_shift.sdc: $(2)/final_%.sdc: $(2)/final.odb constraints/$(1).%.sdc flow/mode_sdc.tcl
	$(3) LEVEL=$(1) MODE=$$* $$(call layout,flow/mode_sdc.tcl,$(2)/final_$$*_sdc.log)
endef

# CLOCK LATENCY
# $(call latency_rules,LEVEL,BUILD_DIR,ENVIRONMENT)
define latency_rules
$(2)/clock_latency_slow.txt $(2)/clock_latency_typical.txt $(2)/clock_latency_fast.txt: \
		$(2)/clock_latency_%.txt: $(2)/final.odb $(2)/final.spef constraints/$(1).func.sdc flow/clock_latency.tcl
	$(3) LEVEL=$(1) CORNERS=$$* $$(call layout,flow/clock_latency.tcl,$(2)/clock_latency_$$*.log)
endef

# $(call handoff_rules,PART,LEVEL,BUILD_DIR,GDS,LEF,LIB_DIR)
define handoff_rules
$(HANDOFF)/$(1).done: $(4) $(5) $(6)/$(2)_slow.lib $(6)/$(2)_typical.lib $(6)/$(2)_fast.lib \
		$(3)/final.v $(3)/final.spef $(3)/final_func.sdc $(3)/final_shift.sdc \
		$(addprefix $(3)/clock_latency_,slow.txt typical.txt fast.txt)
	rm -rf $(HANDOFF)/$(1) $$@
	mkdir -p $(HANDOFF)/$(1)
	ln -f $(4) $(HANDOFF)/$(1)/$(2).gds
	ln -f $(5) $(HANDOFF)/$(1)/$(2).lef
	ln -f $(6)/$(2)_slow.lib $(HANDOFF)/$(1)/$(2)_SS.lib
	ln -f $(6)/$(2)_typical.lib $(HANDOFF)/$(1)/$(2)_TT.lib
	ln -f $(6)/$(2)_fast.lib $(HANDOFF)/$(1)/$(2)_FF.lib
	ln -f $(3)/final.v $(HANDOFF)/$(1)/$(2).v
	for corner in SS TT FF; do ln -f $(3)/final.spef $(HANDOFF)/$(1)/$(2)_$$$$corner.spef; done
	ln -f $(3)/final_func.sdc $(HANDOFF)/$(1)/$(2).func.sdc
	ln -f $(3)/final_shift.sdc $(HANDOFF)/$(1)/$(2).shift.sdc
	ln -f $(3)/clock_latency_slow.txt $(HANDOFF)/$(1)/$(2)_clock_SS.txt
	ln -f $(3)/clock_latency_typical.txt $(HANDOFF)/$(1)/$(2)_clock_TT.txt
	ln -f $(3)/clock_latency_fast.txt $(HANDOFF)/$(1)/$(2)_clock_FF.txt
	touch $$@
endef

$(eval $(call mode_sdc_rules,l2_slice,$(SLICE),$(SLICE_ENV)))
$(eval $(call mode_sdc_rules,l2_cluster,$(CLUSTER),$(CLUSTER_ENV)))
$(eval $(call mode_sdc_rules,l2_slice,$(SLICE_B),$(SLICE_B_ENV)))
$(eval $(call mode_sdc_rules,l2_cluster,$(CLUSTER_B),$(CLUSTER_B_ENV)))

$(eval $(call latency_rules,l2_slice,$(SLICE),$(SLICE_ENV)))
$(eval $(call latency_rules,l2_cluster,$(CLUSTER),$(CLUSTER_ENV) SLICE_LIB_TYPICAL=$(CLUSTER_SLICE_TYPICAL)))
$(eval $(call latency_rules,l2_slice,$(SLICE_B),$(SLICE_B_ENV)))
$(eval $(call latency_rules,l2_cluster,$(CLUSTER_B),$(CLUSTER_B_ENV)))

# The slices hand over their views on sign-off's parasitics, which the
# clusters' sign-off runs read.
$(eval $(call handoff_rules,a/l2_slice,l2_slice,$(SLICE),$(SLICE)/final.gds,$(SLICE)/l2_slice.lef,$(SLICE)/signoff_views))
$(eval $(call handoff_rules,a/l2_cluster,l2_cluster,$(CLUSTER),$(CLUSTER)/final.gds,$(CLUSTER)/l2_cluster.lef,$(CLUSTER)))
$(eval $(call handoff_rules,b/l2_slice,l2_slice,$(SLICE_B),$(SLICE_B)/l2_slice_b.gds,$(SLICE_B_LEF),$(SLICE_B)/signoff_views))
$(eval $(call handoff_rules,b/l2_cluster,l2_cluster,$(CLUSTER_B),$(CLUSTER_B)/l2_cluster_b.gds,$(CLUSTER_B)/l2_cluster.lef,$(CLUSTER_B)))
