# Retry count to deadline slack on a routed database, at ss with the sign-off command's parasitics
# openroad -exit flow/scripts/retry_timing.tcl, with ODB, SPEF (the ss_100C_1v60 extraction) and FLOW_VIEWS set
# The ECO's timeout select sits on this path, so the base must keep 1.0 ns here. A record is 89 bits
# of the flattened windows register, with retry in bits 59 to 62 and the deadline in bits 43 to 58.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLOW_VIEWS)/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set spef $::env(SPEF)
# The extraction writes *DIVIDER | when flat names hold a slash
set divider /
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  if {[string match {\*D_NET*} $line]} break
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set retry_flops {}
set deadline_flops {}
foreach cell [get_cells -hierarchical u_table/u_store/windows*] {
  if {![regexp {windows\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> index]} continue
  set bit [expr {$index % 89}]
  if {$bit >= 59 && $bit <= 62} {
    lappend retry_flops $cell
  } elseif {$bit >= 43 && $bit <= 58} {
    lappend deadline_flops $cell
  }
}
puts "retry flops [llength $retry_flops], deadline flops [llength $deadline_flops]"
if {[llength $retry_flops] == 0 || [llength $deadline_flops] == 0} {
  puts "FAIL retry timing: no retry or deadline flops found"
  exit 1
}
report_worst_slack -max -digits 3
set paths [find_timing_paths -path_delay max -from $retry_flops -to $deadline_flops]
if {[llength $paths] == 0} {
  puts "FAIL retry timing: no path from the retry count to the deadline"
  exit 1
}
foreach path $paths {
  puts [format "retry to deadline: slack %.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -from $retry_flops -to $deadline_flops -fields {slew cap fanout} -digits 3
