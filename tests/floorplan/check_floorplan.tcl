# Floorplan and scan check of the placed swr_engine
# openroad -exit check_floorplan.tcl, with ODB set to the database and MUTATE=macro to see it fail
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/sky130hd/swr_engine/base/3_place.odb"}]
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc check {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Flow settings
set settings [dict create]
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config

# Self test: one macro moved 30 um toward the west edge
if {[info exists ::env(MUTATE)] && $::env(MUTATE) eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x - round(30 * $dbu)}] $y
      puts "self test: [$inst getName] moved 30 um west"
      break
    }
  }
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
check die_aspect [expr {abs($aspect - 1.5) < 0.005}] [format "%.2f x %.2f um, %.4f" $die_width $die_height $aspect]
check die_setting [expr {[dict get $settings DIE_AREA] eq "0 0 [format %.2f $die_width] [format %.2f $die_height]"}] [dict get $settings DIE_AREA]

set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
# The synthesis report beside the database's build folder, or SYNTH_STAT: the layout ECO's folder
# holds none, and its floorplan is the base's
if {[info exists ::env(SYNTH_STAT)]} {
  set stat_file $::env(SYNTH_STAT)
} else {
  set stat_file [file join [file dirname $odb_file] ../../../../reports/sky130hd/swr_engine/base/synth_stat.txt]
}
set stat [open $stat_file]
regexp {Chip area for top module '\\swr_engine': ([\d.]+)} [read $stat] -> synth_area
close $stat
set start_utilization [expr {100 * $synth_area / $core_area}]
check utilization [expr {abs($start_utilization - 45) < 1.0}] [format "%.2f%% of the core at synthesis (cells and macros)" $start_utilization]

# Macro keep-outs
set north {}
set south {}
foreach inst $macros {
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
  if {[um [$box yMin]] > $die_height / 2} {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
check macro_rows [expr {[llength $north] == 4 && [llength $south] == 4}] "[llength $north] north, [llength $south] south"
foreach row [list $north $south] side {north south} {
  set row [lsort -real -index 0 $row]
  set west [lindex $row 0 0]
  set east [expr {$die_width - [lindex $row end 2]}]
  check ${side}_side_margins [expr {$west >= 40 && $east >= 40}] [format "west %.2f, east %.2f um" $west $east]
  foreach entry $row {
    lassign $entry x1 y1 x2 y2
    set edge [expr {$side eq "north" ? $die_height - $y2 : $y1}]
    check ${side}_edge_margin [expr {$edge >= 40}] [format "%s %.2f um from its edge" [[lindex $entry 4] getName] $edge]
    set top_offset [expr {$y2 - floor($y2 / 6.9) * 6.9}]
    check ${side}_top_grid [expr {abs($top_offset - 6.7) < 0.05}] [format "%s top %.3f, %.3f above 6.9 um grid" [[lindex $entry 4] getName] $y2 $top_offset]
    check ${side}_manufacturing_grid [expr {[[lindex $entry 4] getLocation] eq [lmap v [[lindex $entry 4] getLocation] {expr {$v / 5 * 5}}]}] [[lindex $entry 4] getName]
  }
  set widest 0
  set widest_centre 0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set spacing [expr {[lindex $right 0] - [lindex $left 2]}]
    check ${side}_spacing [expr {$spacing >= 60}] [format "%.2f um between %s and %s" $spacing [[lindex $left 4] getName] [[lindex $right 4] getName]]
    if {$spacing > $widest} {
      set widest $spacing
      set widest_centre [expr {([lindex $right 0] + [lindex $left 2]) / 2}]
    }
  }
  if {$side eq "south"} {
    check south_gap [expr {$widest >= 120 && abs($widest_centre - $die_width / 2) < 0.1 * $die_width}] \
      [format "%.2f um wide, centred %.1f um from the die centre" $widest [expr {$widest_centre - $die_width / 2}]]
  }
}

# Macro orientation: read port toward the core band, clock pin toward the die centre
foreach inst $macros {
  set box [$inst getBBox]
  set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set read [[$inst findITerm {dout1[0]}] getBBox]
  set clock [[$inst findITerm clk1] getBBox]
  set read_y [expr {([um [$read yMin]] + [um [$read yMax]]) / 2}]
  set clock_x [expr {([um [$clock xMin]] + [um [$clock xMax]]) / 2}]
  set toward_band [expr {$centre_y > $die_height / 2 ? $read_y < $centre_y : $read_y > $centre_y}]
  set toward_centre [expr {abs($clock_x - $die_width / 2) < abs($centre_x - $die_width / 2)}]
  check orientation [expr {$toward_band && $toward_centre}] "[$inst getName] [$inst getOrient]: read face toward the band $toward_band, clk1 toward the centre $toward_centre"
}

# Pin sides by interface
set sides [dict create west 0 east 0 south 0 north 0]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    check pin_placed 0 $name
    continue
  }
  set box [$pin getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[regexp {^[sm]_axis_} $name]} {
    set wanted west
  } elseif {[regexp {^rtr_} $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    check pin_side 0 "$name on the $side edge, wanted $wanted"
    incr misplaced
  } else {
    dict incr sides $side
  }
}
check pin_sides [expr {!$misplaced}] "west [dict get $sides west], east [dict get $sides east], south [dict get $sides south], north [dict get $sides north]"

# Routing layers and straps
check max_routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq "met4"}] [dict get $settings MAX_ROUTING_LAYER]
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $strap_layers} {
        lappend strap_layers $layer
      }
    }
  }
}
check straps [expr {"met4" in $strap_layers && "met5" in $strap_layers}] "supply wires on [lsort $strap_layers]"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check signal_pin_layers [expr {![llength $high_pins]}] "signal pins above met4: [llength $high_pins]"

# Scan chains
proc is_buffer {inst} {
  return [regexp {__((clk)?buf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 50} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
        foreach pin {CLK A} {
          if {[$gate findITerm $pin] ne "NULL"} {
            set next [[$gate findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a net through buffers to the scan inputs of registers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__e?df[a-z]+_[0-9]+$} $master]} {
    incr plain_flops
  } elseif {[regexp {__se?df[a-z]+_[0-9]+$} $master]} {
    incr scan_flops
  }
}
check scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops without scan"

set stitched 0
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "eng_clk" : "fab_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set ok 1
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set last [lindex $loads 0]
    incr length
    if {[clock_root $last] ne $clock} {
      incr wrong_clock
    }
    set net [[$last findITerm Q] getNet]
    if {$length > 200000} break
  }
  set ends [expr {$last ne "" && [reaches_port $net "scan_out\[$chain\]"]}]
  set ends_on_first [expr {$last ne "" && [string match {*sync_stage\[0\]*} [$last getName]]}]
  check scan_chain_$chain [expr {$length > 0 && $ends && !$wrong_clock && !$ends_on_first}] \
    "$length registers on $clock, reaches scan_out $ends, other clock $wrong_clock, ends on a first stage $ends_on_first"
  incr stitched $length
}
check scan_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"

# Every first stage is followed by its own second stage
set broken {}
foreach inst [$block getInsts] {
  if {![string match {*sync_stage\[0\]*} [$inst getName]]} continue
  set q [[$inst findITerm Q] getNet]
  set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
  foreach load [scan_loads $q] {
    if {[string first $prefix [$load getName]] != 0} {
      lappend broken [$inst getName]
    }
  }
}
check synchronizer_order [expr {![llength $broken]}] "first stages feeding another register's scan input: [llength $broken]"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
