# Diodes on the run, for the repair after routing and the layout ECO
# A net still over a ratio after the rounds gets a diode under the longest wire of the piece that
# breaks the rule: the wires on the violating layer and below that join the gate's pin. The router
# first gets the net with its wires kept, to join the new pin to the wire above it; a diode that it
# leaves without a wire on li1 or mcon at its pin gets its net routed anew, as repair_antennas
# does, with the diode under the old run as a pin. On ECO layout 9 the five diodes that
# repair_antennas put beside the SCD pin of u_rx_pool/free_count[3] joined the net through a hop on
# met3, outside the 92 um met1 run that they were to cut (runs/eco_layout_9.rst). On ECO layout 10
# the router left the new diode without a wire while the net kept its wires, and the net routed
# anew met its ratio (runs/eco_layout_10.rst). Each diode takes free sites in a row under the
# wire, with a free site on either side.
proc antenna_violations {file} {
  check_antennas -report_file $file
  set found {}
  set net ""
  set pin ""
  set layer ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line - net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line - pin]} {
      set layer ""
    } elseif {[regexp {^\s+Layer: (\S+)} $line - layer]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq "" || $layer eq ""} {
        error "antenna run: unparsed antenna report line in $file: $line"
      }
      if {[lsearch -exact $found [list $net $pin $layer]] < 0} {
        lappend found [list $net $pin $layer]
      }
    }
  }
  close $channel
  return $found
}
proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
# Wire shapes of a net: {levels box segment}, levels the routing levels that the shape joins
proc wire_shapes {net} {
  set shapes {}
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $pitr begin [$net getWire]
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isSegment]} {
        lappend shapes [list [list [[$shape getTechLayer] getRoutingLevel]] $rect 1]
      } elseif {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]] $rect 0]
      }
    }
  }
  return $shapes
}
# The longest segment on the layer in the piece that joins the pin at that layer and below
proc run_of_violation {net iterm layer} {
  set level [$layer getRoutingLevel]
  set bbox [$iterm getBBox]
  set frontier [list [list 1 [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]]
  set rest {}
  foreach shape [wire_shapes $net] {
    if {[tcl::mathfunc::max {*}[lindex $shape 0]] <= $level} {
      lappend rest $shape
    }
  }
  set piece {}
  while {[llength $frontier]} {
    set next {}
    set left {}
    foreach shape $rest {
      set hit 0
      foreach reached $frontier {
        set common 0
        foreach l [lindex $shape 0] {
          if {$l in [lindex $reached 0]} {
            set common 1
          }
        }
        if {$common && [boxes_touch [lindex $shape 1] [lindex $reached 1]]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend piece $shape
        lappend next [lrange $shape 0 1]
      } else {
        lappend left $shape
      }
    }
    set rest $left
    set frontier $next
  }
  set best ""
  set best_length 0
  foreach shape $piece {
    lassign $shape levels rect segment
    lassign $rect x0 y0 x1 y1
    if {!$segment || $levels ne [list $level]} continue
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$length > $best_length} {
      set best_length $length
      set best $rect
    }
  }
  return $best
}
# Free sites under a rectangle: the nearest place to its middle where the diode's pin lies under it
proc diode_place {rect master} {
  set block [ord::get_db_block]
  lassign $rect x0 y0 x1 y1
  set mx [expr {($x0 + $x1) / 2}]
  set my [expr {($y0 + $y1) / 2}]
  set width [$master getWidth]
  set pin_x0 {}
  set pin_x1 {}
  foreach mpin [[$master findMTerm DIODE] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_x0 [$box xMin]
      lappend pin_x1 [$box xMax]
    }
  }
  set pin_x0 [tcl::mathfunc::min {*}$pin_x0]
  set pin_x1 [tcl::mathfunc::max {*}$pin_x1]
  set best ""
  set best_cost ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < $y0 || [$row_box yMin] > $y1} continue
    set site_width [[$row getSite] getWidth]
    set row_x0 [$row_box xMin]
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      if {[$box xMax] < $x0 - 20000 || [$box xMin] > $x1 + 20000} continue
      lappend taken [list [$box xMin] [$box xMax]]
    }
    set free_from $row_x0
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $interval taken_x0 taken_x1
      if {$taken_x0 > $free_from} {
        # diode's origin, a free site on either side, its pin under the rectangle
        set lo [expr {max($free_from + $site_width, $x0 - $pin_x1)}]
        set hi [expr {min($taken_x0 - $site_width - $width, $x1 - $pin_x0)}]
        set cell_x [expr {min(max($mx - $width / 2, $lo), $hi)}]
        set cell_x [expr {$row_x0 + (($cell_x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        if {$cell_x >= $lo && $cell_x <= $hi} {
          set cost [expr {abs($cell_x + $width / 2 - $mx) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $my)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $row $cell_x]
          }
        }
      }
      set free_from [expr {max($free_from, $taken_x1)}]
    }
  }
  return $best
}
proc diode_joined {net diode} {
  set bbox [[$diode findITerm DIODE] getBBox]
  set pin [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  foreach shape [wire_shapes $net] {
    if {[tcl::mathfunc::min {*}[lindex $shape 0]] <= 1 && [boxes_touch [lindex $shape 1] $pin]} {
      return 1
    }
  }
  return 0
}
# Rounds of diodes on the run. `route` is a command prefix that takes the router's arguments, and
# `label` starts each line of the log.
proc antenna_run_diodes {rounds reports label route route_arguments supply_script} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set run_diodes 0
  set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [antenna_violations $reports/${label}_antennas_run[expr {$round - 1}].log]
    if {![llength $violations]} break
    remove_fillers
    set placed {}
    foreach violation $violations {
      lassign $violation name pin layer_name
      set net [$block findNet $name]
      set iterm [$block findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL" || [$net getWire] eq "NULL"} {
        error "$label: antenna report names $name and $pin, which the database lacks or has not routed"
      }
      set rect [run_of_violation $net $iterm [[$db getTech] findLayer $layer_name]]
      if {$rect eq ""} {
        puts "$label: no $layer_name wire joins $pin, no diode on the run"
        continue
      }
      set place [diode_place $rect $diode_master]
      if {$place eq ""} {
        puts "$label: no free sites under the $layer_name run of $name at $rect"
        continue
      }
      lassign $place row cell_x
      set diode [odb::dbInst_create $block $diode_master ANTENNA_RUN_$run_diodes]
      incr run_diodes
      $diode setOrient [$row getOrient]
      $diode setLocation $cell_x [[$row getBBox] yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend placed [list $net $diode]
      puts "$label: diode [$diode getName] at ([expr {$cell_x / 1000.0}], [expr {[[$row getBBox] yMin] / 1000.0}])\
        under the $layer_name run $rect of $name, for $pin"
    }
    if {![llength $placed]} break
    source $supply_script
    check_placement -verbose
    {*}$route $route_arguments
    set apart {}
    foreach pair $placed {
      lassign $pair net diode
      if {![diode_joined $net $diode]} {
        lappend apart $pair
      }
    }
    if {[llength $apart]} {
      global_route -start_incremental
      foreach pair $apart {
        lassign $pair net diode
        puts "$label: [$diode getName] has no wire at its pin, [$net getName] routed anew"
        [$diode findITerm DIODE] disconnect
        [$diode findITerm DIODE] connect $net
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion_run.rpt
      {*}$route $route_arguments
    }
  }
  puts "$label: $run_diodes diodes on the run"
  return $run_diodes
}
