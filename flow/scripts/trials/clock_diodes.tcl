# Trial, not part of the build: clock nets freed of stranded antenna diodes, between the repair
# stage and fill. It was stopped with 15 router violations left (runs/clock_diodes_1.rst); the leaf
# split in flow/scripts/clock_edits.tcl now keeps diodes beside their nets instead. It ran as an
# ORFS step on the repair stage's output: the ORFS call of the Makefile with
# CLOCK_DIODES_INPUT=<input odb> CLOCK_DIODES_OUTPUT=<output odb> run
# RUN_SCRIPT=$(CURDIR)/flow/scripts/trials/clock_diodes.tcl RUN_LOG_NAME_STEM=5_2_clock_diodes.
# The repair stage's leaf split moves half of a leaf's sinks to a copy of its driver and leaves the
# leaf's diodes where they stood, so a diode that guarded a moved sink stays on the old net, far
# from every pin that it keeps. On rtl_mend_2 ANTENNA_6958 stood 510 um from the other pins of
# eng_clk_trunk_1_1_first1_0_0_out, and its stub brought six register clock pins to 166.91 ps at tt
# (runs/clock_diodes_1.rst). Such a diode is removed and its net routed anew. The diodes of the rest
# of the design stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
set scripts [file dirname [file dirname [file normalize [info script]]]]
set input $::env(RESULTS_DIR)/$::env(CLOCK_DIODES_INPUT)
set output $::env(RESULTS_DIR)/$::env(CLOCK_DIODES_OUTPUT)
# The other diodes of split leaves stand 40 to 89 um from their pins on rtl_mend_2 and stay.
set reach 100
set diode_cell sky130_fd_sc_hd__diode_2

source_env_var_if_exists PLATFORM_TCL
read_db $input
source $scripts/pre_global_route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Distance from a diode to the nearest other pin of its net (um, centre to centre)
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc stranded_diodes {reach} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set diodes {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
        lappend diodes $iterm
      } else {
        lappend pins [pin_center $iterm]
      }
    }
    foreach diode $diodes {
      lassign [pin_center $diode] x y
      set nearest inf
      foreach pin $pins {
        set nearest [expr {min($nearest, abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y))}]
      }
      set nearest [expr {$nearest / $::dbu}]
      if {$nearest > $reach} {
        lappend found [list $diode $net $nearest]
      }
    }
  }
  return $found
}

set stranded [stranded_diodes $reach]

# With CLOCK_DIODES_CHECK = 1 the stage only reports, and fails on any diode over the reach.
if {[env_var_equals CLOCK_DIODES_CHECK 1]} {
  foreach item $stranded {
    lassign $item diode net nearest
    puts "clock diodes: [[$diode getInst] getName] on [$net getName] stands [format %.1f $nearest] um from its nearest pin"
  }
  if {[llength $stranded] > 0} {
    error "clock diodes: [llength $stranded] diodes over $reach um from their nets' pins"
  }
  puts "clock diodes: no diode over $reach um from its net's pins"
  exit
}
set nets {}
foreach item $stranded {
  lassign $item diode net nearest
  set inst [$diode getInst]
  puts "clock diodes: [$inst getName] removed from [$net getName], [format %.1f $nearest] um from its nearest pin"
  odb::dbInst_destroy $inst
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}

# Nets routed anew along their guides
# The router in a new session stops with DRT-1231 (a pin without an access point) on nets that the
# change did not touch, as in the repair stage, and it never rips up a wire that it read. After
# either, the wires of the nets that it names go and it routes again. On rtl_mend_2 a short between a
# reset net and a clock net at a register's pin stayed through three rounds that rerouted the reset
# net alone, so both nets of a violation go.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_clock_diodes_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc remove_wires {net reason} {
  if {[$net getWire] ne "NULL"} {
    puts "clock diodes: wires of [$net getName] removed, $reason"
    odb::dbWire_destroy [$net getWire]
  }
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "clock diodes: no net $name in the router's report"
  }
  return $net
}
proc clock_diodes_route {arguments} {
  set log $::env(LOG_DIR)/5_2_clock_diodes_drt.log
  set drc $::env(REPORTS_DIR)/5_2_clock_diodes_drc.rpt
  for {set round 1} {$round <= 6} {incr round} {
    set failed [catch {tee -file $log [list detailed_route {*}$arguments]} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
      if {$message ne "DRT-1231" || $pins eq ""} {
        error $message
      }
      foreach {line pin} $pins {
        remove_wires [[[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet] \
          "DRT-1231 at $pin in round $round"
      }
      continue
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    if {$counts eq ""} {
      error "clock diodes: no violation count in $log"
    }
    set count [lindex $counts end]
    puts "clock diodes: round $round leaves $count violations"
    if {$count == 0} {
      return
    }
    set channel [open $drc]
    set text [read $channel]
    close $channel
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      remove_wires [find_net $name] "$count violations left in round $round"
    }
  }
  error "clock diodes: routing not clean after 6 rounds"
}
if {[llength $nets] > 0} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  clock_diodes_route $route_arguments
}

# Checks
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_clock_diodes_antennas.log]
set left [llength [stranded_diodes $reach]]
puts "clock diodes: [llength $stranded] removed from [llength $nets] nets, $left left, $violations antenna violations"
if {$left > 0} {
  error "clock diodes: $left diodes still stand over $reach um from their nets' pins"
}
if {$violations > 0} {
  error "clock diodes: $violations nets over an antenna ratio"
}
if {![design_is_routed]} {
  error "clock diodes: the design has unrouted nets"
}
write_db $output
