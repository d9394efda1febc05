# Engine clock tree
# Every clkbuf_16 stage costs 0.4 to 0.9 ns at ss, and the tool's binary H-tree put 13 of them
# between the pin and a register. We lay the whole eng_clk tree here instead, five stages to an
# ungated register and six through a clock gate, and leave only fab_clk to clock_tree_synthesis.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Splits sinks into count groups across the longer side, at the middle of the box or by number
proc split_sinks {sinks count by_middle} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_count [expr {$count / 2}]
  set first_size [expr {round([llength $sinks] * double($first_count) / $count)}]
  if {$by_middle} {
    set values [expr {$axis ? $ys : $xs}]
    set cut [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set first_size 0
    foreach sink $sorted {
      if {[lindex $sink $axis] <= $cut} {
        incr first_size
      }
    }
    set first_count [expr {min($count - 1, max(1, round($count * double($first_size) / [llength $sinks])))}]
  }
  concat [split_sinks [lrange $sorted 0 [expr {$first_size - 1}]] $first_count $by_middle] \
    [split_sinks [lrange $sorted $first_size end] [expr {$count - $first_count}] $by_middle]
}

# Buffers go on the site grid and are legalized with the tree
proc add_clock_buffer {block master name x y input_net} {
  set core [$block getCoreArea]
  set site_width [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $inst
}

# One buffer level per fanout, each buffer at its group's centroid, sinks on the last level.
# Upper levels split at the middle of the box so that their wires stay short, and the last
# level splits by number so that no leaf gets more than its share.
proc build_clock_tree {block master net sinks fanouts prefix} {
  if {![llength $fanouts]} {
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    return {}
  }
  set buffers {}
  set index 0
  foreach group [split_sinks $sinks [lindex $fanouts 0] [expr {[llength $fanouts] > 1}]] {
    if {![llength $group]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set buffer [add_clock_buffer $block $master ${prefix}_$index $x $y $net]
    lappend buffers $buffer
    build_clock_tree $block $master [[$buffer findITerm X] getNet] $group [lrange $fanouts 1 end] ${prefix}_$index
    incr index
  }
  return $buffers
}

proc nearest_inst {insts x y} {
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Clock gates to the centroid of their registers
set gates {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [sink_location $iterm]
    }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Trunk
# One buffer by the pin feeds a buffer in the middle of each half and one by the large clock gates.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter [expr {([$core yMax] - [$core yMin]) / 4}]
set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]

set port [$block findBTerm eng_clk]
set port_net [$port getNet]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set sinks [$port_net getITerms]

set pin_buffer [add_clock_buffer $block $clock_buffer eng_clk_trunk_pin $port_x [expr {[$core yMin] + $row_height}] $port_net]
set trunk_net [[$pin_buffer findITerm X] getNet]
set half_y [dict create north [expr {$centre_y + $quarter}] south [expr {$centre_y - $quarter}]]
set half_sinks [dict create north {} south {}]
set half_gates [dict create north {} south {}]
set large_gates {}
foreach iterm $sinks {
  if {[$iterm isOutputSignal]} continue
  set sink [sink_location $iterm]
  set half [expr {[lindex $sink 1] >= $centre_y ? "north" : "south"}]
  set inst [$iterm getInst]
  if {[lsearch -exact $gates $inst] < 0} {
    dict lappend half_sinks $half $sink
  } elseif {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 65} {
    lappend large_gates $sink
  } else {
    dict lappend half_gates $half $sink
  }
}

# Tree under each half
# Every register sits behind six stages: an ungated one behind the pin buffer, the half buffer and
# four levels; one behind a gate of 64 registers or fewer behind the pin and half buffers, a
# first-level buffer, the gate, a buffer beside it and a leaf; one behind a larger gate behind the
# pin buffer, the gates' trunk buffer, the gate and three levels. The first tree gave an ungated
# register five stages and a gated one five or six, and its gates drove their leaves directly;
# on the routed layout its arrivals at ss spread over 1.61 ns (runs/signoff_2.rst).
set half_fanouts [expr {[info exists ::env(CLOCK_HALF_FANOUTS)] ? $::env(CLOCK_HALF_FANOUTS) : {2 3 4 6}}]
set gate_leaf_regs [expr {[info exists ::env(CLOCK_GATE_LEAF_REGS)] ? $::env(CLOCK_GATE_LEAF_REGS) : 8}]
foreach half {north south} {
  set half_buffer [add_clock_buffer $block $clock_buffer eng_clk_trunk_$half $centre_x [dict get $half_y $half] $trunk_net]
  set first_level [build_clock_tree $block $clock_buffer [[$half_buffer findITerm X] getNet] [dict get $half_sinks $half] $half_fanouts eng_clk_$half]
  foreach sink [dict get $half_gates $half] {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect [[[nearest_inst $first_level $x $y] findITerm X] getNet]
  }
  puts "clock tree $half: [llength [dict get $half_sinks $half]] sinks, fanouts $half_fanouts, [llength [dict get $half_gates $half]] gates"
}
build_clock_tree $block $clock_buffer $trunk_net $large_gates {1} eng_clk_trunk_gates
puts "clock tree: [llength $large_gates] large gates on eng_clk_trunk_gates"

# Tree under each gate, about CLOCK_GATE_LEAF_REGS registers a leaf
# Each gate drives one buffer beside it; a large gate's buffer drives up to four more and then the
# leaves. Leaves of 16 registers behind the table's gates, whose registers are spread over the
# logic area, had up to 0.3 ns of slew at tt, and 4,914 register clock pins were over 150 ps.
set gate_index 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [sink_location $iterm]
    }
  }
  set leaves [expr {max(1, int(ceil([llength $sinks] / double($gate_leaf_regs))))}]
  if {[llength $sinks] <= 64} {
    set fanouts [list 1 $leaves]
  } else {
    set branches [expr {min(4, $leaves)}]
    set fanouts [list 1 $branches [expr {int(ceil($leaves / double($branches)))}]]
  }
  build_clock_tree $block $clock_buffer $net $sinks $fanouts eng_clk_gate$gate_index
  incr gate_index
}
