# Trial of the engine clock tree on a placed database, outside the flow
# openroad -exit build_tree.tcl, from the repository root, with TREE_IN (a 3_place.odb),
# TREE_OUT and FLOW_VIEWS set. Lays the tree with flow/scripts/clock_trunk.tcl and legalizes it,
# as the flow's tree stage does before its timing repair, and writes the result for
# tests/clock/check_clock_tree.tcl with placement estimates. Settings of clock_trunk.tcl come
# from the environment (CLOCK_HALF_FANOUTS, CLOCK_GATE_LEAF_REGS); TREE_SCRIPT names another tree
# script to compare, such as an earlier commit's clock_trunk.tcl.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLOW_VIEWS)/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(TREE_IN)
source flow/scripts/tie_padding.tcl
source [expr {[info exists ::env(TREE_SCRIPT)] ? $::env(TREE_SCRIPT) : "flow/scripts/clock_trunk.tcl"}]
set_placement_padding -global -left 0 -right 0
source flow/scripts/tie_padding.tcl
detailed_placement
check_placement
write_db $::env(TREE_OUT)
