# Slew, capacitance and timing repair on the detailed-routed database, ahead of fill

# Extraction of one corner, in a session of its own
# extract_parasitics drops the router's patch shapes from the wires it reads, so it never runs in
# the session that writes the repaired database.
if {[info exists ::env(ROUTE_REPAIR_EXTRACT_SPEF)]} {
  read_db $::env(ROUTE_REPAIR_EXTRACT_ODB)
  # The platform's setRC.tcl, which earlier stages stored in the database, gives via3 and via4 a
  # tenth of the kit's resistance per cut or less, so the kit's figures are set here.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ROUTE_REPAIR_EXTRACT_RULES)
  write_spef $::env(ROUTE_REPAIR_EXTRACT_SPEF)
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
set scripts [file dirname [file normalize [info script]]]

proc route_repair_step {name body} {
  set start [clock seconds]
  uplevel 1 $body
  puts "route repair: $name took [expr {[clock seconds] - $start}] s"
}

# Both corners are extracted side by side, the slow one with the maximum and the fast one with
# the minimum rules.
proc route_repair_extract {odb stem} {
  set spefs {}
  set channels {}
  foreach corner {slow fast} {
    set spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
    set channel [open "|env ROUTE_REPAIR_EXTRACT_ODB=$odb ROUTE_REPAIR_EXTRACT_SPEF=$spef \
      ROUTE_REPAIR_EXTRACT_RULES=$::env(ROUTE_REPAIR_RCX_[string toupper $corner]) \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $::scripts/route_repair.tcl \
      >$::env(LOG_DIR)/${stem}_extract_$corner.log 2>@1" w]
    lappend channels $channel
    dict set spefs $corner $spef
  }
  foreach channel $channels {
    close $channel
  }
  return $spefs
}

proc route_repair_report {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  puts "route repair: $label: $slew slew and $capacitance capacitance violations,\
    $setup setup and $hold hold endpoints failing"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# Detailed routing, in rounds
# On the route_4 layout every detailed_route in a fresh session stopped at DRT-1231 (a pin without
# an access point) on reset pins of the record flops: windows[379] RESET_B with nothing changed,
# then windows[1713], [1240] and [1347] once that net was rerouted. Stored access points
# (-no_pin_access) gave the same error on the unchanged layout and an assertion in
# GuideProcessor::coverPins once cells were added. Each round here removes the wires of the nets
# that the log names, so that the router takes them anew, and routes again.
proc route_repair_detailed_route {arguments} {
  set log $::env(LOG_DIR)/5_2_route_repair_drt.log
  for {set round 1} {1} {incr round} {
    if {![catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
      return
    }
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$message ne "DRT-1231" || $round == $::env(ROUTE_REPAIR_ROUTE_ROUNDS)} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[[[ord::get_db_block] findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
      puts "route repair: DRT-1231 at $pin in round $round, wires of [$net getName] removed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

set input $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_INPUT)
set output $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_OUTPUT)

# Parasitics of the routed layout
route_repair_step "extraction" {
  set spefs [route_repair_extract $input 5_2_route_drt]
}

# Design and constraints
# The timer crashed at its first update in three of seven starts of this stage, with eight, seven and
# one thread, on the input delays that take a register's clock pin as reference (signal 11 and
# ORD-2018 in enqueueRefPinInputDelays), while load_design had read the router's SDC and the flow's
# constraints were read over it. The database is read here as load_design reads it, but with the
# flow's constraints alone (runs/route_repair_4.rst).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SWR_FLOW_SDC)
source $scripts/pre_global_route.tcl

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Global routing estimates for the nets that repair changes, and extracted values for the rest
route_repair_step "parasitics" {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spefs $corner]
  }
}
route_repair_report "before repair"

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Clock leaves over the slew target
# Sign-off reads clock-pin slew at tt against 150 ps. On the route_6 layout the 87 pins over it hang
# on nine leaf nets: eight gated record leaves of u_table/u_store, whose eight or nine registers
# spread over 200 to 330 um, and one trunk leaf of 28 counter registers, each already driven by a
# clkbuf_16. A tt run and an ss run of the sign-off parasitics put every pin over 150 ps at tt above
# 0.2417 ns at ss, and every pin above 0.225 ns at ss at 0.134 ns or more at tt
# (runs/route_repair_3.rst). Each leaf whose slowest sink passes ROUTE_REPAIR_CLOCK_SLEW at the slow
# corner gets a copy of its driver, on the same input net, and the half of its sinks on the far
# side of the median along the wider side of their spread; each driver then sits at the middle of
# its own half. Both copies stay on the same tree level, so no stage is added.
proc route_repair_split_clock_leaves {threshold} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach pin [get_pins [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
  set split {}
  dict for {name slew} $worst {
    if {$slew <= $threshold} continue
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]] > 0} {
      puts "route repair: clock leaf $name at [format %.3f $slew] ns left as it is"
      continue
    }
    # The sinks in order along the wider side of their spread
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 1}]]
    set ys [lsort -integer [lmap p $points {lindex $p 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set near [lrange $points 0 [expr {$half - 1}]]
    set far [lrange $points $half end]
    # The copy
    set inst [$driver getInst]
    set master [$inst getMaster]
    set copy [odb::dbInst_create $block $master "[$inst getName]_split"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set new_net [odb::dbNet_create $block "${name}_split"]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    # Each driver at the middle of its half, for the legalizer
    foreach {cell group} [list $inst $near $copy $far] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / double([llength $group]))}]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
    }
    puts "route repair: clock leaf $name at [format %.3f $slew] ns split, [llength $near] and\
      [llength $far] sinks, [[$copy getMaster] getName] [$copy getName] added"
    lappend split [$inst getName] [$copy getName]
  }
  return $split
}
set clock_split {}
if {$::env(ROUTE_REPAIR_CLOCK_SLEW) > 0} {
  route_repair_step "clock leaves" {
    set clock_split [route_repair_split_clock_leaves $::env(ROUTE_REPAIR_CLOCK_SLEW)]
  }
}

