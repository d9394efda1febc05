# Repair on the routed ECO database: the antenna and slew misses that the layout ECO leaves
# A trial, not part of make layout-eco: on ECO layout 8 its router stalled at 559 violations after
# two reset nets had to be routed anew (runs/eco_layout_8.rst, "A repair stage on the routed database").
# Starts from the layout ECO's result (6_1_layout.odb) and writes 6_1_fill.odb. New cells named in
# eco/followup_sizes.txt take a larger master in the nearest run of fill; nets over an antenna ratio
# are routed anew with jumpers, then get diodes round by round, each round routed at once. Start
# cells stay as they are. Fill goes back at the end. Each count goes to layout_eco_followup.txt,
# and the stage stops with an error if a net is still over an antenna ratio.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [file normalize [info script]]]
set flow_scripts [file normalize $eco_dir/../flow/scripts]
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set summary [open $reports/layout_eco_followup.txt w]

# Detailed routing as in eco/layout_eco.tcl: the nets of violations that the router leaves are
# routed again as new nets
proc eco_remove_wires {name reason} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return
  }
  puts "eco followup: wires of [$net getName] removed, $reason"
  odb::dbWire_destroy [$net getWire]
}
set route_arguments [list -output_drc $reports/layout_eco_followup_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc eco_detailed_route {arguments} {
  set log $::env(LOG_DIR)/6_0_layout_eco_followup_drt.log
  set drc $::env(REPORTS_DIR)/layout_eco_followup_drc.rpt
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    # A database read back from disk can stop the router with DRT-1231 (a pin without an access
    # point) on a net that the change did not touch: that net is routed anew (runs/eco_layout_1.rst)
    if {[catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
      set channel [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
      close $channel
      if {$pins eq ""} {
        error $message
      }
      foreach {- pin} $pins {
        set iterm [$::block findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco followup: no pin $pin after DRT-1231"
        }
        eco_remove_wires [[$iterm getNet] getName] "DRT-1231 at $pin"
      }
      continue
    }
    set channel [open $log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
    close $channel
    if {[lindex $counts end] == 0} {
      return
    }
    set channel [open $drc]
    set names [regexp -all -inline {net:(\S+)} [read $channel]]
    close $channel
    foreach {- name} $names {
      eco_remove_wires $name "[lindex $counts end] violations left"
    }
  }
  error "eco followup: routing not clean after 8 attempts"
}

# Cells that the ECO added, from the layout ECO's change report
set new_cells [dict create]
set channel [open $reports/layout_eco_changes.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "added"} {
    dict set new_cells [lindex $line 1] 1
  }
}
close $channel
if {![dict size $new_cells]} {
  error "eco followup: no added cells in $reports/layout_eco_changes.txt"
}
global_route -start_incremental

# Sizes from sign-off
# eco/followup_sizes.txt names new cells to size up, each with the sign-off run whose extraction
# read its net over the slew limit. The flow's own RCX rules cannot stand in for that extraction:
# they read 0.50 ns where sign-off read 1.057 ns on the worst of these nets, and extraction in the
# stage's session left wires that the router then refused (DRT-1010) (runs/eco_layout_8.rst).
set grown 0
set channel [open $eco_dir/followup_sizes.txt]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $new_cells $name]} {
    error "eco followup: $name is not a cell that the ECO added"
  }
  set master [$inst getMaster]
  set candidate [$db findMaster $master_name]
  if {$candidate eq "NULL"} {
    error "eco followup: no master $master_name"
  }
  # The larger master takes the nearest run of fill, within 40 um and eight rows, wide enough for it
  # with one free site on each side (its own sites count as free); a new cell may move for that.
  lassign [$inst getLocation] x y
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [$master getHeight]
  set width [$candidate getWidth]
  set reach 40000
  set rows [dict create]
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {abs([$box yMin] - $y) > 8 * $height || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
    set is_fill [expr {$other eq $inst || [string match sky130_fd_sc_hd__fill_* [[$other getMaster] getName]] || [string match ECO_FILL_* [$other getName]]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_fill $other]
  }
  set best ""
  dict for {row_y cells} $rows {
    set run {}
    foreach cell [concat [lsort -integer -index 0 $cells] [list {0 0 0 {}}]] {
      lassign $cell xmin xmax is_fill other
      if {$is_fill && [llength $run] && [lindex $run 1] == $xmin} {
        lset run 1 $xmax
        lset run 2 [concat [lindex $run 2] [list $other]]
        continue
      }
      if {[llength $run]} {
        lassign $run run_min run_max run_cells
        if {$run_max - $run_min >= $width + 2 * $site} {
          set left [expr {min(max($run_min + $site, $x), $run_max - $site - $width)}]
          set left [expr {$run_min + (($left - $run_min) / $site) * $site}]
          set cost [expr {abs($left - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set fills {}
            foreach c $run_cells {
              if {$c eq $inst} continue
              set b [$c getBBox]
              if {[$b xMax] > $left && [$b xMin] < $left + $width} {
                lappend fills $c
              }
            }
            set best [list $cost $left $row_y $fills]
          }
        }
      }
      set run [expr {$is_fill ? [list $xmin $xmax [list $other]] : {}}]
    }
  }
  if {$best eq ""} {
    error "eco followup: no room for $master_name near $name"
  }
  lassign $best - best_x best_y fills
  set row_orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $best_y} {
      set row_orient [$row getOrient]
    }
  }
  foreach fill $fills {
    odb::dbInst_destroy $fill
  }
  $inst swapMaster $candidate
  $inst setOrient $row_orient
  $inst setLocation $best_x $best_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $summary "sized $name [$master getName] -> $master_name, moved by [expr {([lindex $best 0]) / 1000.0}] um"
  incr grown
}

# Nets over an antenna ratio are routed anew, with jumpers where their global routes need them
set violations [check_antennas -report_file $reports/layout_eco_followup_start_antennas.log]
puts $summary "antenna nets after the layout ECO $violations"
set channel [open $reports/layout_eco_followup_start_antennas.log]
set antenna_nets {}
foreach {- name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
  if {$name ni $antenna_nets} {
    lappend antenna_nets $name
  }
}
close $channel
if {[llength $antenna_nets] != $violations} {
  error "eco followup: check_antennas counts $violations nets, its report names [llength $antenna_nets]"
}
foreach name $antenna_nets {
  eco_remove_wires $name "over an antenna ratio"
  puts $summary "rerouted $name"
}

# Antennas, with fill out of the way
global_route -end_incremental -allow_congestion
if {$violations > 0} {
  repair_antennas -jumper_only -allow_congestion
}
eco_detailed_route $route_arguments
remove_fillers
source $flow_scripts/supply_connect.tcl
set violations [check_antennas]
puts $summary "antenna nets before [expr {$violations}]"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  if {![repair_antennas -allow_congestion]} {
    break
  }
  eco_detailed_route $route_arguments
  set violations [check_antennas -report_file $reports/layout_eco_followup_antennas.log]
  puts $summary "antenna round $round: $violations nets over"
}
check_antennas -report_file $reports/layout_eco_followup_antennas.log
if {![design_is_routed]} {
  error "eco followup: the design has unrouted nets"
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
source $flow_scripts/supply_connect.tcl
close $summary
if {$violations > 0} {
  error "eco followup: $violations nets still break an antenna ratio"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
