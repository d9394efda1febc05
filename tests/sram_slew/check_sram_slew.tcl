# Slew at ss on the SRAM address and mask pins
# openroad -exit check_sram_slew.tcl, with ODB, MODE (func or shift) and, on a routed database, SPEF set
set odb_file $::env(ODB)
set mode $::env(MODE)
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.5}]
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "build/flow/views"}]
set tag "sram slew ss $mode"

# Slow corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [glob -nocomplain $views/*_slow.lib]
if {[llength $sram_libs] != 2} {
  puts "FAIL $tag: [llength $sram_libs] SRAM views for slow in $views, wanted 2"
  exit 1
}
foreach lib $sram_libs {
  read_liberty $lib
}
if {![file isfile $odb_file]} {
  puts "FAIL $tag: no database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# A database placed before the tree is timed with ideal clocks (CLOCKS=ideal)
set ::clock_tree_built [expr {!([info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal")}]
read_sdc constraints/$mode.sdc

# Parasitics
# A routed database is judged only on the SPEF extracted from it, as in the clock check.
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file eq "" && $routed} {
  puts "FAIL $tag: $odb_file is routed and no SPEF was given"
  exit 1
}
if {$spef_file ne "" && !([file isfile $spef_file] && [file size $spef_file] > 0)} {
  puts "FAIL $tag: no SPEF at $spef_file"
  exit 1
}
if {$spef_file eq ""} {
  source [file join [file dirname [info script]] ../../flow/scripts/set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set divider /
  set spef [open $spef_file]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $spef
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "SPEF $spef_file"
}
puts "parasitics: $parasitics"

# Address and mask pins of every macro, as the Liberty names them
set macros 0
set pins {}
set unconnected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[\d+\]$} [[$iterm getMTerm] getName]]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected $name
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    lappend pins [list $name $driver]
  }
}

# Worst slew of either edge at each pin
set slews {}
set bare {}
foreach entry $pins {
  lassign $entry name driver
  set slew [get_property [sta::find_pin $name] slew_max]
  if {![string is double -strict $slew]} {
    puts "FAIL $tag: no slew at $name ($slew)"
    exit 1
  }
  lappend slews [list $slew $name $driver]
  if {$spef_file ne ""} {
    if {$driver eq "" || ![sta::parasitics_annotated [sta::find_pin $driver] [sta::cmd_scene]]} {
      lappend bare $name
    }
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
puts [format "%-48s %9s  %-5s %s" pin "slew (ns)" "" driver]
foreach entry $slews {
  lassign $entry slew name driver
  set mark ""
  if {$slew > $slew_limit} {
    incr over
    set mark over
  }
  puts [format "%-48s %9.3f  %-5s %s" $name $slew $mark $driver]
}

# Results
set failures {}
if {$macros != 8} {
  lappend failures "$macros macros, wanted 8"
}
if {[llength $unconnected]} {
  lappend failures "[llength $unconnected] pins without a net, [lindex $unconnected 0] first"
}
if {[llength $bare]} {
  lappend failures "[llength $bare] of [llength $pins] pins on nets without SPEF parasitics, [lindex $bare 0] first"
}
if {![llength $slews]} {
  lappend failures "no address or mask pin found"
}
foreach failure $failures {
  puts "FAIL $tag: $failure"
}
if {[llength $slews]} {
  lassign [lindex $slews 0] worst worst_pin
  set verdict [expr {$over || [llength $failures] ? "FAIL" : "PASS"}]
  puts [format "%s %s: worst %.3f ns at %s, %d of %d pins over %.2f ns" $verdict $tag $worst $worst_pin $over [llength $slews] $slew_limit]
}
if {$over || [llength $failures]} {
  exit 1
}
