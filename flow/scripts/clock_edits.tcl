# Clock-tree edits of the repair after routing: leaf splits and an earlier clock for named registers
# Sourced by flow/scripts/route_repair.tcl and by the trial flow/scripts/trials/clock_edit_trial.tcl,
# which measures the edits at placement parasitics before a routing run.

proc route_repair_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc route_repair_arrival {iterm} {
  return [get_property [route_repair_pin $iterm] arrival_max_rise]
}
proc route_repair_is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}
proc route_repair_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc route_repair_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
# The latest (mode max) or earliest (mode min) register clock arrival below a clock net, through at
# most `depth` clock buffers and clock gates
proc route_repair_below {net depth mode} {
  set found ""
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[route_repair_is_clock_buffer $inst] || [string match *sdlclkp* $master]} {
      if {$depth <= 0} continue
      set out [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]
      set arrival [route_repair_below [[$inst findITerm $out] getNet] [expr {$depth - 1}] $mode]
    } else {
      set arrival [route_repair_arrival $iterm]
    }
    if {$arrival ne "" && ($found eq "" || ($mode eq "max" ? $arrival > $found : $arrival < $found))} {
      set found $arrival
    }
  }
  return $found
}
proc route_repair_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}
proc route_repair_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The middle of a pin's shapes: an SRAM's clock pin lies hundreds of um from the macro's middle
proc route_repair_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Antenna diodes on clock nets that stand farther than `reach` (um, Manhattan, between the middles
# of the pins' shapes) from every other pin of their net. Each is listed, and with `fatal` set the proc fails
# if there is any. After the routing stage no clock diode of rtl_mend_2 stood over 40 um from its
# net's pins. A diode that the stage's antenna rounds place under a long run can stand farther
# from every pin and still sit on its net's wire, so after those rounds the list is a report.
proc route_repair_check_clock_diodes {reach fatal} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set diodes {}
    set others {}
    foreach iterm [$net getITerms] {
      if {[route_repair_is_diode [$iterm getInst]]} {
        lappend diodes $iterm
      } else {
        lappend others [route_repair_pin_center $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach diode $diodes {
      incr count
      lassign [route_repair_pin_center $diode] x y
      set nearest ""
      foreach other $others {
        set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest > $reach * $dbu} {
        set shown [expr {$nearest eq "" ? "no other pin" : "[format %.1f [expr {double($nearest) / $dbu}]] um"}]
        puts "route repair: antenna diode [[$diode getInst] getName] on clock net [$net getName]: $shown from its other pins"
        lappend far [[$diode getInst] getName]
      }
    }
  }
  puts "route repair: $count antenna diodes on clock nets, [llength $far] over $reach um from their nets' other pins"
  if {$fatal && [llength $far] > 0} {
    error "route repair: clock diodes over $reach um from their nets' other pins: $far"
  }
}
# Half-perimeter of the box around points {item x y ...}, in database units
proc route_repair_half_perimeter {points} {
  set xs [lsort -integer [lmap p $points {lindex $p 1}]]
  set ys [lsort -integer [lmap p $points {lindex $p 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
proc route_repair_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Clock leaves over the slew target
# Sign-off reads clock-pin slew at tt against 150 ps. On the route_6 layout the 87 pins over it hang
# on nine leaf nets: eight gated record leaves of u_table/u_store, whose eight or nine registers
# spread over 200 to 330 um, and one trunk leaf of 28 counter registers, each already driven by a
# clkbuf_16. A tt run and an ss run of the sign-off parasitics put every pin over 150 ps at tt above
# 0.2417 ns at ss, and every pin above 0.225 ns at ss at 0.134 ns or more at tt
# (runs/route_repair_3.rst). Each leaf whose slowest sink passes the threshold at the slow corner
# gets a copy of its driver, on the same input net, and the half of its sinks on the far side of
# the median along the wider side of their spread (a leaf with an SRAM clock pin is cut as the proc
# says). Both copies stay on the same tree level, so no stage is added.
# Placement "halves" puts each driver at the middle of its half. On the route_repair_4 layout that
# left the clock gate above 19 of the 27 leaves driving two clkbuf_16 inputs up to 300 um apart, and
# the latest sink of the block came 0.36 ns later (runs/signoff_5.rst). Placement "near" leaves the
# driver where the tree put it and places the copy on the line from it to the far half's middle, at
# the fraction given, so that the stage above sees a stub of that length.
proc route_repair_split_clock_leaves {threshold placement fraction half_size} {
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
  set count 0
  dict for {name slew} $worst {
    if {$slew <= $threshold} continue
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[route_repair_is_diode [$iterm getInst]]} {
        lappend diodes $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]] > 0} {
      puts "route repair: clock leaf $name at [format %.3f $slew] ns left as it is"
      continue
    }
    set macro_sink 0
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro_sink 1
      }
    }
    if {!$macro_sink} {
      # The sinks in order along the wider side of their spread, cut at the median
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
    } else {
      # A leaf with an SRAM clock pin is cut where the larger half spans least: the sinks in order
      # of their pins' middles along x and along y, and of all cuts of either order the one whose
      # larger half has the smallest half-perimeter. An SRAM clock pin lies hundreds of um from the
      # macro's middle and often from the leaf's registers. On rtl_mend_3 the median cut of
      # eng_clk_trunk_1_1_first1_0_0_out, by cell middles, left three registers of u_seg/u_input
      # with the clock pin of u_rtx_bank[1] 450 um away on one net, and they read 167.8 ps at tt
      # (runs/rtl_mend_3.rst); this cut gives that pin a half of its own.
      set points [lmap iterm $sinks {list $iterm {*}[route_repair_pin_center $iterm]}]
      set best ""
      foreach axis {1 2} {
        set order [lsort -integer -index $axis $points]
        for {set cut 1} {$cut < [llength $order]} {incr cut} {
          set a [lrange $order 0 [expr {$cut - 1}]]
          set b [lrange $order $cut end]
          set span [expr {max([route_repair_half_perimeter $a], [route_repair_half_perimeter $b])}]
          if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $a $b]
          }
        }
      }
      lassign $best - near far
    }
    # The half farther from the driver takes the copy
    set inst [$driver getInst]
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set middles {}
    foreach group [list $near $far] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / double([llength $group]))}]
      lappend middles [list $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    if {[lindex $middles 0 2] > [lindex $middles 1 2]} {
      set near_far [list $far $near]
      set middles [list [lindex $middles 1] [lindex $middles 0]]
    } else {
      set near_far [list $near $far]
    }
    lassign $near_far near far
    # The copy
    # With `half_size` set, the driver and its copy both take the next smaller clkbuf, so that the
    # stage above sees about the input load of one driver (7.45 fF for a clkbuf_16 against 3.94 for
    # a clkbuf_8). A full-size copy made that stage slower: the latest register came 0.08 ns later
    # in the trial of a leaf of 28 counter registers (flow/scripts/trials/clock_edit_trial.tcl).
    set master [$inst getMaster]
    # A leaf with an SRAM clock pin keeps full-size drivers: with two clkbuf_8 the SRAM pins' slew
    # stayed at 0.345 ns at ss in the trial, where two clkbuf_16 gave 0.224.
    if {$half_size && !$macro_sink} {
      set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2]
      if {[dict exists $smaller [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $smaller [$master getName]]]
        $inst swapMaster $master
      }
    }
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
    # Each antenna diode of the leaf goes with its nearest sink, so that it stays beside the wire
    # of the net it is on. Counted among the sinks, a diode went with whichever half the median
    # gave it: on rtl_mend_2 ANTENNA_6958 stayed on the driver's half 509 um from its other pins,
    # and the stub to it took six register clock pins to 166.91 ps at tt (runs/clock_diodes_1.rst).
    # Distances run between the middles of the pins' shapes, since an SRAM clock pin lies far from
    # the macro's middle: with cell middles, the start at 775507c gave ANTENNA_6950 to 6958 of that
    # leaf, which stand at the clock pin of u_rtx_bank[1], to a register half 512 um away.
    set moved_diodes 0
    foreach diode $diodes {
      lassign [route_repair_pin_center $diode] x y
      set nearest ""
      foreach point $points {
        lassign [route_repair_pin_center [lindex $point 0]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list [lindex $point 0] $distance]
        }
      }
      if {[[lindex $nearest 0] getNet] eq $new_net} {
        $diode disconnect
        $diode connect $new_net
        incr moved_diodes
      }
    }
    if {$placement eq "halves"} {
      foreach cell [list $inst $copy] middle $middles {
        lassign $middle x y
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
      }
    } else {
      lassign [lindex $middles 1] x y
      set x [expr {round($dx + $fraction * ($x - $dx))}]
      set y [expr {round($dy + $fraction * ($y - $dy))}]
      $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
    }
    incr count
    puts "route repair: clock leaf $name at [format %.3f $slew] ns split, [llength $near] and\
      [llength $far] sinks, [[$copy getMaster] getName] [$copy getName] added, $moved_diodes of\
      [llength $diodes] antenna diodes moved with their nearest sinks"
    # The cells that moved or were added, for legalization
    if {$placement eq "halves" || ($half_size && !$macro_sink)} {
      lappend split [$inst getName]
    }
    lappend split [$copy getName]
  }
  return $split
}

