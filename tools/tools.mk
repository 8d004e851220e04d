GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
synthesize = LIBS="$(SLOW_LIBS)" LEFS="$(TECH_LEF) $(CELL_LEFS)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# LAYOUT
# $(call layout,SCRIPT,LOG); the stage scripts read their folders from the environment.
# Under --no-guess a constraint that matches nothing or an unconstrained
# endpoint ends the run. Expected and let pass: STA-9719 (the FF libraries
# repeat the SS cells, and each scene takes its own), STA-1122 (two XOR arcs
# that the FF libraries lack) and STA-1556 (the end checks time the first
# scene, which is the slow one), DRT-9890 (the technology's density rules
# for M5 and the pad layer, which no routing step holds; density is a matter
# of fill) and ANT-9700 (the kit has no antenna rules, and the routed-timing
# repair of the cluster's hook checks antennas after each round).
layout = STAGE_SCRIPT=$(1) $(LAYPNR) --no-guess --allow STA-9719,STA-1122,STA-1556,STA-3793,DRT-9890,ANT-9700 -exit tools/layout.tcl > $(2) 2>&1

# EQUIVALENCE
# $(call equivalence,TOP,NETLIST,STAGES,OUT_DIR,OPTIONS,RTL_FILES): the netlist
# against the RTL, with the synthesis stages, where given, as hints. Only
# exit 0 passes.
equivalence = $(PYTHON) tools/equivalence.py --top $(1) --netlist $(2) $(if $(3),--stages $(3)) --out $(4) \
	$(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) $(5) $(6) > $(4).log 2>&1
