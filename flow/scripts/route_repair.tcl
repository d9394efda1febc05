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
set checkpoint $::env(RESULTS_DIR)/5_2_route_repair_antenna.odb
set resume [env_var_equals ROUTE_REPAIR_RESUME antenna]

# Parasitics of the routed layout
if {!$resume} {
  route_repair_step "extraction" {
    set spefs [route_repair_extract $input 5_2_route_drt]
  }
}

# Design and constraints
# The timer crashed at its first update in three of seven starts of this stage, with eight, seven and
# one thread, on the input delays that take a register's clock pin as reference (signal 11 and
# ORD-2018 in enqueueRefPinInputDelays), while load_design had read the router's SDC and the flow's
# constraints were read over it. The database is read here as load_design reads it, but with the
# flow's constraints alone (runs/route_repair_4.rst).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {$resume ? $checkpoint : $input}]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SWR_FLOW_SDC)
source $scripts/pre_global_route.tcl

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Global routing estimates for the nets that repair changes, and extracted values for the rest
if {!$resume} {
  route_repair_step "parasitics" {
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
      read_spef -corner $corner [dict get $spefs $corner]
    }
  }
  route_repair_report "before repair"
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if {!$resume} {
  global_route -start_incremental
}

# Clock leaves over the slew target, and an earlier clock for the event queues
source $scripts/clock_edits.tcl
set ::route_repair_early_gates $::env(ROUTE_REPAIR_EARLY_GATES)

# Parasitics after odb edits
# Repair refuses a timer that holds nets with stale parasitics (EST-0104). Global routing takes the
# new nets first, and only the placement estimate empties the list of stale nets, so it runs ahead
# of the global-routing estimate that replaces it.
proc route_repair_refresh {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $::spefs $corner]
  }
}

