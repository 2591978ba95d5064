# Registers to their planned places before global placement, fixed on legal
# sites so that the placer fills round them. Each SRAM pin register goes
# just outside the keep-out ring, on the side of the macro edge that holds
# its pin. The uplink bus's first stage goes to the west edge and its second
# to the east edge, each at the height of its port, so that the 3 mm between
# them is the one path with a whole period. The reset synchronizers go
# beside their ports, which the scan chains had pulled 800 um away, outside
# the port budget.

source [file join [file dirname [info script]] placed_registers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring [expr {round(15 * $dbu)}]
set window [expr {round(80 * $dbu)}]
set core [$block getCoreArea]
placed_registers::start $block

# Read registers take their sites first: read data leaves half a cycle
# after the falling edge, so their wire is the shortest that the faces allow
# (design review DR11), and the write registers take the sites left.
set reads {}
set writes {}
foreach pair [sram_pin_registers $block] {
  if {[[lindex $pair 0] isOutputSignal]} { lappend reads $pair } else { lappend writes $pair }
}
set moved 0
foreach pair [concat $reads $writes] {
  lassign $pair pin register_pin
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  set side [lindex [lsort -integer -stride 2 -index 1 [list \
    below [expr {$y - [$box yMin]}] above [expr {[$box yMax] - $y}] \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]] 0]
  set bound [dict get [list below [expr {[$box yMin] - $ring}] above [expr {[$box yMax] + $ring}] \
    left [expr {[$box xMin] - $ring}] right [expr {[$box xMax] + $ring}]] $side]
  placed_registers::fix [$register_pin getInst] $x $y $side $bound $window
  incr moved
}
utl::info FLW 932 "$moved SRAM pin registers fixed beside their pins, [llength $reads] read registers first"

# The south gaps' rows are for the pin registers of their two faces alone:
# with them fixed, the rest of each gap is soft-blocked, so that the placer
# does not fill the channel, whose tracks the faces' pins already take
# (runs/closure_1.rst). A hard blockage would stand over the fixed
# registers and taps, which the detailed placer refuses.
foreach window [south_gap_windows $block $ring [expr {round(5 * $dbu)}]] {
  [odb::dbBlockage_create $block {*}$window] setSoft
}
utl::info FLW 938 "south gaps blocked for all but their pin registers"

set moved 0
foreach pair [uplink_registers $block] {
  lassign $pair port register
  set y [lindex [$port getFirstPinLocation] 2]
  if {[$port getIoType] eq "INPUT"} {
    placed_registers::fix $register [$core xMin] $y left [$core xMax] $window
  } else {
    placed_registers::fix $register [$core xMax] $y right [$core xMin] $window
  }
  incr moved
}
utl::info FLW 934 "$moved uplink stage registers fixed at their edges"

set moved 0
foreach pair [reset_sync_registers $block] {
  lassign $pair port register
  lassign [$port getFirstPinLocation] found x y
  placed_registers::fix $register $x $y below [$core yMax] $window
  incr moved
}
utl::info FLW 937 "$moved reset synchronizer stages fixed beside their ports"
