SLICE := $(BUILD)/l2_slice
# Synthesis and every layout stage read the functional constraints, which
# source the interface budgets; the shift constraints reach the hand-off by
# their own rule.
SLICE_SDC := constraints/l2_slice.func.sdc constraints/l2_slice.interfaces.sdc
SLICE_RTL ?= $(filter rtl/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/l2_slice.json"))["files"]))'))
SLICE_FLOW = flow/l2_slice/setup.tcl $(wildcard flow/common/*.tcl) tools/layout.tcl
SLICE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CONSTRAINTS_DIR=constraints BUILD_DIR=$(SLICE) THREADS=$(THREADS)

.PHONY: l2_slice-synth l2_slice-floorplan l2_slice-place l2_slice-cts l2_slice-route l2_slice-final l2_slice-gds \
	l2_slice-views l2_slice-handoff l2_slice-equivalence l2_slice-check l2_slice-image
l2_slice-synth: $(SLICE)/synth.v
l2_slice-floorplan: $(SLICE)/floorplan.odb
l2_slice-place: $(SLICE)/place.odb
l2_slice-cts: $(SLICE)/cts.odb
l2_slice-route: $(SLICE)/route.odb
l2_slice-final: $(SLICE)/final.odb
l2_slice-gds: $(SLICE)/final.gds
l2_slice-views: $(SLICE)/l2_slice.lef $(SLICE)/l2_slice_slow.lib $(SLICE)/l2_slice_typical.lib $(SLICE)/l2_slice_fast.lib
l2_slice-handoff: l2_slice-gds l2_slice-views
l2_slice-equivalence: $(SLICE)/equivalence.pass
l2_slice-image: $(SLICE)/place.png

# SYNTHESIS
$(SLICE)/synth.sum: SUM_INPUTS = $(SLICE_RTL) tools/synth.tcl $(SLICE_SDC)
$(SLICE)/synth.v: $(SLICE)/synth.sum
	rm -rf $(SLICE)/stages
	$(call synthesize,l2_slice,$(SLICE),constraints/l2_slice.func.sdc,$(SLICE_RTL))
	grep -E '^(cells|registers|area|worst slack)' $(SLICE)/synth.log

# FLOORPLAN
$(SLICE)/floorplan.sum: SUM_INPUTS = $(SLICE)/synth.v $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/floorplan.tcl flow/l2_slice/pdn.tcl
$(SLICE)/floorplan.sum: $(SLICE)/synth.v
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum
	$(SLICE_ENV) $(call layout,flow/l2_slice/floorplan.tcl,$(SLICE)/floorplan.log)

# PLACEMENT
$(SLICE)/place.sum: SUM_INPUTS = $(SLICE)/floorplan.odb $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/place.tcl
$(SLICE)/place.sum: $(SLICE)/floorplan.odb
$(SLICE)/place.odb: $(SLICE)/place.sum
	$(SLICE_ENV) $(call layout,flow/l2_slice/place.tcl,$(SLICE)/place.log)

# CLOCK TREE
$(SLICE)/cts.sum: SUM_INPUTS = $(SLICE)/place.odb $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/cts.tcl
$(SLICE)/cts.sum: $(SLICE)/place.odb
$(SLICE)/cts.odb: $(SLICE)/cts.sum
	$(SLICE_ENV) $(call layout,flow/l2_slice/cts.tcl,$(SLICE)/cts.log)

# ROUTING
$(SLICE)/route.sum: SUM_INPUTS = $(SLICE)/cts.odb $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/route.tcl
$(SLICE)/route.sum: $(SLICE)/cts.odb
$(SLICE)/route.odb: $(SLICE)/route.sum
	$(SLICE_ENV) $(call layout,flow/l2_slice/route.tcl,$(SLICE)/route.log)

# HOLD TRIM
# Hold buffers that the routed paths no longer need come off the ends that
# miss setup or nearly do, timed on the stage's own extraction. The routed
# stage repairs timing only, so the slews are repaired here, last, without
# moving a wire.
SLICE_TRIM := $(addprefix $(SLICE)/trim.,odb def v spef)
$(SLICE)/trim.sum: SUM_INPUTS = $(SLICE)/route.odb $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/eco.tcl
$(SLICE)/trim.sum: $(SLICE)/route.odb
$(SLICE_TRIM) &: $(SLICE)/trim.sum
	$(SLICE_ENV) ECO_NAME=trim ECO_START=route ECO_REPAIR="trim shrink slew" ECO_EDITS= ECO_SPEF_SLOW= ECO_SPEF_FAST= \
		$(call layout,flow/l2_slice/eco.tcl,$(SLICE)/trim.log)

# FILL, DATABASE, NETLIST, SPEF AND SDC
SLICE_FINAL := $(addprefix $(SLICE)/final.,odb def v spef sdc)
$(SLICE)/final.sum: SUM_INPUTS = $(SLICE)/trim.odb $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/final.tcl
$(SLICE)/final.sum: $(SLICE)/trim.odb
$(SLICE_FINAL) &: $(SLICE)/final.sum
	$(SLICE_ENV) FINAL_START=trim $(call layout,flow/l2_slice/final.tcl,$(SLICE)/final.log)

# GDS
# A routed DEF with the kit's cell layouts merged in. The SRAMs have no
# layout in the platform and stay empty cells, which sign-off takes as black
# boxes with the pins of their LEF.
SLICE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_NAME ?= eco
SLICE_GDS := $(SLICE)/final.gds $(SLICE)/$(ECO_NAME).gds
$(SLICE_GDS:.gds=_gds.sum): SUM_INPUTS = $(@:_gds.sum=.def) flow/common/stream_gds.py
$(SLICE_GDS:.gds=_gds.sum): $(SLICE)/%_gds.sum: $(SLICE)/%.def
$(SLICE_GDS): $(SLICE)/%.gds: $(SLICE)/%_gds.sum
	$(PYTHON) flow/common/stream_gds.py --def $(SLICE)/$*.def --top l2_slice --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) $(addprefix --cells ,$(SLICE_CELL_GDS)) \
		--black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(SLICE)/$*_gds.log 2>&1

# VIEWS FOR THE TOP
# Abstract and timing models of the final slice, one corner a session, so
# that the fast model keeps its own clock-to-output times.
# With SLICE_VIEW_SPEF=signoff the final stage is timed on sign-off's own
# parasitics of each corner, which the signed-off layouts of aeb1891 do not
# use yet (run cluster-flat-2).
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_SPEF ?= flow
SLICE_VIEW_PARASITICS = $(if $(filter final-signoff,$(SLICE_VIEW_STAGE)-$(SLICE_VIEW_SPEF)),$(addprefix $(SLICE)/final_parasitics/parasitics/,SS.spef TT.spef FF.spef))
$(SLICE)/final_parasitics/parasitics/SS.spef $(SLICE)/final_parasitics/parasitics/TT.spef \
$(SLICE)/final_parasitics/parasitics/FF.spef &: $(SLICE)/final.def
	signoff run signoff/l2_slice.toml -j $(THREADS) --only parasitics \
		--out $(SLICE)/final_parasitics > $(SLICE)/final_parasitics.log 2>&1 || (tail -n 20 $(SLICE)/final_parasitics.log; false)
	test -s $(SLICE)/final_parasitics/parasitics/SS.spef -a -s $(SLICE)/final_parasitics/parasitics/FF.spef

view_spef = $(if $(SLICE_VIEW_PARASITICS),$(SLICE)/final_parasitics/parasitics/$(1).spef)
$(SLICE)/views.sum: SUM_INPUTS = $(SLICE)/$(SLICE_VIEW_STAGE).odb $(wildcard $(SLICE)/$(SLICE_VIEW_STAGE).spef) \
	$(SLICE_VIEW_PARASITICS) $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/views.tcl
$(SLICE)/views.sum: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEW_PARASITICS)
$(SLICE)/l2_slice_slow.lib $(SLICE)/l2_slice.lef &: $(SLICE)/views.sum
	$(SLICE_ENV) CORNERS=slow VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_SPEF=$(call view_spef,SS) \
		$(call layout,flow/l2_slice/views.tcl,$(SLICE)/views_slow.log)
$(SLICE)/l2_slice_typical.lib: $(SLICE)/views.sum
	$(SLICE_ENV) CORNERS=typical VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_SPEF=$(call view_spef,TT) \
		$(call layout,flow/l2_slice/views.tcl,$(SLICE)/views_typical.log)
$(SLICE)/l2_slice_fast.lib: $(SLICE)/views.sum
	$(SLICE_ENV) CORNERS=fast VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_SPEF=$(call view_spef,FF) \
		$(call layout,flow/l2_slice/views.tcl,$(SLICE)/views_fast.log)

# VIEWS ON SIGN-OFF'S PARASITICS
# The layout tool's extraction reads the slice's wire capacitance about 15%
# above sign-off's, so its views put the slice's clock late and read the
# core inputs' setup about 11 ps more kindly than flat timing (runs
# cluster-flat-1 and cluster-flat-2). The top's last ECO, its sign-off and
# the hand-off read these views instead, one corner a session.
SLICE_SIGNOFF_VIEWS := $(addprefix $(SLICE)/signoff_views/l2_slice_,slow.lib typical.lib fast.lib)
SLICE_FINAL_SPEF := $(addprefix $(SLICE)/final_parasitics/parasitics/,SS.spef TT.spef FF.spef)
spef_corner_slow := SS
spef_corner_typical := TT
spef_corner_fast := FF
$(SLICE)/signoff_views.sum: SUM_INPUTS = $(SLICE)/final.odb $(SLICE_FINAL_SPEF) $(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/views.tcl
$(SLICE)/signoff_views.sum: $(SLICE)/final.odb $(SLICE_FINAL_SPEF)
$(SLICE_SIGNOFF_VIEWS): $(SLICE)/signoff_views/l2_slice_%.lib: $(SLICE)/signoff_views.sum
	mkdir -p $(@D)
	$(SLICE_ENV) CORNERS=$* VIEW_STAGE=final VIEW_SPEF=$(SLICE)/final_parasitics/parasitics/$(spef_corner_$*).spef \
		VIEW_DIR=$(@D) $(call layout,flow/l2_slice/views.tcl,$(@D)/views_$*.log)

# EQUIVALENCE
# The last netlist of the flow against the RTL. Scan shifts only under
# scan_en, so the proof holds it at 0, leaves the scan outputs out and drops
# the spare cells.
$(SLICE)/equivalence.sum: SUM_INPUTS = $(SLICE)/place.v $(SLICE_RTL) tools/equivalence.py
$(SLICE)/equivalence.sum: $(SLICE)/place.odb
$(SLICE)/equivalence.pass: $(SLICE)/equivalence.sum
	rm -f $@
	$(call equivalence,l2_slice,$(SLICE)/place.v,$(SLICE)/stages,$(SLICE)/equivalence,\
		--remove-port scan_out --remove-instances spare_ --constant scan_en=0 --clock clk,$(SLICE_RTL))
	touch $@

# FLOORPLAN AND SCAN TARGETS
l2_slice-check: $(SLICE)/place.odb
	$(PYTHON) scripts/check_floorplan.py --placed $(SLICE)/place.def --floorplan $(SLICE)/floorplan.def \
		--synth $(SLICE)/synth.v --setup flow/l2_slice/setup.tcl $(addprefix --lef ,$(CELL_LEFS))

# PICTURES
# The placed design from OpenROAD, and the GDS from KLayout: cell rows in
# grey and M6 in orange, so that the bands left to the top show.
.PHONY: l2_slice-gds-image
l2_slice-gds-image: $(SLICE)/final.png
$(SLICE)/final.png: $(SLICE)/final.gds flow/common/gds_image.py
	$(PYTHON) flow/common/gds_image.py $< --layer 19/0:#c8c8c8 --layer 60/0:#e08020 \
		--width 800 --out $@ > $(SLICE)/final_image.log 2>&1

$(SLICE)/place.png: $(SLICE)/place.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(SLICE)) PLATFORM_DIR=$(PLATFORM_DIR) \
		IMAGE_DEF=$(SLICE)/place.def IMAGE_PNG=$(abspath $@) openroad -no_init -exit flow/common/image.tcl > $(SLICE)/image.log 2>&1

# ECO
# A scripted change on a routed database (ECO_START, the final one unless
# given) into $(SLICE)/$(ECO_NAME).*: the repairs of ECO_REPAIR, or the
# edits of the Tcl file ECO_EDITS with ECO_REPAIR=none. Timing starts from
# sign-off's parasitics where that run has left them.
ECO_START ?= final
ECO_EDITS ?=
ECO_REPAIR ?= setup hold
ECO_SPEF_SLOW ?= $(wildcard $(BUILD)/signoff/l2_slice/parasitics/SS.spef)
ECO_SPEF_FAST ?= $(wildcard $(BUILD)/signoff/l2_slice/parasitics/FF.spef)
ECO_OUT := $(addprefix $(SLICE)/$(ECO_NAME).,odb def v spef)
.PHONY: l2_slice-eco
l2_slice-eco: $(SLICE)/$(ECO_NAME).gds
$(SLICE)/$(ECO_NAME).sum: SUM_INPUTS = $(SLICE)/$(ECO_START).odb $(ECO_EDITS) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
	$(SLICE_SDC) $(SLICE_FLOW) flow/l2_slice/eco.tcl
$(SLICE)/$(ECO_NAME).sum: $(SLICE)/$(ECO_START).odb
$(ECO_OUT) &: $(SLICE)/$(ECO_NAME).sum
	$(SLICE_ENV) ECO_NAME=$(ECO_NAME) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) ECO_REPAIR="$(ECO_REPAIR)" \
		ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
		$(call layout,flow/l2_slice/eco.tcl,$(SLICE)/$(ECO_NAME).log)
