# Static drop of the grid on a placed stage, with the cells' power at the
# default switching activity and each SRAM at the specification's active
# power (3 mW per 512x32, 2 mW per 1024x8). The sources are the grid's
# default, all its top straps.

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(NRX_BUILD)/lib/*.lib] {
  read_liberty $lib
}
read_db $::env(NRX_ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SRAM power
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    sky130_sram_1kbyte_1rw1r_8x1024_8 { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
  }
}

# Both rails at the slow corner's 1.60 V
set_pdnsim_net_voltage -net VDD -voltage 1.6
set_pdnsim_net_voltage -net VSS -voltage 0
report_power
analyze_power_grid -net VDD
analyze_power_grid -net VSS
