# Names the checks by which a layout stage ends, then runs the stage's own script.
if {$::env(PNR_CHECKS) ne ""} {
  check_run $::env(PNR_CHECKS)
}
source $::env(PNR_SCRIPT)
