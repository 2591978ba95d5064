# Long-life derates and transition limits of one mode's SDC, as read back from
# the timer (scripts/check_derates.py runs it once for each mode)

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL derate check cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc near {value expected} {
  return [expr {abs($value - $expected) < 0.0005}]
}

set netlist [require_env NRX_NETLIST]
set sdc [require_env NRX_SDC]
set out [expr {[info exists ::env(NRX_OUT)] ? $::env(NRX_OUT) : "build/checks/derates"}]
file mkdir $out

# The design's views: the kit's slow cells and the SRAM Liberty that the layout reads
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set liberty [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
set sram_lib_dir [expr {[info exists ::env(NRX_SRAM_LIB_DIR)] ? $::env(NRX_SRAM_LIB_DIR) : "build/flow/lib"}]
foreach macro $sram_macros {
  lappend liberty $sram_lib_dir/$macro.lib
  lappend lefs $kit/sky130_sram_macros/lef/$macro.lef
}
foreach file [concat $liberty $lefs [list $netlist $sdc]] {
  if {![file isfile $file]} {
    puts "FAIL derate check cannot run: missing $file"
    exit 1
  }
}

foreach file $lefs { read_lef $file }
foreach file $liberty { read_liberty $file }
read_verilog $netlist
link_design nrx

# Expected figures of the long-life grade
set design_derates {cell_delay/early 0.92 cell_delay/late 1.10 net_delay/early 0.95 net_delay/late 1.05}
# The SRAMs' delays and their setup and hold times take the same factors
set sram_derates {cell_delay/early 0.87 cell_delay/late 2.43 cell_check/early 0.87 cell_check/late 2.43}
set data_transition 0.75
set clock_transition 0.40
set sram_pin_transition 0.5

set sram_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {/(addr[01]|wmask0)\[} [get_full_name $pin]]} { lappend sram_pins $pin }
  }
}
if {[llength $sram_pins] == 0} {
  puts "FAIL derate check cannot run: no SRAM address or mask pins in $netlist"
  exit 1
}

set mode [file rootname [file tail $sdc]]
read_sdc $sdc
set written $out/$mode.sdc
write_sdc $written

# Derates and limits as the timer holds them
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set seen {}
foreach line $lines {
  if {[regexp {^set_timing_derate (.*)$} $line -> options]} {
    set kind [expr {[string match *-cell_delay* $options] ? "cell_delay" : \
      ([string match *-net_delay* $options] ? "net_delay" : \
      ([string match *-cell_check* $options] ? "cell_check" : "other"))}]
    set corner [expr {[string match *-early* $options] ? "early" : "late"}]
    set value [lindex [regexp -inline {[-]?[0-9]+\.[0-9]+} $options] 0]
    # A derate given for data or clock paths alone covers only those
    set paths [expr {[string match *-data* $options] ? "data" : ([string match *-clock* $options] ? "clock" : "all")}]
    if {[regexp {get_lib_cells \{[^/]*/([^\}]+)\}} $options -> cell]} {
      if {[lsearch $sram_macros $cell] < 0} {
        fail "$mode: derate on $cell, which the grade does not name: $line"
      } elseif {![dict exists $sram_derates $kind/$corner]} {
        fail "$mode: $cell: a derate the grade does not name: $line"
      } elseif {![near $value [dict get $sram_derates $kind/$corner]]} {
        set what [expr {$kind eq "cell_check" ? "check $corner" : $corner}]
        fail "$mode: $cell $what derate $value, expected [dict get $sram_derates $kind/$corner]"
      }
      dict lappend seen $cell/$kind/$corner $paths
    } elseif {[regexp {get_(cells|pins|nets)} $options]} {
      fail "$mode: derate on an object, which the grade does not name: $line"
    } else {
      if {![dict exists $design_derates $kind/$corner]} {
        fail "$mode: a derate the grade does not name: $line"
      } elseif {![near $value [dict get $design_derates $kind/$corner]]} {
        fail "$mode: $kind $corner derate $value, expected [dict get $design_derates $kind/$corner]"
      }
      dict lappend seen $kind/$corner $paths
    }
  }
  if {[regexp {^set_max_transition (-clock_path )?([0-9.]+) (.*)$} $line -> clock value object]} {
    if {$clock ne ""} {
      regexp {get_clocks \{([^\}]+)\}} $object -> name
      if {![near $value $clock_transition]} {
        fail "$mode: clock transition limit $value on $name, expected $clock_transition"
      }
      dict lappend seen clock/$name all
    } elseif {$object eq {[current_design]}} {
      if {![near $value $data_transition]} {
        fail "$mode: data transition limit $value, expected $data_transition"
      }
      dict lappend seen data all
    } else {
      fail "$mode: transition limit on another object: $line"
    }
  }
}
set needed {cell_delay/early cell_delay/late net_delay/early net_delay/late data clock/core_clk clock/ring_clk}
foreach macro $sram_macros {
  foreach key [dict keys $sram_derates] { lappend needed $macro/$key }
}
foreach key $needed {
  set paths [expr {[dict exists $seen $key] ? [dict get $seen $key] : {}}]
  if {[lsearch $paths all] < 0 && ([lsearch $paths data] < 0 || [lsearch $paths clock] < 0)} {
    fail "$mode: no [string map {/ { }} $key] setting"
  }
}

# Limit at each SRAM address and mask pin, from the timer's own slew check.
# A pin tied to a constant never switches and is only counted.
set counts {held 0 wrong 0 tied 0 unread 0}
set examples {}
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
    dict incr counts tied
    continue
  }
  sta::redirect_string_begin
  report_check_types -max_slew -verbose -net $net
  set report [sta::redirect_string_end]
  if {![regexp {Pin (\S+)} $report -> reported] || $reported ne $name
      || ![regexp {max slew\s+([0-9.]+)} $report -> limit]} {
    set kind unread
  } elseif {[near $limit $sram_pin_transition]} {
    set kind held
  } else {
    set kind wrong
    set name "$name at $limit ns"
  }
  dict incr counts $kind
  if {![dict exists $examples $kind]} { dict set examples $kind $name }
}
if {[dict get $counts wrong]} {
  fail "$mode: [dict get $counts wrong] SRAM address and mask pins not held to $sram_pin_transition ns\
    (for example [dict get $examples wrong])"
}
if {[dict get $counts unread]} {
  fail "$mode: no slew check of its own at [dict get $counts unread] SRAM pins (for example [dict get $examples unread])"
}
puts "      $mode: SRAM address and mask pins: [dict get $counts held] at $sram_pin_transition ns,\
  [dict get $counts wrong] otherwise, [dict get $counts tied] tied, [dict get $counts unread] unread"

if {$failures} {
  puts "FAIL  $mode: $failures failure(s)"
  exit 1
}
puts "ok    $mode: derates 1.10/0.92 cell, 1.05/0.95 net, 2.43/0.87 on both SRAMs' delays and checks,\
  transition limits 0.75 ns data, 0.40 ns clock, 0.5 ns at the SRAM pins"
exit 0
