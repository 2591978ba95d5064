# Useful skew after the clock tree, ahead of the first timing repair,
# sourced by flow/cts.tcl with the clocks propagated on placement estimates.
#
# The late and early derates of the long-life grade part two registers that
# share only the top of core_clk's tree by about 0.65 ns at ss (3.2 to
# 3.5 ns of latency). On the layout of r2 (runs/closure_2.rst) the 28 ends
# that missed setup at sign-off, by up to 0.20 ns, were capture registers
# whose own paths out had 0.9 ns or more in hand: the CRC remainder and the
# interleaver places behind the block size, the parity sequence, the channel
# estimator's noise and angle, a few engine metrics. Their clock comes
# later, which their paths out can afford.
#
# A register is taken if its worst path in misses the aim below, its worst
# path out keeps the floor below, and it is on no path from or to a port
# (the clocks check holds port registers to the mean arrival). The
# registers taken from one leaf net get a leaf cell of their own, a copy of
# their old one, on the same trunk net behind a clock delay cell: about
# 0.2 ns later at ss. Hung from the leaf net itself, a buffer made the leaf
# net a trunk net, which took the trunk rule and its register pins' access
# onto met3 and met4 (run r7: 2.5 mm of trunk wire off the rule against
# 0.6 mm), and a clkbuf_4 there broke the clocks check's slew of 150 ps at
# typical on 29 register clock pins (195 ps).

set skew_aim   0.30
set skew_floor 1.00
set skew_delay sky130_fd_sc_hd__clkdlybuf4s15_1

set skew_port_regs {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core_clk|ring_clk)$}]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {![get_property $end is_port]} { dict set skew_port_regs [get_full_name [get_property $end instance]] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} { dict set skew_port_regs [get_full_name [get_property $start instance]] 1 }
}
utl::info FLW 964 "useful skew: [dict size $skew_port_regs] registers on port paths left as they are"

set skew_groups {}
set skew_count 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $skew_aim] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  if {[get_property $end lib_pin_name] in {RESET_B SET_B}} continue
  set inst [get_full_name [get_property $end instance]]
  if {[dict exists $skew_port_regs $inst]} continue
  set clock_pin [get_pins -quiet $inst/CLK]
  if {![llength $clock_pin]} continue
  if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} continue
  set out [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {![llength $out] || [get_property [lindex $out 0] slack] < $skew_floor} continue
  set iterm [sta::sta_to_db_pin $clock_pin]
  dict lappend skew_groups [[$iterm getNet] getName] $iterm
  incr skew_count
}

set block [ord::get_db_block]
set db [ord::get_db]
set skew_leaves 0
set skew_taken 0
dict for {net pins} $skew_groups {
  set leaf_net [$block findNet $net]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  # Only leaves driven by a buffer or an inverter of the tree: behind a
  # clock gate the trunk net would bypass the gate
  if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName] -> clock kind]} continue
  set trunk_net [[$driver findITerm A] getNet]
  set leaf_master [[$driver getMaster] getName]
  set delay [odb::dbInst_create $block [$db findMaster $skew_delay] skew_delay_$skew_leaves]
  set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] skew_leaf_$skew_leaves]
  set delayed_net [odb::dbNet_create $block skew_delay_net_$skew_leaves]
  set new_leaf_net [odb::dbNet_create $block skew_leaf_net_$skew_leaves]
  [$delay findITerm A] connect $trunk_net
  [$delay findITerm X] connect $delayed_net
  [$leaf findITerm A] connect $delayed_net
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $new_leaf_net }
  }
  foreach iterm [lsort -unique $pins] {
    $iterm disconnect
    $iterm connect $new_leaf_net
    incr skew_taken
  }
  foreach inst [list $delay $leaf] {
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  incr skew_leaves
}
global_connect
utl::info FLW 963 "useful skew: $skew_taken registers of $skew_count on $skew_leaves new leaf cells behind $skew_delay"
if {$skew_leaves} {
  detailed_placement
  estimate_parasitics -placement
}
