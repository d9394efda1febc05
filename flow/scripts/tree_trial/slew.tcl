# Slew at the engine clock's register clock pins at ss on a trial tree, placement estimates
# openroad -exit slew.tcl, from the repository root, with TREE_OUT, FLOW_VIEWS and FLOW_HOME set
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLOW_VIEWS)/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(TREE_OUT)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set over 0
set worst 0
set count 0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  # fab_clk has no tree in a trial
  if {[string match u_ahb* [get_full_name $pin]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr count
  if {$slew > 0.300} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "tree trial: $count engine clock pins, $over over 300 ps at ss, worst [format %.3f $worst] ns at $worst_pin"