# Legalization of changed cells alone
# Every other placed cell is LOCKED for the legalizer and PLACED again after it. The legalizer
# keeps no padding around a locked cell, so a new buffer could land against a tie cell (npc.2).
# Each changed cell gets a site of its own padding on either side instead.
proc route_repair_legalize {changed} {
  set block [ord::get_db_block]
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
    set is_changed([$inst getName]) 1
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
  # The placer's own check after legalizing can fail a changed cell's padding where its padding
  # site lies on an SRAM macro's edge (a buffer at an address pin, rtl_mend_2 build). The cells
  # are then legalized once more without their padding, and the tie gaps are checked below.
  if {[catch {detailed_placement} message]} {
    puts "route repair: legalizing with padding failed ($message), legalizing again without it"
    foreach inst $changed {
      dpl::set_padding_inst $inst 0 0
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A routed layout can already hold tie cells against a neighbour (four in the route_4 layout),
  # and diodes that the antenna rounds placed without padding (two neighbours on the route_repair_5
  # layout), and those stay LOCKED here. So the placement check runs without padding, and the
  # padding's purpose, a free site between a changed cell and a tie cell, is checked here.
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  set_placement_padding -global -left 0 -right 0
  # On the rtl_mend_2 build this check still failed a new buffer's padding at an SRAM address pin
  # with the changed cells' padding cleared, so a failed check is repeated with every cell's
  # padding cleared, and only a second failure stops the stage.
  if {[catch {check_placement -verbose} message]} {
    puts "route repair: placement check failed ($message), checked again with no cell padded"
    foreach inst [$block getInsts] {
      dpl::set_padding_inst $inst 0 0
    }
    check_placement -verbose
  }
  route_repair_check_tie_gaps $changed
}

# Fails if a changed cell and a tie cell stand in one row with less than one site between them
proc route_repair_check_tie_gaps {changed} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend ties [$inst getBBox]
    }
  }
  set close {}
  foreach inst $changed {
    set box [$inst getBBox]
    foreach tie $ties {
      if {[$tie yMin] != [$box yMin]} continue
      if {[$tie xMin] < [$box xMax] + $site_width && [$tie xMax] > [$box xMin] - $site_width} {
        lappend close [$inst getName]
      }
    }
  }
  puts "route repair: [llength $changed] changed cells, [llength $close] within a site of a tie cell"
  if {[llength $close] > 0} {
    error "route repair: changed cells within a site of a tie cell: $close"
  }
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# From the checkpoint after the antenna rounds
# With ROUTE_REPAIR_RESUME = antenna the stage reads 5_2_route_repair_antenna.odb, which it writes
# ahead of the gate buffers below, and goes on from there: on the route_repair_5 run the
# legalization of those buffers stopped at its padding check after 88 minutes of routing.
if {!$resume} {
  set clock_split {}
  if {$::env(ROUTE_REPAIR_CLOCK_SLEW) > 0} {
    route_repair_step "clock leaves" {
      set clock_split [route_repair_split_clock_leaves $::env(ROUTE_REPAIR_CLOCK_SLEW) \
        $::env(ROUTE_REPAIR_CLOCK_SPLIT_PLACEMENT) $::env(ROUTE_REPAIR_CLOCK_SPLIT_FRACTION) $::env(ROUTE_REPAIR_CLOCK_SPLIT_HALF)]
    }
    route_repair_check_clock_diodes $::env(ROUTE_REPAIR_CLOCK_DIODE_REACH) 1
  }

  set early_leaves {}
  set early_removed {}
  if {$::env(ROUTE_REPAIR_EARLY_LAUNCH) ne ""} {
    route_repair_step "early launch" {
      lassign [route_repair_early_launch $::env(ROUTE_REPAIR_EARLY_LAUNCH) $::env(ROUTE_REPAIR_EARLY_LATE) \
        $::env(ROUTE_REPAIR_EARLY_MARGIN) \
        $::env(ROUTE_REPAIR_EARLY_EXTRA) $::env(ROUTE_REPAIR_EARLY_LEAF) $::env(ROUTE_REPAIR_EARLY_MAX_SINKS) \
        $::env(ROUTE_REPAIR_EARLY_SLEW) route_repair_refresh] \
        early_leaves early_removed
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
      route_repair_refresh
    }
  }
  route_repair_report "functional mode"

  # Slew and capacitance
  # The margins leave room for the rerouted nets, whose global routes read shorter than their wires.
  route_repair_step "repair_design" {
    repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN) -verbose
  }
  route_repair_report "after repair_design"

  # Slew misses that repair_design leaves
  # On the route_repair_4 layout repair_design left three pins at 1.532 ns on one net: an and3_1 whose
  # other two inputs are tie cells drives two loads 335 um away (u_table/source[0].u_update/_3147_),
  # and with its output constant the net has no timing path (runs/signoff_5.rst). A buf_4 beside each
  # such driver takes its loads, so the driver sees a stub and the buffer the long wire.
  proc route_repair_slew_buffers {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      set db_pin [sta::sta_to_db_pin [sta::find_pin $pin]]
      if {$db_pin eq "NULL" || $db_pin eq ""} continue
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [route_repair_driver $net]
      if {$driver eq ""} continue
      dict set drivers [$net getName] $driver
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set count 0
    dict for {name driver} $drivers {
      set net [$block findNet $name]
      set inst [$driver getInst]
      set buffer_name slew_buffer_$count
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set new_net [odb::dbNet_create $block ${buffer_name}_net]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      set box [$inst getBBox]
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
      puts "route repair: $buffer_name beside [$inst getName] takes the [llength $loads] loads of $name"
      incr count
    }
    return $count
  }
  route_repair_step "slew buffers" {
    if {[sta::max_slew_violation_count] > 0} {
      route_repair_slew_buffers
      route_repair_refresh
    }
  }
  route_repair_report "after slew buffers"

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
  puts "route repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $early_removed] removed"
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
  foreach name $early_removed {
    puts $channel "removed $name [dict get $masters $name]"
  }
  close $channel

  # Legalize the changed cells alone
  route_repair_step "detailed_placement" {
    route_repair_legalize $changed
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
  route_repair_step "detailed_route" {
    route_repair_detailed_route $route_arguments
  }

  # Antennas on the new wires
  # Without -allow_congestion the diodes' global routes are marked congested, and the router then
  # stops at once with DRT-0352, as it did with the 10% margin (runs/clock_plan_1.rst).
  route_repair_step "antenna repair" {
    set violations [check_antennas]
    for {set round 1} {$round <= $::env(ROUTE_REPAIR_ANTENNA_ROUNDS) && $violations > 0} {incr round} {
      if {![repair_antennas -ratio_margin $::env(ROUTE_REPAIR_ANTENNA_MARGIN) -allow_congestion]} {
        break
      }
      route_repair_detailed_route $route_arguments
      set violations [check_antennas]
    }
  }

  # Diodes on the run
  source $scripts/antenna_run.tcl
  route_repair_step "diodes on the run" {
    antenna_run_diodes $::env(ROUTE_REPAIR_RUN_DIODE_ROUNDS) $::env(REPORTS_DIR) route_repair \
      route_repair_detailed_route $route_arguments $scripts/supply_connect.tcl
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_route_repair.log
}

# Gate pins still over a ratio after the rounds
# On the route_repair_4 layout one net stayed over the met1 side-area ratio at a clock gate's GATE
# pin (750.69 against 400) with eight diodes on it, none on the met1 piece at that pin
# (runs/signoff_5.rst). A buf_2 beside each such pin takes that pin alone, so the long wire ends at
# the buffer's input, and the router connects the buffer with the diodes' routing round. On the
# route_repair_5 layout that round stopped at 46 violations with nets unrouted, so the step is off
# by default (ROUTE_REPAIR_GATE_BUFFERS). The database before it is kept as
# 5_2_route_repair_antenna.odb.
proc route_repair_gate_buffers {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  # The report lists every gate pin of a violating net; only those with a VIOLATED line count.
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin [expr {[string match sky130_fd_sc_hd__* $master] ? $name : ""}]
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  set pins [lsort -unique $pins]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set added {}
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [file tail $pin]]
    set net [$iterm getNet]
    set name gate_buffer_[llength $added]
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm X] connect $new_net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "route repair: $name beside $pin on [$net getName]"
    lappend added $buffer
  }
  return $added
}
if {!$resume} {
  write_db $checkpoint
}
if {$::env(ROUTE_REPAIR_GATE_BUFFERS) && \
    [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_route_repair.log] > 0} {
  route_repair_step "gate buffers" {
    set buffers [route_repair_gate_buffers $::env(REPORTS_DIR)/drt_antennas_route_repair.log]
    if {[llength $buffers] > 0} {
      global_route -start_incremental
      route_repair_legalize $buffers
      global_route -end_incremental
      route_repair_detailed_route $route_arguments
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_route_repair.log
}
if {![design_is_routed]} {
  error "route repair: the design has unrouted nets"
}
route_repair_check_clock_diodes $::env(ROUTE_REPAIR_CLOCK_DIODE_REACH) 0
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