# Earlier clock for the event queues
# Nearly every failing setup path at ss on the route_6 layout starts at an event queue's output
# register (u_table/u_arb/queue[*].u_queue/out_data, 166 registers on 36 leaves of the tree) and
# ends at a channel record, with the queue's clock about 0.5 ns later than the record's (3.397 ns
# against 2.880 ns on the worst path), while every path into those registers has 2.9 ns or more
# to spare (runs/signoff_4.rst). Each such leaf hangs below a chain of the tree: a clkbuf_16, one
# to three clkbuf_2 delay buffers, a clkbuf_16 that feeds two to four leaves, and the leaf's
# clkbuf_16. The pattern's registers move to a new leaf buffer that takes its clock from the
# highest net of that chain whose driver's arrival, with the old leaf's own delay and `extra`
# added, stays at or above the earliest eng_clk register clock arrival of the block plus `margin`,
# so that the block's skew does not grow. Arrivals are those of the slow corner.
# On the route_repair_4 layout each old leaf got a clkbuf_16 of its own on the delay buffer's
# output, and a clkbuf_2 that drove one clkbuf_16 input (7.45 fF) came to drive up to four: it took
# 0.445 ns in place of 0.248, and the registers' clock came later, not earlier (3.421 ns against
# 3.383 on the worst path, runs/route_repair_4.rst). Here the registers of every leaf that picks the
# same net share new leaves of `leaf_master` (at most `max_sinks` registers each), each beside the
# driver of that net, and an old leaf buffer left without a sink is removed, with any buffer above
# it that is then left without one.
# Registers clocked later than `late` (ns at ss, 0 for none) join the pattern's, so that the block's
# insertion delay stays under its limit: on route_6 the latest register came at 3.509 ns against
# 3.5 (runs/signoff_4.rst). A clock gate joins when a register below it is that late, and its whole
# leaf then moves: on the route_repair_5 layout six gated leaves at 3.45 to 3.53 ns had no
# ancestor above the floor, since the walk up the tree stops at the gate (runs/route_repair_5.rst). Once the new leaves stand, `refresh` renews the parasitics, and a new
# leaf whose earliest register comes before the floor takes the next smaller clkbuf, for up to two
# rounds: in the trial the selection's estimate was up to 0.12 ns late.
# With ::route_repair_early_gates 0 clock gates never join, and with `slew_limit` 0 the slew guard
# is off: both are off by default, since with them on (runs/route_repair_6.rst) the layout was
# worse than without (runs/route_repair_5.rst).
set ::route_repair_early_gates 0
proc route_repair_early_launch {pattern late margin extra leaf_master max_sinks slew_limit refresh} {
  set block [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $leaf_master]
  if {$db_master eq "NULL"} {
    error "route repair: no master $leaf_master"
  }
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
  puts "route repair: earliest eng_clk register clock arrival [format %.3f $earliest] ns, early leaves no earlier than [format %.3f $floor] ns by estimate"
  # Leaves that clock the pattern's registers
  set leaves [dict create]
  set late_count 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$clock isOutputSignal]} continue
    if {![string match $pattern [$inst getName]]} {
      if {$late <= 0} continue
      if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        if {!$::route_repair_early_gates} continue
        # A clock gate moves with its whole leaf when a register below it is late
        set arrival [route_repair_below [[$inst findITerm GCLK] getNet] 3 max]
      } else {
        set arrival [route_repair_arrival $clock]
      }
      if {$arrival eq "" || $arrival <= $late} continue
      incr late_count
    }
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  puts "route repair: $late_count registers and clock gates later than $late ns join the pattern's"
  # The net that each leaf's registers move to, from arrivals before any edit
  set groups [dict create]
  dict for {name clocks} $leaves {
    set net [$block findNet $name]
    set driver [route_repair_driver $net]
    if {$driver eq ""} continue
    set leaf [$driver getInst]
    if {![route_repair_is_clock_buffer $leaf]} {
      puts "route repair: leaf $name is driven by [[$leaf getMaster] getName], left as it is"
      continue
    }
    set leaf_input [route_repair_input $leaf]
    set arrival 0
    foreach clock $clocks {
      set arrival [expr {max($arrival, [route_repair_arrival $clock])}]
    }
    set leaf_delay [expr {$arrival - [route_repair_arrival $leaf_input]}]
    set ancestor [$leaf_input getNet]
    set chosen ""
    for {set level 0} {$level < 8} {incr level} {
      set up_driver [route_repair_driver $ancestor]
      if {$up_driver eq "" || ![route_repair_is_clock_buffer [$up_driver getInst]]} break
      set up_net [[route_repair_input [$up_driver getInst]] getNet]
      set up_net_driver [route_repair_driver $up_net]
      if {$up_net_driver eq ""} break
      set up_arrival [route_repair_arrival $up_net_driver]
      if {$up_arrival eq "" || $up_arrival + $leaf_delay + $extra < $floor} break
      set ancestor $up_net
      set chosen $up_net
    }
    if {$chosen eq ""} {
      puts "route repair: leaf $name at [format %.3f $arrival] ns has no ancestor above the floor"
      continue
    }
    puts "route repair: [llength $clocks] registers of $name at [format %.3f $arrival] ns to [$chosen getName]\
      ([format %.3f [route_repair_arrival [route_repair_driver $chosen]]] ns at its driver, old leaf delay [format %.3f $leaf_delay] ns)"
    dict lappend groups [$chosen getName] {*}$clocks
  }
  # New leaves, and old leaves left without a sink removed
  set added {}
  set removed {}
  set old_nets {}
  dict for {name clocks} $groups {
    set ancestor [$block findNet $name]
    set up_driver [route_repair_driver $ancestor]
    set up_inst [$up_driver getInst]
    set box [$up_inst getBBox]
    set chunks [expr {([llength $clocks] + $max_sinks - 1) / $max_sinks}]
    set size [expr {([llength $clocks] + $chunks - 1) / $chunks}]
    # Registers in order along x, so that each new leaf takes neighbours
    set clocks [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $clocks]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set part [lrange $clocks [expr {$chunk * $size}] [expr {($chunk + 1) * $size - 1}]]
      set copy_name "[$up_inst getName]_early$chunk"
      set copy [odb::dbInst_create $block $db_master $copy_name]
      [$copy findITerm A] connect $ancestor
      set new_net [odb::dbNet_create $block "${copy_name}_out"]
      $new_net setSigType CLOCK
      [$copy findITerm X] connect $new_net
      foreach clock $part {
        lappend old_nets [[$clock getNet] getName]
        $clock disconnect
        $clock connect $new_net
      }
      $copy setLocation [expr {[$box xMax] + $chunk * [$db_master getWidth]}] [$box yMin]
      $copy setPlacementStatus PLACED
      puts "route repair: [llength $part] registers on $copy_name ($leaf_master) on $name"
      lappend added $copy_name
    }
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [route_repair_sink_count $net] == 0} {
      set driver [route_repair_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![route_repair_is_clock_buffer $inst]} break
      set up_net [[route_repair_input $inst] getNet]
      puts "route repair: [$inst getName] ([[$inst getMaster] getName]) drives no sink, removed with [$net getName]"
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $up_net
    }
  }
  # Leaves that came before the floor take a smaller cell, as long as the slew at their sinks stays
  # under `slew_limit` (ns at ss). Sign-off 6 read 277 ps at tt on the sinks of clkbuf_4 leaves,
  # against 150 (runs/signoff_6.rst): a leaf over the limit gets its larger cell back.
  set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4]
  set larger [dict create sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8]
  set done [dict create]
  # Two rounds without the guard, as on route_repair_5; a third for the guard to give a cell back
  set rounds [expr {$slew_limit > 0 ? 3 : 2}]
  for {set round 1} {$round <= $rounds} {incr round} {
    $refresh
    set resized 0
    foreach name $added {
      if {[dict exists $done $name]} continue
      set inst [$block findInst $name]
      set net [[$inst findITerm X] getNet]
      set low [route_repair_below $net 3 min]
      set slew 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set slew [expr {max($slew, [get_property [route_repair_pin $iterm] slew_max])}]
        }
      }
      set master [[$inst getMaster] getName]
      if {$slew_limit > 0 && $slew > $slew_limit && [dict exists $larger $master] && $master ne $leaf_master} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        puts "route repair: $name at [format %.3f $slew] ns of slew takes [dict get $larger $master] back"
        dict set done $name 1
        incr resized
      } elseif {$low ne "" && $low < $floor && [dict exists $smaller $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
        puts "route repair: $name at [format %.3f $low] ns, under the floor, takes [dict get $smaller $master]"
        incr resized
      }
    }
    if {$resized == 0} break
  }
  if {$resized > 0} {
    $refresh
  }
  return [list $added $removed]
}
