# STEPPING B
# Two metal-only changes on the final databases of stepping A, each level
# into a folder of its own, with the GDS named by stepping. The patched RTL
# is the copy that the stepping's patches make.
STEPPING_B_RTL ?= $(BUILD)/stepping_b/rtl
SLICE_B := $(BUILD)/l2_slice_b
SLICE_B_LEF := $(SLICE_B)/l2_slice_b.lef
CLUSTER_B := $(BUILD)/l2_cluster_b
SLICE_B_RTL = $(patsubst rtl/%,$(STEPPING_B_RTL)/%,$(SLICE_RTL))
CLUSTER_B_RTL = $(patsubst rtl/%,$(STEPPING_B_RTL)/%,$(CLUSTER_RTL))
SLICE_B_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CONSTRAINTS_DIR=constraints BUILD_DIR=$(SLICE_B) THREADS=$(THREADS)
CLUSTER_B_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CONSTRAINTS_DIR=constraints BUILD_DIR=$(CLUSTER_B) \
	THREADS=$(THREADS) SLICE_LEF=$(SLICE_B_LEF) SLICE_LIB_SLOW=$(SLICE_B)/l2_slice_slow.lib \
	SLICE_LIB_FAST=$(SLICE_B)/l2_slice_fast.lib SLICE_LIB_TYPICAL=$(SLICE_B)/l2_slice_typical.lib

.PHONY: stepping_b l2_slice_b l2_slice_b-synth l2_slice_b-final l2_slice_b-gds l2_slice_b-views l2_slice_b-equivalence \
	l2_slice_b-clearance \
	l2_cluster_b l2_cluster_b-synth l2_cluster_b-final l2_cluster_b-gds l2_cluster_b-views l2_cluster_b-equivalence spare-map
stepping_b: l2_slice_b l2_cluster_b
l2_slice_b: l2_slice_b-gds l2_slice_b-views
l2_slice_b-synth: $(SLICE_B)/synth.v
l2_slice_b-final: $(SLICE_B)/final.odb
l2_slice_b-gds: $(SLICE_B)/l2_slice_b.gds
l2_slice_b-views: $(SLICE_B_LEF) $(SLICE_B)/l2_slice_slow.lib $(SLICE_B)/l2_slice_typical.lib $(SLICE_B)/l2_slice_fast.lib \
	$(addprefix $(SLICE_B)/signoff_views/l2_slice_,slow.lib typical.lib fast.lib)
l2_slice_b-equivalence: $(SLICE_B)/equivalence.pass
l2_slice_b-clearance: $(SLICE_B)/clearance.pass
l2_cluster_b: l2_cluster_b-gds l2_cluster_b-views
l2_cluster_b-synth: $(CLUSTER_B)/synth.v
l2_cluster_b-final: $(CLUSTER_B)/final.odb
l2_cluster_b-gds: $(CLUSTER_B)/l2_cluster_b.gds
l2_cluster_b-views: $(addprefix $(CLUSTER_B)/,l2_cluster.lef l2_cluster_slow.lib l2_cluster_typical.lib l2_cluster_fast.lib)
l2_cluster_b-equivalence: $(CLUSTER_B)/equivalence.pass

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares each final netlist with these.
$(SLICE_B)/synth.sum: SUM_INPUTS = $(SLICE_B_RTL) tools/synth.tcl $(SLICE_SDC)
$(SLICE_B)/synth.sum: $(BUILD)/stepping_b/sources.done
$(SLICE_B)/synth.v: $(SLICE_B)/synth.sum
	rm -rf $(SLICE_B)/stages
	$(call synthesize,l2_slice,$(SLICE_B),constraints/l2_slice.func.sdc,$(SLICE_B_RTL))
	grep -E '^(cells|registers|area|worst slack)' $(SLICE_B)/synth.log

