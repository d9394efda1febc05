# Case for route_repair_check_clock_diodes in flow/scripts/clock_edits.tcl: on a routed database
# (ODB; the routing stage's 5_2_route_drt.odb, whose clock diodes all stand near their nets' pins),
# the check must pass as the layout stands; with one antenna diode of a clock net moved in memory
# 300 um from its place, away from every other pin of its net, it must fail.
# Run: ODB=... openroad -exit tests/route_repair/clock_diode_case.tcl
source [file join [file dirname [info script]] ../../flow/scripts/clock_edits.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
# Good input: the layout as it stands
if {[catch {route_repair_check_clock_diodes 100 1} message]} {
  puts "clock diode case: good input failed: $message"
  incr failures
} else {
  puts "clock diode case: good input passes"
}
# Bad input: the first antenna diode found on a clock net, moved 300 um along x or y towards the
# die's middle, whichever takes it farther from its net's other pins
set diode ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[route_repair_is_diode [$iterm getInst]]} {
      set diode [$iterm getInst]
      set diode_pin $iterm
      break
    }
  }
  if {$diode ne ""} break
}
if {$diode eq ""} {
  puts "clock diode case: no antenna diode on a clock net in $::env(ODB)"
  incr failures
} else {
  set die [$block getDieArea]
  lassign [route_repair_pin_center $diode_pin] x y
  set step [expr {300 * $dbu}]
  set dx [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? $step : -$step}]
  set dy [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? $step : -$step}]
  set location [$diode getLocation]
  set best ""
  foreach move [list [list $dx 0] [list 0 $dy]] {
    $diode setLocation [expr {[lindex $location 0] + [lindex $move 0]}] [expr {[lindex $location 1] + [lindex $move 1]}]
    set caught [catch {route_repair_check_clock_diodes 100 1} message]
    if {$caught} {
      set best $message
      break
    }
  }
  if {$best ne ""} {
    puts "clock diode case: bad input ([$diode getName] moved 300 um) fails as it should: $best"
  } else {
    puts "clock diode case: bad input ([$diode getName] moved 300 um) passed"
    incr failures
  }
}
puts [expr {$failures == 0 ? "clock diode case: PASS" : "clock diode case: FAIL"}]
exit [expr {$failures != 0}]
