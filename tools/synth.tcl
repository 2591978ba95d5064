# gatesyn script for nrx: netlist, stages for eqcheck and reports
# Words: OUTPUT_FOLDER ENGINES SRAM_LIB_FOLDER RTL_FILES..

lassign $argv out_dir engines sram_lib_dir
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A
set platform $::env(FLOW_HOME)/platforms/sky130hd

# Libraries: slow corner first, then the run-time copies of the SRAM views
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $sram_lib_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# Scan flops come in at the floorplan, so synthesis maps plain flops only.
# The rest are the platform's own exclusions.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_port_buffer sky130_fd_sc_hd__buf_4
set_thread_count 4

# Registers pair by name with the RTL for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top nrx -parameter ENGINES=$engines {*}$rtl_files
link_design nrx
read_sdc -read_dir /opt/signoff constraints/func.sdc

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/nrx.v
report_results
report_cell_usage -flat
report_checks -path_count 10
