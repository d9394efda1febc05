# Case for route_repair_check_tie_gaps in flow/scripts/route_repair.tcl: on a routed database
# (ODB), a buffer is moved in memory against a tie cell, and the check must fail on it; a buffer
# left where it is, away from every tie cell, must pass. Run: ODB=... openroad -exit tie_gap_case.tcl
set channel [open [file join [file dirname [info script]] ../../flow/scripts/route_repair.tcl]]
set text [read $channel]
close $channel
if {![regexp {(proc route_repair_check_tie_gaps \{changed\} \{.*?\n\})} $text -> body]} {
  puts "tie gap case: FAIL, proc not found"
  exit 1
}
eval $body
read_db $::env(ODB)
set block [ord::get_db_block]
set tie ""
set buffer ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$tie eq "" && $master eq "sky130_fd_sc_hd__conb_1"} { set tie $inst }
  if {$buffer eq "" && $master eq "sky130_fd_sc_hd__buf_2"} { set buffer $inst }
}
set failures 0
# Good input: the buffer where the flow put it (no tie cell is within a site of it on this layout)
if {[catch {route_repair_check_tie_gaps [list $buffer]} message]} {
  puts "tie gap case: good input failed: $message"
  incr failures
} else {
  puts "tie gap case: good input passes"
}
# Bad input: the buffer moved against the tie cell's right edge, in the same row
set box [$tie getBBox]
$buffer setLocation [$box xMax] [$box yMin]
if {[catch {route_repair_check_tie_gaps [list $buffer]} message]} {
  puts "tie gap case: bad input fails as it should: $message"
} else {
  puts "tie gap case: bad input passed"
  incr failures
}
puts [expr {$failures == 0 ? "tie gap case: PASS" : "tie gap case: FAIL"}]
exit [expr {$failures != 0}]