# Earlier clock for the event queues
# Nearly every failing setup path at ss on the route_6 layout starts at an event queue's output
# register (u_table/u_arb/queue[*].u_queue/out_data, 166 registers on 36 leaves of the tree) and
# ends at a channel record, with the queue's clock about 0.5 ns later than the record's (3.397 ns
# against 2.880 ns on the worst path), while every path into those registers has 2.9 ns or more
# to spare (runs/signoff_4.rst). Each such leaf hangs below two to four of the tree's delay
# buffers, which balance it to the latest sinks. The queue registers of each leaf move to a new
# leaf buffer beside the tree buffer that it bypasses, which takes its clock from the lowest
# ancestor net whose arrival, with the old leaf's own delay added, stays at or above the earliest
# eng_clk register clock arrival of the block plus ROUTE_REPAIR_EARLY_MARGIN, so that the block's
# skew does not grow. Arrivals are those of the slow corner.
proc route_repair_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc route_repair_arrival {iterm} {
  return [get_property [route_repair_pin $iterm] arrival_max_rise]
}
proc route_repair_is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}
proc route_repair_early_launch {pattern margin} {
  set block [ord::get_db_block]
  # Arrivals are read only from a timing graph that exists
  report_worst_slack -max -digits 3
  set earliest 1e9
  foreach pin [all_registers -clock [get_clocks eng_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set floor [expr {$earliest + $margin}]
  puts "route repair: earliest eng_clk register clock arrival [format %.3f $earliest] ns, early leaves no earlier than [format %.3f $floor] ns"
  # Leaves that clock the pattern's registers
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  set added {}
  dict for {name clocks} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set leaf [$driver getInst]
    if {![route_repair_is_clock_buffer $leaf]} {
      puts "route repair: leaf $name is driven by [[$leaf getMaster] getName], left as it is"
      continue
    }
    set leaf_input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set arrival 0
    foreach clock $clocks {
      set arrival [expr {max($arrival, [route_repair_arrival $clock])}]
    }
    set leaf_delay [expr {$arrival - [route_repair_arrival $leaf_input]}]
    # Up the tree while the arrival stays above the floor
    set source [$leaf_input getNet]
    set ancestor $source
    set beside $leaf
    for {set level 0} {$level < 8} {incr level} {
      set up_driver ""
      foreach iterm [$ancestor getITerms] {
        if {[$iterm isOutputSignal]} {
          set up_driver $iterm
        }
      }
      if {$up_driver eq "" || ![route_repair_is_clock_buffer [$up_driver getInst]]} break
      set up_input [lindex [lmap iterm [[$up_driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set up_net [$up_input getNet]
      set up_arrival [route_repair_arrival [lindex [lmap iterm [$up_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]
      if {$up_arrival eq "" || $up_arrival + $leaf_delay < $floor} break
      set ancestor $up_net
      set beside [$up_driver getInst]
    }
    if {$ancestor eq $source} {
      puts "route repair: leaf $name at [format %.3f $arrival] ns has no ancestor above the floor"
      continue
    }
    # A new leaf buffer for the pattern's registers
    set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_early"]
    [$copy findITerm [[$leaf_input getMTerm] getName]] connect $ancestor
    set new_net [odb::dbNet_create $block "${name}_early"]
    $new_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach clock $clocks {
      $clock disconnect
      $clock connect $new_net
    }
    # Beside the tree buffer that it stands in for, so that the ancestor's driver, often one of the
    # tree's small delay buffers, sees a short stub. At the registers' middle instead, that driver
    # took 0.50 ns in place of 0.25 ns through the long wire, and the registers' clock came later
    # than before (runs/route_repair_3.rst).
    set box [$beside getBBox]
    $copy setLocation [$box xMax] [$box yMin]
    $copy setPlacementStatus PLACED
    set remaining [expr {[llength [$net getITerms]] - 1}]
    puts "route repair: [llength $clocks] registers of $name at [format %.3f $arrival] ns moved to [$copy getName]\
      on [$ancestor getName], [format %.3f [expr {$arrival - $leaf_delay}]] ns at the old leaf's input, $remaining sinks left"
    lappend added [$copy getName]
  }
  return $added
}
set early_leaves {}
if {$::env(ROUTE_REPAIR_EARLY_LAUNCH) ne ""} {
  route_repair_step "early launch" {
    set early_leaves [route_repair_early_launch $::env(ROUTE_REPAIR_EARLY_LAUNCH) $::env(ROUTE_REPAIR_EARLY_MARGIN)]
  }
}

# Buffers at SRAM inputs over an antenna ratio
# An SRAM input carries only the gate area that the flow's LEF copy gives it (0.06 um2), so a long
# met4 run to it breaks the side-area ratio however many diodes its net holds: three such nets stayed
# after the routing stage's three antenna rounds on the route_6 layout (runs/signoff_4.rst). A buffer
# 10 um outside the macro's edge at the pin leaves the long run on the buffer's input and a short net
# into the pin. In a stage of its own, whose router kept the old wires, these buffers left 106
# shorts in the rows under the bottom SRAMs (runs/antenna_buffers_1.rst); here their nets are
# routed with all the others.
proc route_repair_antenna_buffers {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/route_repair_antennas_before.log
  check_antennas -report_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line {^\s+Pin:\s+(\S+)\s+\(sky130_sram} $text] {set pin}]]
  puts "route repair: [llength $pins] SRAM pins over an antenna ratio"
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_box [$inst getBBox]
    if {[$box yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - 10 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 10 * $dbu}]
    }
    # Made in the database, since the timer's mix of extracted and estimated parasitics stops
    # insert_buffer (EST-0104)
    set name antenna_buffer_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm X] connect $new_net
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "route repair: $name for $pin at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
    incr count
  }
}
if {$::env(ROUTE_REPAIR_ANTENNA_BUFFERS)} {
  route_repair_step "antenna buffers" {
    route_repair_antenna_buffers
  }
}

# Functional mode for setup, slew and capacitance
# The flow's constraints leave scan_en and test_mode free with half a period each, so that shift
# paths get hold repair. On the route_6 layout setup repair then stopped at -0.363 ns on the scan
# enable of a clock gate (u_table/u_store/channel[3].u_gate/u_icg_copy22/SCE), a path that sign-off
# fixes by case analysis (runs/route_repair_2.rst). Both are held at their functional value until
# hold repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Parasitics again after the edits above
# Repair refuses a timer that holds nets with stale parasitics (EST-0104). Global routing takes the
# new nets first, and only the placement estimate empties the list of stale nets, so it runs ahead
# of the global-routing estimate that replaces it.
if {[llength $clock_split] > 0 || [llength $early_leaves] > 0 || $::env(ROUTE_REPAIR_ANTENNA_BUFFERS)} {
  route_repair_step "parasitics after the edits" {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
      read_spef -corner $corner [dict get $spefs $corner]
    }
  }
}
route_repair_report "functional mode"

# Slew and capacitance
# The margins leave room for the rerouted nets, whose global routes read shorter than their wires.
route_repair_step "repair_design" {
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN) -verbose
}
route_repair_report "after repair_design"

# Setup, then hold
# Pin swaps and buffer removal are left out, so that every change shows as an added or resized
# cell in the list below.
route_repair_step "repair_timing -setup" {
  repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
    -repair_tns $::env(ROUTE_REPAIR_TNS_PERCENT) -skip_pin_swap -skip_buffer_removal -verbose
}
unset_case_analysis [get_ports {scan_en test_mode}]
route_repair_step "repair_timing -hold" {
  repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
    -skip_pin_swap -skip_buffer_removal -verbose
}
route_repair_report "after repair_timing"

# Changed cells
set added {}
set resized {}
set moved {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[lsearch -exact $clock_split $name] >= 0} {
    lappend moved $name
  } else {
    continue
  }
  lappend changed $inst
  set is_changed($name) 1
}
puts "route repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved"
set channel [open $::env(REPORTS_DIR)/5_2_route_repair_cells.txt w]
foreach name $added {
  puts $channel "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts $channel "resized $name [dict get $masters $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts $channel "moved $name"
}
close $channel

# Legalize the changed cells alone
# Every other placed cell is LOCKED for the legalizer and PLACED again after it. The legalizer
# keeps no padding around a locked cell, so a new buffer could land against a tie cell (npc.2).
# Each changed cell gets a site of its own padding on either side instead.
route_repair_step "detailed_placement" {
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_changed([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A routed layout can already hold tie cells against a neighbour (four in the route_4 layout),
  # and those stay LOCKED here. The check therefore reads the changed cells' own padding only.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

route_repair_step "global_route -end_incremental" {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
}
source $scripts/supply_connect.tcl

# Detailed routing on the kept guides
# Global routing has removed the wires of every net that repair or legalization changed. A new
# session that routed only those nets among the old wires stopped at 6,563 violations on the
# route_6 layout, and the same held for the antenna buffers and the layout ECO (runs/route_6.rst).
# With ROUTE_REPAIR_REROUTE_ALL = 1 every signal net other than a clock net loses its wires, and the
# router lays them all anew along their guides, as in the routing stage; the clock nets keep theirs.
if {$::env(ROUTE_REPAIR_REROUTE_ALL)} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route repair: wires of $removed signal nets removed, clock nets kept"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route repair: $unrouted signal nets without wires"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
route_repair_step "detailed_route" {
  route_repair_detailed_route $route_arguments
}

# Antennas on the new wires
route_repair_step "antenna repair" {
  set violations [check_antennas]
  for {set round 1} {$round <= $::env(ROUTE_REPAIR_ANTENNA_ROUNDS) && $violations > 0} {incr round} {
    if {![repair_antennas]} {
      break
    }
    route_repair_detailed_route $route_arguments
    set violations [check_antennas]
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_route_repair.log
if {![design_is_routed]} {
  error "route repair: the design has unrouted nets"
}
report_design_area
source $scripts/supply_connect.tcl
write_db $output

# Parasitics and figures of the repaired layout
route_repair_step "extraction after repair" {
  set spefs [route_repair_extract $output 5_2_route_repair]
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spefs $corner]
  }
}
route_repair_report "after routing"
