set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set constraints $::env(CONSTRAINTS_DIR)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# CORNERS
# Setup is closed at SS and hold at SS and FF. The SRAMs have one typical
# view, which serves both corners under its own 10% derate. CORNERS narrows
# the session to one, as the timing views need.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set libs $platform/lib/NLDM
set macro_libs [list $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib]
foreach {corner code} [concat {*}[lmap corner $corners {list $corner [dict get {slow SS typical TT fast FF} $corner]}]] {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                           OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                           SEQ_${vt}_${code}_nldm_220123.lib] {
            lappend files $libs/asap7sc7p5t_$group
        }
    }
    dict set corner_libs $corner $files
    foreach file $files { read_liberty $file }
}
foreach file $macro_libs { read_liberty $file }
foreach corner $corners {
    define_scene $corner -liberty [concat [dict get $corner_libs $corner] $macro_libs]
}

# LAYOUT SETTINGS
# These need the design, so every stage calls this once it is loaded.
proc configure_layout {} {
    global platform

    # The same cells as synthesis, plus the scan flops that replace its flops.
    # The small hold buffers (HB*) stay free for hold repair.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC*}
    unset_dont_use {HB*}

    # routing on M2 to M6, clocks from M4
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
    source $platform/setRC.tcl
}

# PIN SIDES
# Core port on the north edge, everything else on the south (spine) edge.
proc constrain_pin_sides {} {
    set north {}
    set south {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match core_* [$bterm getName]]} {
            lappend north [$bterm getName]
        } else {
            lappend south [$bterm getName]
        }
    }
    set_io_pin_constraint -pin_names $north -region top:*
    set_io_pin_constraint -pin_names $south -region bottom:*
}

proc load_stage {stage} {
    global build constraints
    read_db $build/$stage.odb
    configure_layout
    read_sdc $constraints/l2_slice.func.sdc
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$stage.v
}
