# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# The block's timing views are written from the functional constraints with
# set_driving_cell made a no-op while they are read. The timing model would
# otherwise count the clock ports' clkbuf_8 into every arc, and the top adds
# its own drivers.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] func.sdc]
} finally {
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}
