# Retry count to deadline slack on a routed database, at ss with the sign-off command's parasitics
# openroad -exit flow/scripts/retry_timing.tcl, with ODB, SPEF (the ss_100C_1v60 extraction) and FLOW_VIEWS set
# The ECO's timeout select sits on this path, so the base must keep 1.0 ns here. A record is 89 bits
# of the flattened windows register, with retry in bits 59 to 62 and the deadline in bits 43 to 58.
# Two figures: from the records' retry flops, and through the timer copy's read of the retry count
# (its four copy_window nets), which is where the ECO's select takes it. On the route_repair_5
# layout the first read +2.974 ns and the second +0.071 ns: the read's select from the event
# queue's head settles later than the retry flops (runs/eco_layout_7.rst).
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

# Through the timer copy's read outputs: copy_window holds the four sources' records flattened,
# source 0 (the timer) in the top 89 bits (RETRY_READ_OFFSET, 3 * 89 + 59, its retry bits' first)
set offset [expr {[info exists ::env(RETRY_READ_OFFSET)] ? $::env(RETRY_READ_OFFSET) : 3 * 89 + 59}]
set block [ord::get_db_block]
set read_pins {}
for {set i $offset} {$i < $offset + 4} {incr i} {
  set net [$block findNet "u_table/copy_window\\\[$i\\\]"]
  if {$net eq "NULL"} {
    puts "FAIL retry timing: no net u_table/copy_window\[$i\]"
    exit 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend read_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set paths [find_timing_paths -path_delay max -through $read_pins -to $deadline_flops]
if {[llength $read_pins] != 4 || [llength $paths] == 0} {
  puts "FAIL retry timing: no path through the timer copy's retry read into the deadline"
  exit 1
}
foreach path $paths {
  puts [format "retry read to deadline: slack %.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -through $read_pins -to $deadline_flops -fields {slew cap fanout} -digits 3
