# Figures of a routed database for the project's route check, one per line
# as "FIGURE name value": slack in one mode (NRX_SDC) on extracted wires,
# constraints that are unmatched or missing, macros, supplies and wiring

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(NRX_BUILD)/lib/*.lib] {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(NRX_ODB)

# A constraint that matches nothing only warns, so its messages are counted
# by the script that reads this log
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The tree is built, so port budgets count from its mean arrival
set ::clock_tree_built 1
puts "SDC_BEGIN"
read_sdc $::env(NRX_SDC)
puts "SDC_END"
set_propagated_clock [all_clocks]

proc figure {name value} {
  puts "FIGURE $name $value"
}

# Slack and limits
figure setup_wns_ns [format %.3f [worst_slack -max]]
figure setup_tns_ns [format %.3f [total_negative_slack -max]]
figure hold_wns_ns [format %.3f [worst_slack -min]]
figure hold_tns_ns [format %.3f [total_negative_slack -min]]
figure max_slew_violations [sta::max_slew_violation_count]
figure max_capacitance_violations [sta::max_capacitance_violation_count]

# Constraint gaps: untimed ends and ports without a budget
puts "SETUP_BEGIN"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
puts "SETUP_END"

# Macros: placed, fixed and inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set illegal_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro [$inst getName]"
    incr illegal_macros
  }
}
figure illegal_macros $illegal_macros

# Supplies: every supply pin of every instance on a net, and the grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} { puts "open supply [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
figure open_supply_pins $open_supplies
foreach supply {VDD VSS} {
  figure grid_${supply}_whole [expr {[catch {check_power_grid -net $supply} message] ? 0 : 1}]
}

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts "unrouted [$net getName]" }
  }
}
figure unrouted_nets $unrouted