$(CLUSTER_B)/synth.v: private SLOW_LIBS += $(SLICE_B)/l2_slice_slow.lib
$(CLUSTER_B)/synth.v: private CELL_LEFS += $(SLICE_B_LEF)
$(CLUSTER_B)/synth.sum: SUM_INPUTS = $(CLUSTER_B_RTL) tools/synth.tcl $(CLUSTER_SDC) $(SLICE_B)/l2_slice_slow.lib $(SLICE_B_LEF)
$(CLUSTER_B)/synth.sum: $(BUILD)/stepping_b/sources.done $(SLICE_B)/l2_slice_slow.lib $(SLICE_B_LEF)
$(CLUSTER_B)/synth.v: $(CLUSTER_B)/synth.sum
	rm -rf $(CLUSTER_B)/stages
	$(call synthesize,l2_cluster,$(CLUSTER_B),constraints/l2_cluster.func.sdc,$(CLUSTER_B_RTL))
	grep -E '^(cells|registers|area|worst slack)' $(CLUSTER_B)/synth.log

# SLICE: RECEIVE DISABLE
# The top of stepping A keeps its wires, some of them inside the slices'
# outlines, so the slice's change is routed around them. The same script
# checks every new shape of the slice against the wires of stepping B's
# top, which routes again the few nets of A that the change left too near
# (make l2_slice_b-clearance).
TOP_WIRES_ARGS = --def $(CLUSTER)/final.def --master l2_slice --top-layer M6 --lef $(TECH_LEF) --lef $(CLUSTER_SLICE_LEF) \
	--block-def $(SLICE)/final.def
$(SLICE_B)/top_wires.sum: SUM_INPUTS = $(CLUSTER)/final.def $(CLUSTER_SLICE_LEF) $(SLICE)/final.def \
	scripts/top_wires.py scripts/layout_files.py
$(SLICE_B)/top_wires.sum: $(CLUSTER)/final.def $(CLUSTER_SLICE_LEF) $(SLICE)/final.def
$(SLICE_B)/top_wires.txt: $(SLICE_B)/top_wires.sum
	$(PYTHON) scripts/top_wires.py $(TOP_WIRES_ARGS) --out $@

SLICE_B_FINAL := $(addprefix $(SLICE_B)/final.,odb def v spef sdc)
$(SLICE_B)/final.sum: SUM_INPUTS = $(SLICE)/final.odb $(SLICE_SDC) $(SLICE_FLOW) flow/stepping_b.tcl \
	flow/l2_slice/stepping_b.tcl $(SLICE_B)/top_wires.txt
$(SLICE_B)/final.sum: $(SLICE)/final.odb $(SLICE_B)/top_wires.txt
$(SLICE_B_FINAL) &: $(SLICE_B)/final.sum
	$(SLICE_B_ENV) STEPPING_A_DB=$(SLICE)/final.odb TOP_WIRES=$(SLICE_B)/top_wires.txt \
		$(call layout,flow/l2_slice/stepping_b.tcl,$(SLICE_B)/final.log)

$(SLICE_B)/clearance.sum: SUM_INPUTS = $(SLICE_B)/final.def $(CLUSTER_B)/final.def $(SLICE_B_LEF) $(SLICE_B)/top_wires.sum
$(SLICE_B)/clearance.sum: $(SLICE_B)/final.def $(CLUSTER_B)/final.def $(SLICE_B_LEF) $(SLICE_B)/top_wires.sum
$(SLICE_B)/clearance.pass: $(SLICE_B)/clearance.sum
	rm -f $@
	$(PYTHON) scripts/top_wires.py $(TOP_WIRES_ARGS:$(CLUSTER)/final.def=$(CLUSTER_B)/final.def) --check $(SLICE_B)/final.def \
		--abstract $(SLICE_B_LEF)
	touch $@

$(SLICE_B)/gds.sum: SUM_INPUTS = $(SLICE_B)/final.def flow/common/stream_gds.py
$(SLICE_B)/gds.sum: $(SLICE_B)/final.def
$(SLICE_B)/l2_slice_b.gds: $(SLICE_B)/gds.sum
	$(PYTHON) flow/common/stream_gds.py --def $(SLICE_B)/final.def --top l2_slice --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) $(addprefix --cells ,$(SLICE_CELL_GDS)) \
		--black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(SLICE_B)/gds.log 2>&1

