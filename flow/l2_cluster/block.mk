CLUSTER := $(BUILD)/l2_cluster
# Synthesis and every layout stage read the functional constraints only; the
# shift constraints reach the hand-off and flat timing by their own rules.
CLUSTER_SDC := constraints/l2_cluster.func.sdc
CLUSTER_ALL_RTL ?= $(filter rtl/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/l2_cluster.json"))["files"]))'))
CLUSTER_COMMON_RTL := rtl/l2_leader_pkg.sv rtl/l2_clock_gate.sv rtl/l2_sync.sv rtl/l2_reset_sync.sv
CLUSTER_RTL = $(filter-out $(filter-out $(CLUSTER_COMMON_RTL),$(SLICE_RTL)),$(CLUSTER_ALL_RTL))
CLUSTER_FLOW = flow/l2_cluster/setup.tcl $(wildcard flow/common/*.tcl) tools/layout.tcl tools/hooks.tcl

# SLICE VIEWS
# The top sees each slice through the abstract and the timing views that the
# slice's own flow writes from its layout.
CLUSTER_SLICE_LEF ?= $(SLICE)/l2_slice.lef
CLUSTER_SLICE_SLOW ?= $(SLICE)/l2_slice_slow.lib
CLUSTER_SLICE_FAST ?= $(SLICE)/l2_slice_fast.lib
CLUSTER_SLICE_TYPICAL ?= $(SLICE)/l2_slice_typical.lib
CLUSTER_SLICE_VIEWS = $(CLUSTER_SLICE_LEF) $(CLUSTER_SLICE_SLOW) $(CLUSTER_SLICE_FAST)
CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CONSTRAINTS_DIR=constraints BUILD_DIR=$(CLUSTER) LAYOUT_HOOKS=tools/hooks.tcl \
	THREADS=$(THREADS) SLICE_LEF=$(CLUSTER_SLICE_LEF) SLICE_LIB_SLOW=$(CLUSTER_SLICE_SLOW) \
	SLICE_LIB_FAST=$(CLUSTER_SLICE_FAST)

.PHONY: l2_cluster-synth l2_cluster-floorplan l2_cluster-place l2_cluster-cts l2_cluster-route l2_cluster-eco l2_cluster-final \
	l2_cluster-gds l2_cluster-image l2_cluster-flat
l2_cluster-synth: $(CLUSTER)/synth.v
l2_cluster-floorplan: $(CLUSTER)/floorplan.odb
l2_cluster-place: $(CLUSTER)/place.odb
l2_cluster-cts: $(CLUSTER)/cts.odb
l2_cluster-route: $(CLUSTER)/route.odb
l2_cluster-eco: $(CLUSTER)/eco.odb
l2_cluster-final: $(CLUSTER)/final.odb
l2_cluster-gds: $(CLUSTER)/final.gds
l2_cluster-image: $(CLUSTER)/place.png
l2_cluster-flat: $(CLUSTER)/flat_timing.txt

# SYNTHESIS
# The slices are hardened macros here, known by their slow view and abstract.
$(CLUSTER)/synth.v: private SLOW_LIBS += $(CLUSTER_SLICE_SLOW)
$(CLUSTER)/synth.v: private CELL_LEFS += $(CLUSTER_SLICE_LEF)
$(CLUSTER)/synth.sum: SUM_INPUTS = $(CLUSTER_RTL) tools/synth.tcl $(CLUSTER_SDC) $(CLUSTER_SLICE_SLOW) $(CLUSTER_SLICE_LEF)
$(CLUSTER)/synth.sum: $(CLUSTER_SLICE_SLOW) $(CLUSTER_SLICE_LEF)
$(CLUSTER)/synth.v: $(CLUSTER)/synth.sum
	rm -rf $(CLUSTER)/stages
	$(call synthesize,l2_cluster,$(CLUSTER),constraints/l2_cluster.func.sdc,$(CLUSTER_RTL))
	grep -E '^(cells|registers|area|worst slack)' $(CLUSTER)/synth.log

# FLOORPLAN
$(CLUSTER)/floorplan.sum: SUM_INPUTS = $(CLUSTER)/synth.v $(CLUSTER_SDC) $(CLUSTER_FLOW) $(CLUSTER_SLICE_VIEWS) \
	flow/l2_cluster/floorplan.tcl flow/l2_cluster/pdn.tcl
$(CLUSTER)/floorplan.sum: $(CLUSTER)/synth.v $(CLUSTER_SLICE_VIEWS)
$(CLUSTER)/floorplan.odb: $(CLUSTER)/floorplan.sum
	$(CLUSTER_ENV) $(call layout,flow/l2_cluster/floorplan.tcl,$(CLUSTER)/floorplan.log)

# PLACEMENT
$(CLUSTER)/place.sum: SUM_INPUTS = $(CLUSTER)/floorplan.odb $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/l2_cluster/place.tcl
$(CLUSTER)/place.sum: $(CLUSTER)/floorplan.odb
$(CLUSTER)/place.odb: $(CLUSTER)/place.sum
	$(CLUSTER_ENV) $(call layout,flow/l2_cluster/place.tcl,$(CLUSTER)/place.log)

# CLOCK TREE
# The tree's clock slew is timed at TT in a session of its own, and the port
# groups' clock offsets and that slew are printed.
$(CLUSTER)/cts.sum: SUM_INPUTS = $(CLUSTER)/place.odb $(CLUSTER_SDC) $(CLUSTER_FLOW) $(CLUSTER_SLICE_VIEWS) \
	$(CLUSTER_SLICE_TYPICAL) flow/l2_cluster/cts.tcl flow/l2_cluster/clock_arrival.tcl flow/l2_cluster/clock_slew.tcl
$(CLUSTER)/cts.sum: $(CLUSTER)/place.odb $(CLUSTER_SLICE_VIEWS) $(CLUSTER_SLICE_TYPICAL)
$(CLUSTER)/cts.odb: $(CLUSTER)/cts.sum
	$(CLUSTER_ENV) $(call layout,flow/l2_cluster/cts.tcl,$(CLUSTER)/cts.log)
	$(CLUSTER_ENV) SLICE_LIB_TYPICAL=$(CLUSTER_SLICE_TYPICAL) CORNERS=typical SLEW_STAGE=cts \
		$(call layout,flow/l2_cluster/clock_slew.tcl,$(CLUSTER)/cts_slew.log)
	cat $(CLUSTER)/cts_offsets.txt $(CLUSTER)/cts_clock_slew.txt

# ROUTING
$(CLUSTER)/route.sum: SUM_INPUTS = $(CLUSTER)/cts.odb $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/l2_cluster/route.tcl
$(CLUSTER)/route.sum: $(CLUSTER)/cts.odb
$(CLUSTER)/route.odb: $(CLUSTER)/route.sum
	$(CLUSTER_ENV) $(call layout,flow/l2_cluster/route.tcl,$(CLUSTER)/route.log)

# SIGN-OFF PARASITICS OF THE ROUTE
# The layout tool's own extraction reads wire capacitance about 15% above
# sign-off's, so the clock's wire-heavy branches come out later in the flow
# than in sign-off, by 15 ps at the mesh port's registers (layout of
# ef1c677). The ECO therefore times the route on sign-off's own SPEF files.
$(CLUSTER)/route_parasitics/parasitics/SS.spef $(CLUSTER)/route_parasitics/parasitics/FF.spef &: $(CLUSTER)/route.odb
	signoff run signoff/l2_cluster.toml -D stage=route -D slice_views=$(SLICE) -j $(THREADS) --only parasitics \
		--out $(CLUSTER)/route_parasitics > $(CLUSTER)/route_parasitics.log 2>&1 || (tail -n 20 $(CLUSTER)/route_parasitics.log; false)
	test -s $(CLUSTER)/route_parasitics/parasitics/SS.spef -a -s $(CLUSTER)/route_parasitics/parasitics/FF.spef

# TIMING ECO
# Trims stale hold buffers, swaps clock gates and repairs timing on the
# routed database, timed on sign-off's parasitics of the route. With
# CLUSTER_ECO_SPEF_SLOW and _FAST set empty, it extracts its own.
CLUSTER_ECO_SPEF_SLOW ?= $(CLUSTER)/route_parasitics/parasitics/SS.spef
CLUSTER_ECO_SPEF_FAST ?= $(CLUSTER)/route_parasitics/parasitics/FF.spef
$(CLUSTER)/eco.sum: SUM_INPUTS = $(CLUSTER)/route.odb $(CLUSTER)/route_reference.txt $(CLUSTER_ECO_SPEF_SLOW) \
	$(CLUSTER_ECO_SPEF_FAST) $(CLUSTER_SDC) $(CLUSTER_FLOW) $(CLUSTER_SLICE_VIEWS) flow/l2_cluster/clock_arrival.tcl \
	flow/l2_cluster/eco.tcl
$(CLUSTER)/eco.sum: $(CLUSTER)/route.odb $(CLUSTER_ECO_SPEF_SLOW) $(CLUSTER_ECO_SPEF_FAST)
$(CLUSTER)/eco.odb $(CLUSTER)/eco_reference.txt &: $(CLUSTER)/eco.sum
	$(CLUSTER_ENV) ECO_START=route ECO_NAME=eco ECO_SPEF_SLOW=$(CLUSTER_ECO_SPEF_SLOW) ECO_SPEF_FAST=$(CLUSTER_ECO_SPEF_FAST) \
		$(call layout,flow/l2_cluster/eco.tcl,$(CLUSTER)/eco.log)

# SIGN-OFF PARASITICS OF THE ECO
$(CLUSTER)/eco_parasitics/parasitics/SS.spef $(CLUSTER)/eco_parasitics/parasitics/FF.spef &: $(CLUSTER)/eco.odb
	signoff run signoff/l2_cluster.toml -D stage=eco -D slice_views=$(SLICE) -j $(THREADS) --only parasitics \
		--out $(CLUSTER)/eco_parasitics > $(CLUSTER)/eco_parasitics.log 2>&1 || (tail -n 20 $(CLUSTER)/eco_parasitics.log; false)
	test -s $(CLUSTER)/eco_parasitics/parasitics/SS.spef -a -s $(CLUSTER)/eco_parasitics/parasitics/FF.spef

# RETIMING ECO
# The first ECO sees the slices through the flow's views, which read their
# inputs more kindly than flat timing. This one times the ECO's layout on
# sign-off's parasitics at both levels, takes off hold buffers that setup
# now needs and repairs what remains. The clock tree is left as it is.
# The final stage starts from it (run cluster-retime-1); CLUSTER_RETIME=no
# leaves it out and makes the layouts of cluster-signoff-10.
CLUSTER_RETIME ?= yes
CLUSTER_FINAL_START := $(if $(filter yes,$(CLUSTER_RETIME)),retime,eco)
CLUSTER_RETIME_SPEF := $(addprefix $(CLUSTER)/eco_parasitics/parasitics/,SS.spef FF.spef)
CLUSTER_RETIME_VIEWS := $(SLICE)/signoff_views/l2_slice_slow.lib $(SLICE)/signoff_views/l2_slice_fast.lib
$(CLUSTER)/retime.sum: SUM_INPUTS = $(CLUSTER)/eco.odb $(CLUSTER)/eco_reference.txt $(CLUSTER_RETIME_SPEF) \
	$(CLUSTER_RETIME_VIEWS) $(CLUSTER_SLICE_LEF) $(CLUSTER_SDC) $(CLUSTER_FLOW) flow/l2_cluster/clock_arrival.tcl \
	flow/l2_cluster/eco.tcl
$(CLUSTER)/retime.sum: $(CLUSTER)/eco.odb $(CLUSTER_RETIME_SPEF) $(CLUSTER_RETIME_VIEWS)
$(CLUSTER)/retime.odb $(CLUSTER)/retime_reference.txt &: $(CLUSTER)/retime.sum
	$(CLUSTER_ENV) SLICE_LIB_SLOW=$(word 1,$(CLUSTER_RETIME_VIEWS)) SLICE_LIB_FAST=$(word 2,$(CLUSTER_RETIME_VIEWS)) \
		ECO_START=eco ECO_NAME=retime ECO_EAST_TAP=keep ECO_REPAIR="trim setup hold" \
		ECO_SPEF_SLOW=$(word 1,$(CLUSTER_RETIME_SPEF)) ECO_SPEF_FAST=$(word 2,$(CLUSTER_RETIME_SPEF)) \
		$(call layout,flow/l2_cluster/eco.tcl,$(CLUSTER)/retime.log)

# FILL, DATABASE, NETLIST, SPEF AND SDC
CLUSTER_FINAL := $(addprefix $(CLUSTER)/final.,odb def v spef sdc)
$(CLUSTER)/final.sum: SUM_INPUTS = $(addprefix $(CLUSTER)/$(CLUSTER_FINAL_START),.odb _reference.txt) $(CLUSTER_SDC) \
	$(CLUSTER_FLOW) flow/l2_cluster/final.tcl
$(CLUSTER)/final.sum: $(CLUSTER)/$(CLUSTER_FINAL_START).odb
$(CLUSTER_FINAL) &: $(CLUSTER)/final.sum
	$(CLUSTER_ENV) FINAL_START=$(CLUSTER_FINAL_START) $(call layout,flow/l2_cluster/final.tcl,$(CLUSTER)/final.log)

# GDS
# The routed DEF with the kit's cell layouts and the slice's own GDS merged
# in, so that each slice instance is a cell of its layout.
CLUSTER_SLICE_GDS ?= $(SLICE)/final.gds
$(CLUSTER)/final_gds.sum: SUM_INPUTS = $(CLUSTER)/final.def $(CLUSTER_SLICE_GDS) flow/common/stream_gds.py
$(CLUSTER)/final_gds.sum: $(CLUSTER)/final.def $(CLUSTER_SLICE_GDS)
$(CLUSTER)/final.gds: $(CLUSTER)/final_gds.sum
	$(PYTHON) flow/common/stream_gds.py --def $(CLUSTER)/final.def --top l2_cluster --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SLICE_LEF)) \
		$(addprefix --cells ,$(SLICE_CELL_GDS) $(CLUSTER_SLICE_GDS)) --out $@ > $(CLUSTER)/final_gds.log 2>&1

# PICTURES
# The placed top from OpenROAD, and the GDS from KLayout with the slices
# merged (doc/cluster.png): cell rows in grey and M6 in orange.
.PHONY: l2_cluster-gds-image
l2_cluster-gds-image: $(CLUSTER)/final_gds.png
$(CLUSTER)/final_gds.png: $(CLUSTER)/final.gds flow/common/gds_image.py
	$(PYTHON) flow/common/gds_image.py $< --layer 19/0:#c8c8c8 --layer 60/0:#e08020 \
		--width 1200 --out $@ > $(CLUSTER)/final_gds_image.log 2>&1

$(CLUSTER)/place.png: $(CLUSTER)/place.odb flow/l2_cluster/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(CLUSTER)) PLATFORM_DIR=$(PLATFORM_DIR) \
		SLICE_LEF=$(CLUSTER_SLICE_LEF) IMAGE_DEF=$(abspath $(CLUSTER)/place.def) IMAGE_PNG=$(abspath $@) \
		openroad -no_init -exit flow/l2_cluster/image.tcl > $(CLUSTER)/image.log 2>&1

# FLAT TIMING
# The top's netlist with the eight slice netlists and the parasitics of both
# levels, in both modes at both corners, one session each. Each level comes
# from its own sign-off run, whose netlist and parasitics belong together,
# so that the top is read with sign-off's extraction and not the layout
# tool's, which reads its wire capacitance about 15% higher.
# CORNER in a parasitics path stands for SS or FF, so that each corner reads
# its own extraction. A top without a clock tree, such as a placed one, is
# timed with CLUSTER_FLAT_CLOCKS=ideal.
CLUSTER_FLAT := $(CLUSTER)/flat
CLUSTER_FLAT_NETLIST ?= $(BUILD)/signoff/l2_cluster/layout/final.v
CLUSTER_FLAT_SPEF ?= $(BUILD)/signoff/l2_cluster/parasitics/CORNER.spef
SLICE_FLAT_NETLIST ?= $(BUILD)/signoff/l2_slice/layout/final.v
SLICE_FLAT_SPEF ?= $(BUILD)/signoff/l2_slice/parasitics/CORNER.spef
CLUSTER_FLAT_CLOCKS ?= propagated
CLUSTER_FLAT_THREADS ?= 4
CLUSTER_FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# Every run goes ahead after a failure, and a run that leaves no result
# counts as failed. The recipe reads the target's FLAT_* variables, so that
# stepping B's cluster is timed by the same one.
define flat_timing_recipe
@mkdir -p $(FLAT_DIR)
@status=0; \
for run in $(CLUSTER_FLAT_RUNS); do \
    mode=$${run%_*}; corner=$${run#*_}; \
    rm -f $(FLAT_DIR)/$$run.summary; \
    PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner SDC=constraints/l2_cluster.$$mode.sdc \
        TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
        SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(subst CORNER,$$corner,$(FLAT_SLICE_SPEF)) \
        TOP_CLOCKS=$(CLUSTER_FLAT_CLOCKS) OUT=$(FLAT_DIR) \
        sta -no_init -threads $(CLUSTER_FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
    if [ ! -s $(FLAT_DIR)/$$run.summary ]; then \
        echo "FAIL $$mode $$corner: no result, see $(FLAT_DIR)/$$run.log" > $(FLAT_DIR)/$$run.summary; \
        status=1; \
    fi; \
    grep -h '^\(PASS\|FAIL\)' $(FLAT_DIR)/$$run.summary; \
done; \
cat $(foreach run,$(CLUSTER_FLAT_RUNS),$(FLAT_DIR)/$(run).summary) > $@; \
exit $$status
endef

$(CLUSTER)/flat_timing.txt: FLAT_DIR = $(CLUSTER_FLAT)
$(CLUSTER)/flat_timing.txt: FLAT_TOP_NETLIST = $(CLUSTER_FLAT_NETLIST)
$(CLUSTER)/flat_timing.txt: FLAT_TOP_SPEF = $(CLUSTER_FLAT_SPEF)
$(CLUSTER)/flat_timing.txt: FLAT_SLICE_NETLIST = $(SLICE_FLAT_NETLIST)
$(CLUSTER)/flat_timing.txt: FLAT_SLICE_SPEF = $(SLICE_FLAT_SPEF)
$(CLUSTER)/flat_timing.txt: FORCE
	$(flat_timing_recipe)

# VIEWS FOR THE CHIP
# Abstract and timing models of the final cluster, one corner a session, each
# with the slices' views of its own corner.
CLUSTER_VIEWS := $(addprefix $(CLUSTER)/,l2_cluster.lef l2_cluster_slow.lib l2_cluster_typical.lib l2_cluster_fast.lib)
.PHONY: l2_cluster-views l2_cluster-handoff
l2_cluster-views: $(CLUSTER_VIEWS)
l2_cluster-handoff: l2_cluster-gds l2_cluster-views

# A retimed cluster's views read the slices as its last ECO and sign-off do.
CLUSTER_VIEW_SLICE_LIBS := $(if $(filter yes,$(CLUSTER_RETIME)),$(SLICE_SIGNOFF_VIEWS),\
	$(CLUSTER_SLICE_SLOW) $(CLUSTER_SLICE_TYPICAL) $(CLUSTER_SLICE_FAST))
CLUSTER_VIEW_ENV = $(CLUSTER_ENV) SLICE_LIB_SLOW=$(word 1,$(CLUSTER_VIEW_SLICE_LIBS)) \
	SLICE_LIB_TYPICAL=$(word 2,$(CLUSTER_VIEW_SLICE_LIBS)) SLICE_LIB_FAST=$(word 3,$(CLUSTER_VIEW_SLICE_LIBS))
$(CLUSTER)/views.sum: SUM_INPUTS = $(addprefix $(CLUSTER)/final.,odb spef sdc) $(CLUSTER_SLICE_LEF) $(CLUSTER_VIEW_SLICE_LIBS) \
	$(CLUSTER_FLOW) flow/l2_cluster/views.tcl
$(CLUSTER)/views.sum: $(CLUSTER)/final.odb $(CLUSTER_VIEW_SLICE_LIBS)
$(CLUSTER)/l2_cluster_slow.lib $(CLUSTER)/l2_cluster.lef &: $(CLUSTER)/views.sum
	$(CLUSTER_VIEW_ENV) CORNERS=slow $(call layout,flow/l2_cluster/views.tcl,$(CLUSTER)/views_slow.log)
$(CLUSTER)/l2_cluster_typical.lib $(CLUSTER)/l2_cluster_fast.lib: $(CLUSTER)/l2_cluster_%.lib: $(CLUSTER)/views.sum
	$(CLUSTER_VIEW_ENV) CORNERS=$* $(call layout,flow/l2_cluster/views.tcl,$(CLUSTER)/views_$*.log)
