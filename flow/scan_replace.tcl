# Scan flops in place of the plain ones, before placement. Each takes the
# scan twin of its own size. scan_en drives every SCE, and SCD loops back to
# the flop's own Q until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$master getName] ([$inst getName])"
  }

  # The scan twin has two more pins, so it replaces the flop as a new
  # instance under the same name
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    [$scan_inst findITerm $pin] connect $net
    if {$pin eq "Q"} { set output $net }
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 912 "$swapped flops replaced by scan flops"
