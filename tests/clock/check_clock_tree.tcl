# Insertion delay and skew of eng_clk on a database with a built tree
# openroad -exit check_clock_tree.tcl, with ODB, CORNER (slow, typical or fast), MODE (func or shift) and, on a routed database, SPEF set
set odb_file $::env(ODB)
set corner $::env(CORNER)
set mode $::env(MODE)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "build/flow/views"}]

# One corner a session
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $cell_libs/$cell_lib
# The SRAMs have only a typical view, which both run-time copies hold
set sram_libs [glob -nocomplain $views/*_[dict get {slow slow typical slow fast fast} $corner].lib]
if {[llength $sram_libs] != 2} {
  puts "FAIL views: [llength $sram_libs] SRAM views for $corner in $views, wanted 2"
  exit 1
}
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Parasitics
# A routed database is judged only on the SPEF extracted from it. Estimates there would hide
# the detour of every routed clock net, so a missing or unreadable SPEF ends the check.
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file eq "" && $routed} {
  puts "FAIL parasitics: $odb_file is routed and no SPEF was given"
  exit 1
}
if {$spef_file ne "" && !([file isfile $spef_file] && [file size $spef_file] > 0)} {
  puts "FAIL parasitics: no SPEF at $spef_file"
  exit 1
}
if {$spef_file eq ""} {
  source [file join [file dirname [info script]] ../../flow/scripts/set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  # The sign-off extraction writes *DIVIDER | when flat names hold a slash, and the reader must use the same one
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

# Tree drivers, from the clock port through buffers and clock gates
set tree_drivers {}
set tree_nets [list [[[ord::get_db_block] findBTerm eng_clk] getNet]]
set visited [dict create]
while {[llength $tree_nets]} {
  set net [lindex $tree_nets end]
  set tree_nets [lrange $tree_nets 0 end-1]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match *sdlclkp* [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_drivers "[[$iterm getInst] getName]/[[$output getMTerm] getName]"
        lappend tree_nets [$output getNet]
      }
    }
  }
}
set bare_drivers {}
if {$spef_file ne ""} {
  foreach name $tree_drivers {
    if {![sta::parasitics_annotated [sta::find_pin $name] [sta::cmd_scene]]} {
      lappend bare_drivers $name
    }
  }
}

# Sinks: register clock pins, the registers behind the clock gates among them, and SRAM clock pins
set sinks {}
foreach pin [all_registers -clock eng_clk -clock_pins] {
  if {![string match *sdlclkp* [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
    lappend sinks $pin
  }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin ne "" && [lsearch -exact [get_full_name [get_property $pin clocks]] eng_clk] >= 0 && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# A sink is gated when a clock gate lies between it and the pin, past any tree buffers
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 60} {incr hops} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Late arrival of eng_clk's rising edge, in ns. A path tag reads "index corner edge clock mark (clock prop)".
proc late_arrival {vertex} {
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ eng_clk \^ \(clock prop\)} [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Late arrival of the rising edge at each sink
set arrivals [dict create sram {} gated {} ungated {}]
set missing 0
foreach pin $sinks {
  set arrival [late_arrival [lindex [$pin vertices] 0]]
  if {$arrival eq ""} {
    incr missing
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind sram
  } elseif {[behind_gate $iterm]} {
    set kind gated
  } else {
    set kind ungated
  }
  dict lappend arrivals $kind [list $arrival [get_full_name $pin]]
}

# Results
set failures 0
proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

puts [format "%-8s %6s %9s %9s" sinks count "min (ns)" "max (ns)"]
set all {}
dict for {kind entries} $arrivals {
  if {![llength $entries]} {
    puts [format "%-8s %6d" $kind 0]
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  puts [format "%-8s %6d %9.3f %9.3f" $kind [llength $entries] [lindex $sorted 0 0] [lindex $sorted end 0]]
  lappend all {*}$entries
}
set tag "eng_clk $corner $mode"
result [expr {[llength [dict get $arrivals sram]] == 16}] "$tag: [llength [dict get $arrivals sram]] of 16 SRAM clock pins timed"
result [expr {[llength [dict get $arrivals gated]] > 0 && [llength [dict get $arrivals ungated]] > 0}] \
  "$tag: [llength [dict get $arrivals gated]] gated and [llength [dict get $arrivals ungated]] ungated register sinks"
result [expr {$missing == 0}] "$tag: $missing sinks without an arrival"
if {$spef_file ne ""} {
  result [expr {[llength $tree_drivers] > 0 && ![llength $bare_drivers]}] \
    "$tag: [llength $bare_drivers] of [llength $tree_drivers] clock-tree nets without SPEF parasitics[expr {[llength $bare_drivers] ? ", [lindex $bare_drivers 0] first" : ""}]"
}
if {[llength $all]} {
  set sorted [lsort -real -index 0 $all]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  result [expr {$latest <= $insertion_limit}] [format "%s: insertion delay %.3f ns at %s, limit %.2f" $tag $latest $latest_pin $insertion_limit]
  result [expr {$latest - $earliest <= $skew_limit}] [format "%s: skew %.3f ns, from %s at %.3f, limit %.2f" $tag [expr {$latest - $earliest}] $earliest_pin $earliest $skew_limit]

  # mean arrival at the registers, the figure that neighbours balance to
  set register_arrivals {}
  foreach entry [concat [dict get $arrivals gated] [dict get $arrivals ungated]] {
    lappend register_arrivals [lindex $entry 0]
  }
  if {[llength $register_arrivals]} {
    puts [format "info %s: mean arrival %.3f ns over %d registers" $tag \
      [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}] [llength $register_arrivals]]
  }
}
if {$failures} {
  exit 1
}
