# Runs one stage script under laypnr. The checks named after it decide how
# the run ends under --no-guess: slack is judged in the stage's reports.
source $::env(STAGE_SCRIPT)
switch [file rootname [file tail $::env(STAGE_SCRIPT)]] {
    floorplan { check_run {power_grid} }
    route - final - eco { check_run {placement power_grid clocked timed routed} }
    default { check_run {placement power_grid clocked timed} }
}