# The top of stepping B is timed and synthesized against these. The views
# script also writes a merged abstract, l2_slice.lef, which is removed:
# merged afresh, the new metal's obstructions covered top wires of A.
$(SLICE_B)/views.sum: SUM_INPUTS = $(SLICE_B)/final.odb $(SLICE_B)/final.spef $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/views.tcl
$(SLICE_B)/views.sum: $(SLICE_B)/final.odb
$(SLICE_B)/l2_slice_slow.lib $(SLICE_B)/l2_slice_typical.lib $(SLICE_B)/l2_slice_fast.lib: $(SLICE_B)/l2_slice_%.lib: \
	$(SLICE_B)/views.sum
	$(SLICE_B_ENV) CORNERS=$* VIEW_STAGE=final $(call layout,flow/l2_slice/views.tcl,$(SLICE_B)/views_$*.log)
	rm -f $(SLICE_B)/l2_slice.lef

# Views on sign-off's parasitics, as for stepping A, which the cluster's
# sign-off, its views and the hand-off read. The top's change itself was
# timed with the views above.
SLICE_B_SIGNOFF_VIEWS := $(addprefix $(SLICE_B)/signoff_views/l2_slice_,slow.lib typical.lib fast.lib)
SLICE_B_FINAL_SPEF := $(addprefix $(SLICE_B)/final_parasitics/parasitics/,SS.spef TT.spef FF.spef)
$(SLICE_B_FINAL_SPEF) &: $(SLICE_B)/final.def $(SLICE_B)/l2_slice_b.gds
	signoff run signoff/l2_slice_b.toml -j $(THREADS) --only parasitics \
		--out $(SLICE_B)/final_parasitics > $(SLICE_B)/final_parasitics.log 2>&1 || (tail -n 20 $(SLICE_B)/final_parasitics.log; false)
	test -s $(SLICE_B)/final_parasitics/parasitics/SS.spef -a -s $(SLICE_B)/final_parasitics/parasitics/FF.spef
$(SLICE_B)/signoff_views.sum: SUM_INPUTS = $(SLICE_B)/final.odb $(SLICE_B_FINAL_SPEF) $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/views.tcl
$(SLICE_B)/signoff_views.sum: $(SLICE_B)/final.odb $(SLICE_B_FINAL_SPEF)
$(SLICE_B_SIGNOFF_VIEWS): $(SLICE_B)/signoff_views/l2_slice_%.lib: $(SLICE_B)/signoff_views.sum
	mkdir -p $(@D)
	$(SLICE_B_ENV) CORNERS=$* VIEW_STAGE=final VIEW_SPEF=$(SLICE_B)/final_parasitics/parasitics/$(spef_corner_$*).spef \
		VIEW_DIR=$(@D) $(call layout,flow/l2_slice/views.tcl,$(@D)/views_$*.log)

# The abstract is stepping A's, with the change's new shapes added as drawn,
# because the top of A is routed against A's obstructions and keeps its wires.
# New metal that continues a pin on its layer is drawn as that pin.
$(SLICE_B)/abstract.sum: SUM_INPUTS = $(CLUSTER_SLICE_LEF) $(SLICE)/final.def $(SLICE_B)/final.def \
	scripts/stepping_abstract.py scripts/top_wires.py scripts/layout_files.py
$(SLICE_B)/abstract.sum: $(CLUSTER_SLICE_LEF) $(SLICE)/final.def $(SLICE_B)/final.def
$(SLICE_B_LEF): $(SLICE_B)/abstract.sum
	$(PYTHON) scripts/stepping_abstract.py --tech-lef $(TECH_LEF) --lef $(CLUSTER_SLICE_LEF) --master l2_slice \
		--before $(SLICE)/final.def --after $(SLICE_B)/final.def --out $@

# The top's nets that stepping A routed where the slice's change now has
# metal, the metal of a pin's own net included where the abstract does not
# draw it as the pin. The top's change routes them again.
$(SLICE_B)/top_reroute.sum: SUM_INPUTS = $(SLICE_B)/top_wires.sum $(SLICE_B)/final.def $(SLICE_B_LEF)
$(SLICE_B)/top_reroute.sum: $(SLICE_B)/top_wires.sum $(SLICE_B)/final.def $(SLICE_B_LEF)
$(SLICE_B)/top_reroute.txt: $(SLICE_B)/top_reroute.sum
	$(PYTHON) scripts/top_wires.py $(TOP_WIRES_ARGS) --near $(SLICE_B)/final.def --abstract $(SLICE_B_LEF) --nets-out $@

