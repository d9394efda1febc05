# Clock arrival and worst slack at D and Q of every engine clock register, one corner a session
# openroad -exit register_slack.tcl, from the repository root, with ODB, SPEF (empty for placement
# estimates), CORNER (slow or fast), MODE, FLOW_VIEWS and OUT (a CSV file) set
set corner $::env(CORNER)
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib
foreach lib [glob $::env(FLOW_VIEWS)/*_$corner.lib] { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
if {$::env(SPEF) eq ""} {
  source flow/scripts/set_rc.tcl
  estimate_parasitics -placement
} else {
set divider /
set f [open $::env(SPEF)]
while {[gets $f line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  if {[string match {\*D_NET*} $line]} break
}
close $f
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
report_worst_slack -$kind -digits 3
set out [open $::env(OUT) w]
puts $out "reg,cell,x,y,clk_arrival,d_slack,q_slack"
foreach pin [all_registers -clock eng_clk -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set cell [get_full_name [get_lib_cells -of_objects $inst]]
  if {[string match *sdlclkp* $cell]} continue
  set arr [get_property $pin arrival_max_rise]
  set dpins [get_pins -quiet $name/D]
  set qpins [get_pins -quiet $name/Q]
  set ds [expr {[llength $dpins] ? [get_property $dpins slack_${kind}] : "NA"}]
  set qs [expr {[llength $qpins] ? [get_property $qpins slack_${kind}] : "NA"}]
  set dbi [sta::sta_to_db_inst $inst]
  lassign [$dbi getLocation] x y
  puts $out "$name,$cell,[expr {$x/1000.0}],[expr {$y/1000.0}],$arr,$ds,$qs"
}
close $out
