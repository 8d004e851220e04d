set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set constraints $::env(CONSTRAINTS_DIR)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# CORNERS
# Setup is closed at SS and hold at SS and FF. Each slice is timed by its own
# view of that corner, written from its routed layout. CORNERS narrows the
# session to one, as the timing views need.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set libs $platform/lib/NLDM
foreach corner $corners {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                           OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                           SEQ_${vt}_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $libs/asap7sc7p5t_$group
        }
    }
    read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
}

# CELL USE
# The same cells as synthesis, plus the scan flops that replace its flops.
# The reset synchronizers keep the one flop with an asynchronous clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx* SDFL* ICGx*DC* HB*}

# ROUTING
# The top routes on M1 to M7 and keeps M8 and M9 for the supply mesh. The
# extraction rules give M8 and M9 no resistance, so they get the values of
# the kit's RC rules for the grid's own checks. Layer settings need a design
# with tracks, so each stage calls set_layers once it has one.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

proc load_stage {stage} {
    global build constraints
    read_db $build/$stage.odb
    read_sdc $constraints/l2_cluster.func.sdc
    set_layers
}

# Repair cells join no group, so legalizing keeps them out of the regions
# and leaves them at a region's edge. Across the 154 um centre region that
# left spine repeaters 154 um apart, with input slews up to 475 ps at SS
# (layout of 96752c1). Each free cell that repair put inside a region's box
# therefore joins that region's group before it is legalized.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} continue
        set group [lindex $groups 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    return $joined
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$stage.v
}

# HOOKS
# A stage names the points where the layout tool may add steps of its own,
# from the file that LAYOUT_HOOKS names. Without one the points do nothing.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc layout_hook {point} {}
}