# The changed netlist against the patched RTL, as for stepping A, but the
# spares that the change took stay in the netlist. No synthesis led to this
# netlist, so the proof takes no stages as hints.
$(SLICE_B)/equivalence.sum: SUM_INPUTS = $(SLICE_B)/final.v $(SLICE_B_RTL) tools/equivalence.py
$(SLICE_B)/equivalence.sum: $(SLICE_B)/final.v $(BUILD)/stepping_b/sources.done
$(SLICE_B)/equivalence.pass: $(SLICE_B)/equivalence.sum
	rm -f $@
	$(call equivalence,l2_slice,$(SLICE_B)/final.v,,$(SLICE_B)/equivalence,\
		--remove-port scan_out --remove-instances spare_ $(call kept_spares,$(SLICE_B)) --constant scan_en=0 \
		--clock clk,$(SLICE_B_RTL))
	touch $@

kept_spares = $$(awk 'NR > 1 { print "--keep-instance " $$1 }' $(1)/spares_used.txt)

# CLUSTER: RETURN PRIORITY
# The cluster of stepping B holds the slice of stepping B, whose views time
# it and whose GDS is merged into it.
CLUSTER_B_FINAL := $(addprefix $(CLUSTER_B)/final.,odb def v spef sdc)
$(CLUSTER_B)/final.sum: SUM_INPUTS = $(CLUSTER)/final.odb $(CLUSTER)/eco_reference.txt $(CLUSTER_SDC) $(CLUSTER_FLOW) \
	$(SLICE_B_LEF) $(SLICE_B)/l2_slice_slow.lib $(SLICE_B)/l2_slice_fast.lib $(SLICE_B)/top_reroute.txt \
	flow/stepping_b.tcl flow/l2_cluster/stepping_b.tcl flow/l2_cluster/final.tcl
$(CLUSTER_B)/final.sum: $(CLUSTER)/final.odb $(SLICE_B_LEF) $(SLICE_B)/l2_slice_slow.lib $(SLICE_B)/l2_slice_fast.lib \
	$(SLICE_B)/top_reroute.txt
$(CLUSTER_B_FINAL) &: $(CLUSTER_B)/final.sum
	$(CLUSTER_B_ENV) STEPPING_A_DB=$(CLUSTER)/final.odb CLOCK_REFERENCE=$(CLUSTER)/eco_reference.txt \
		TOP_REROUTE=$(SLICE_B)/top_reroute.txt \
		$(call layout,flow/l2_cluster/stepping_b.tcl,$(CLUSTER_B)/final.log)

$(CLUSTER_B)/gds.sum: SUM_INPUTS = $(CLUSTER_B)/final.def $(SLICE_B)/l2_slice_b.gds flow/common/stream_gds.py
$(CLUSTER_B)/gds.sum: $(CLUSTER_B)/final.def $(SLICE_B)/l2_slice_b.gds
$(CLUSTER_B)/l2_cluster_b.gds: $(CLUSTER_B)/gds.sum
	$(PYTHON) flow/common/stream_gds.py --def $(CLUSTER_B)/final.def --top l2_cluster --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SLICE_B_LEF)) \
		$(addprefix --cells ,$(SLICE_CELL_GDS) $(SLICE_B)/l2_slice_b.gds) --out $@ > $(CLUSTER_B)/gds.log 2>&1

# Views for the chip, one corner a session, each with the stepping B
# slice's view on sign-off's parasitics of its own corner.
CLUSTER_B_VIEW_ENV = $(CLUSTER_B_ENV) SLICE_LIB_SLOW=$(word 1,$(SLICE_B_SIGNOFF_VIEWS)) \
	SLICE_LIB_TYPICAL=$(word 2,$(SLICE_B_SIGNOFF_VIEWS)) SLICE_LIB_FAST=$(word 3,$(SLICE_B_SIGNOFF_VIEWS))
$(CLUSTER_B)/views.sum: SUM_INPUTS = $(addprefix $(CLUSTER_B)/final.,odb spef sdc) \
	$(SLICE_B_LEF) $(SLICE_B_SIGNOFF_VIEWS) $(CLUSTER_FLOW) flow/l2_cluster/views.tcl
