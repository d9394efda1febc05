# Trial of flow/scripts/trials/broadcast_nets.tcl on a database with a built tree, placement estimates at ss
# openroad -exit broadcast_trial.tcl, from the repository root, with TRIAL_ODB, FLOW_VIEWS and, to
# keep the result, TRIAL_OUT set; BROADCAST_* settings come from the environment.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLOW_VIEWS)/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/scripts/set_rc.tcl
estimate_parasitics -placement
puts "trial: before, [sta::endpoint_violation_count max] endpoints failing"
report_worst_slack -max -digits 3
report_tns -digits 3
proc source_hook {file} {
  source $file
}
source_hook flow/scripts/trials/broadcast_nets.tcl
estimate_parasitics -placement
puts "trial: after the rebuild, [sta::endpoint_violation_count max] endpoints failing"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_design -slew_margin 40 -cap_margin 20
estimate_parasitics -placement
puts "trial: after repair_design, [sta::endpoint_violation_count max] endpoints failing"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {net fanout cap slew} -digits 3
if {[info exists ::env(TRIAL_OUT)]} {
  write_db $::env(TRIAL_OUT)
}
