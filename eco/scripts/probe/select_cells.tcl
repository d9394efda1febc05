# Cell delays of retry-test and select structures at ss, with wire loads set by hand (OpenSTA: sta select_cells.tcl)
# A: nor4_4 test, two buffers, mux4_2 S1 (ECO layout 7); B: nor2/nand2 test, buf_8, mux4_2 S1 (ECO layout 8);
# C, D: mux2 and mux2i selects; E: nand2_8 test driving a mux2_4. Loads: 100 fF on the test output, 84 fF out.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog [file dirname [info script]]/select_cells.v
link_design p
create_clock -name c -period 20
set_input_delay 0 -clock c [all_inputs]
set_input_transition 0.9 [get_ports r*]
set_input_transition 0.2 [get_ports d*]
set_output_delay 0 -clock c [all_outputs]
set_load 0.084 [all_outputs]
set_load 0.100 [get_nets {ta tb te}]
set_load 0.150 [get_nets {ta2 tbb}]
set_load 0.060 [get_nets {ta1}]
foreach o {xa xb xc xd xe} {
  report_checks -from [get_ports r0] -to [get_ports $o] -fields {slew cap} -format full -digits 3
}