$(CLUSTER_B)/views.sum: $(CLUSTER_B)/final.odb $(SLICE_B_SIGNOFF_VIEWS)
$(CLUSTER_B)/l2_cluster_slow.lib $(CLUSTER_B)/l2_cluster.lef &: $(CLUSTER_B)/views.sum
	$(CLUSTER_B_VIEW_ENV) CORNERS=slow $(call layout,flow/l2_cluster/views.tcl,$(CLUSTER_B)/views_slow.log)
$(CLUSTER_B)/l2_cluster_typical.lib $(CLUSTER_B)/l2_cluster_fast.lib: $(CLUSTER_B)/l2_cluster_%.lib: $(CLUSTER_B)/views.sum
	$(CLUSTER_B_VIEW_ENV) CORNERS=$* $(call layout,flow/l2_cluster/views.tcl,$(CLUSTER_B)/views_$*.log)

# The proof runs in its own folder and refuses a path through a link, so
# the slice's view goes by its real path. The clock tree's copies of clock
# gates and the change's spare flops that copy a counter bit are folded
# into their originals first, because the proof pairs no register behind a
# copied gate and no copied register, and runs out of time.
$(CLUSTER_B)/equivalence.pass: SLOW_LIBS += $(realpath $(SLICE_B)/l2_slice_slow.lib)
$(CLUSTER_B)/equivalence.sum: SUM_INPUTS = $(CLUSTER_B)/final.v $(CLUSTER_B_RTL) $(SLICE_B)/l2_slice_slow.lib tools/equivalence.py
$(CLUSTER_B)/equivalence.sum: $(CLUSTER_B)/final.v $(BUILD)/stepping_b/sources.done $(SLICE_B)/l2_slice_slow.lib
$(CLUSTER_B)/equivalence.pass: $(CLUSTER_B)/equivalence.sum
	rm -f $@
	$(call equivalence,l2_cluster,$(CLUSTER_B)/final.v,,$(CLUSTER_B)/equivalence,\
		--remove-port scan_out --remove-instances spare_ $(call kept_spares,$(CLUSTER_B)) --merge-copies --constant scan_en=0 \
		--constant test_mode=0 --held-bypass --clock clk --clock reg_clk --reset rst_n=0 --reset reg_rst_n=0 \
		--reset-cycles 6 --wall 2400,$(CLUSTER_B_RTL))
	touch $@

# FLAT TIMING
# As for stepping A, from the sign-off runs of both levels of stepping B.
.PHONY: l2_cluster_b-flat
l2_cluster_b-flat: $(CLUSTER_B)/flat_timing.txt
$(CLUSTER_B)/flat_timing.txt: FLAT_DIR = $(CLUSTER_B)/flat
$(CLUSTER_B)/flat_timing.txt: FLAT_TOP_NETLIST = $(BUILD)/signoff/l2_cluster_b/layout/final.v
$(CLUSTER_B)/flat_timing.txt: FLAT_TOP_SPEF = $(BUILD)/signoff/l2_cluster_b/parasitics/CORNER.spef
$(CLUSTER_B)/flat_timing.txt: FLAT_SLICE_NETLIST = $(BUILD)/signoff/l2_slice_b/layout/final.v
$(CLUSTER_B)/flat_timing.txt: FLAT_SLICE_SPEF = $(BUILD)/signoff/l2_slice_b/parasitics/CORNER.spef
$(CLUSTER_B)/flat_timing.txt: FORCE
	$(flat_timing_recipe)

# SPARE MAP
# Spares from the layouts of A and B, written into the documents. It stops on
# any cell that B added, removed, moved or resized. SPARE_MAP_LEVELS narrows
# the map to the levels whose stepping B is built.
SPARE_MAP_LEVELS ?= l2_slice l2_cluster
spare_map_l2_slice = l2_slice "receive disable" $(SLICE)/final.def $(SLICE_B)/final.def
spare_map_l2_cluster = l2_cluster "return priority" $(CLUSTER)/final.def $(CLUSTER_B)/final.def
spare-map: $(foreach level,$(SPARE_MAP_LEVELS),$(BUILD)/$(level)_b/final.def)
	$(PYTHON) scripts/spare_map.py $(foreach level,$(SPARE_MAP_LEVELS),--level $(spare_map_$(level))) \
		--csv doc/spare_map.csv --rst doc/spare_map.rst
