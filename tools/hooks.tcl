# Steps of laypnr's own at the points that the cluster's stage scripts name
# by layout_hook. On the routed cluster, timing is repaired on extracted
# wires and the changed nets are routed again: in its trial this took hold
# at FF from -43.8 to +3.8 ps and left setup where it was. The kit has no
# antenna rules, so the repair's antenna step is left out.
proc layout_hook {point} {
    switch $point {
        routed {
            repair_routed_timing -hold_margin 5 -skip_antennas -extract_args "-for_timing"
        }
    }
}
