# Contacts that the kit's cell layouts hold and its LEF leaves out
# (scripts/hidden_contacts.py writes them from the kit's GDS and LEF), added
# to their cells as obstructions on mcon. Sourced at the end of the ECO on
# the routed database, ahead of a last detailed route that clears the
# router's contacts from them: on the layout of commit 0eecd7b a router
# contact on an sdfstp_1's SET_B merged with the cell's own into one
# contact 0.34 um long, which breaks the kit's rule ct.1_b. Added before
# global routing instead, they changed the whole route, and the ECO then
# left 75 pins over the slew limit (run r21, runs/closure_3.rst).
if {![info exists ::env(NRX_HIDDEN_CONTACTS)] || ![file exists $::env(NRX_HIDDEN_CONTACTS)]} {
  utl::error FLW 996 "no file of the cells' hidden contacts (NRX_HIDDEN_CONTACTS)"
}
proc nrx_cell_contact {name x0 y0 x1 y1} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 997 "no cell $name for its hidden contact"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbBox_create $master [[ord::get_db_tech] findLayer mcon] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  incr ::nrx_hidden_contacts
}
set ::nrx_hidden_contacts 0
source $::env(NRX_HIDDEN_CONTACTS)
utl::info FLW 998 "$::nrx_hidden_contacts hidden contacts of the cells made obstructions"
