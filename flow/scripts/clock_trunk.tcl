# Engine clock tree
# The whole eng_clk tree is laid here, and only fab_clk is left to clock_tree_synthesis. A
# clkbuf_16 at ss takes about 0.2 ns plus 1.03 ns/pF of load, so no stage may drive much more than
# 0.25 pF. runs/cts_7.rst has the stage budget.
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set block [ord::get_db_block]
# ORFS sources this hook inside a procedure, so the settings that the procedures below share are
# kept in the global namespace
set ::clock_buffer [[ord::get_db] findMaster [setting CLOCK_BUFFER sky130_fd_sc_hd__clkbuf_16]]

proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  set total 0.0
  foreach sink $sinks {
    set weight [sink_weight $sink]
    set x [expr {$x + $weight * [lindex $sink 0]}]
    set y [expr {$y + $weight * [lindex $sink 1]}]
    set total [expr {$total + $weight}]
  }
  list [expr {round($x / $total)}] [expr {round($y / $total)}]
}

proc load_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [sink_location $iterm]
    }
  }
  return $sinks
}

# Splits sinks into count groups across the longer side, at the middle of the box or by weight.
# A sink's weight is its fourth field, 1 if it has none.
proc sink_weight {sink} {
  expr {[llength $sink] > 3 ? [lindex $sink 3] : 1}
}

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
  set total [tcl::mathop::+ 0 {*}[lmap sink $sinks {sink_weight $sink}]]
  set first_count [expr {$count / 2}]
  set first_size 0
  set weight 0
  if {$by_middle} {
    set values [expr {$axis ? $ys : $xs}]
    set cut [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    foreach sink $sorted {
      if {[lindex $sink $axis] > $cut} break
      incr first_size
      set weight [expr {$weight + [sink_weight $sink]}]
    }
    set first_count [expr {min($count - 1, max(1, round($count * double($weight) / $total)))}]
  } else {
    set share [expr {$total * double($first_count) / $count}]
    foreach sink $sorted {
      if {$first_size > 0 && $weight + [sink_weight $sink] / 2.0 > $share} break
      incr first_size
      set weight [expr {$weight + [sink_weight $sink]}]
    }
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

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# One buffer level per fanout, each buffer at its group's centroid, sinks on the last level.
# Upper levels split at the middle of the box so that their wires stay short, and the last
# level splits by number so that no leaf gets more than its share.
proc build_clock_tree {block master net sinks fanouts prefix} {
  if {![llength $fanouts]} {
    move_sinks $sinks $net
    return {}
  }
  set buffers {}
  set index 0
  foreach group [split_sinks $sinks [lindex $fanouts 0] [expr {[llength $fanouts] > 1}]] {
    if {![llength $group]} continue
    lassign [centroid $group] x y
    set buffer [add_clock_buffer $block $master ${prefix}_$index $x $y $net]
    lappend buffers $buffer
    build_clock_tree $block $master [[$buffer findITerm X] getNet] $group [lrange $fanouts 1 end] ${prefix}_$index
    incr index
  }
  return $buffers
}

# Clock gate copies, one for every cluster of CLOCK_GATE_LEAF_REGS registers or fewer
# The channel gates' registers are interleaved over the whole logic area by the placer, so one
# gate would need a tree of its own across the die. Each gate is copied once for every cluster of
# its registers, and each copy drives one leaf buffer beside it. A copy has the gate's cell and its
# enable, test enable and clock nets, so it is logically the same gate. A cluster is split further
# while its box is more than CLOCK_GATE_LEAF_SPAN um in half-perimeter: on the route_4 layout,
# leaves of 6 to 8 registers spanning 480 um or more had over 150 ps of clock slew at tt.
set gate_leaf_regs [setting CLOCK_GATE_LEAF_REGS 8]
set gate_leaf_span [setting CLOCK_GATE_LEAF_SPAN 400]
proc half_perimeter {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc span_clusters {sinks span} {
  if {[llength $sinks] <= 1 || [half_perimeter $sinks] <= $span} {
    return [list $sinks]
  }
  set clusters {}
  foreach half [split_sinks $sinks 2 0] {
    lappend clusters {*}[span_clusters $half $span]
  }
  return $clusters
}

set port [$block findBTerm eng_clk]
set port_net [$port getNet]
set gates {}
set ::clock_gates [dict create]
set copies 0
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
  set gclk_net [[$gate findITerm GCLK] getNet]
  set sinks [load_sinks $gclk_net]
  set clusters {}
  foreach cluster [split_sinks $sinks [expr {int(ceil([llength $sinks] / double($gate_leaf_regs)))}] 0] {
    lappend clusters {*}[span_clusters $cluster $gate_leaf_span]
  }
  set cluster_index 0
  foreach cluster $clusters {
    if {![llength $cluster]} continue
    if {$cluster_index == 0} {
      set copy $gate
      set copy_net $gclk_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$cluster_index"]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$gclk_net getName]_copy$cluster_index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      incr copies
    }
    lassign [centroid $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gates $copy
    dict set ::clock_gates [$copy getName] 1
    build_clock_tree $block $::clock_buffer $copy_net $cluster {1} eng_clk_gate[llength $gates]
    incr cluster_index
  }
}
puts "clock tree: [llength $gates] clock gates, $copies of them copies"

# Every engine clock gate must hang on the port net, or it would get neither copies nor a place
# in the tree
set fab_net [[$block findBTerm fab_clk] getNet]
set netlist_gates 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne $fab_net} {
    incr netlist_gates
  }
}
if {$netlist_gates != [llength $gates]} {
  error "clock tree: [expr {$netlist_gates - [llength $gates]}] clock gates are not on the eng_clk port net"
}

# Tree under each arm
# The last arm drives first-level buffers, each at the centroid of about CLOCK_FIRST_LOADS loads.
# Each drives its clock gates directly and its registers through a second level and the leaves,
# so that every register sits behind the same number of stages.
set ::leaf_regs [setting CLOCK_LEAF_REGS 14]
set ::branch_leaves [setting CLOCK_BRANCH_LEAVES 3]
set ::first_loads [setting CLOCK_FIRST_LOADS 8]
proc lay_local {input_net sinks prefix} {
  set block [ord::get_db_block]
  set gate_count 0
  foreach sink $sinks {
    incr gate_count [dict exists $::clock_gates [[[lindex $sink 2] getInst] getName]]
  }
  set branch_count [expr {int(ceil(([llength $sinks] - $gate_count) / double($::leaf_regs * $::branch_leaves)))}]
  set loads [expr {$gate_count + $branch_count}]
  set index 0
  foreach group [split_sinks $sinks [expr {max(1, int(ceil($loads / double($::first_loads))))}] 0] {
    if {![llength $group]} continue
    lassign [centroid $group] x y
    set first [add_clock_buffer $block $::clock_buffer ${prefix}_first$index $x $y $input_net]
    set first_net [[$first findITerm X] getNet]
    set regs {}
    foreach sink $group {
      if {[dict exists $::clock_gates [[[lindex $sink 2] getInst] getName]]} {
        move_sinks [list $sink] $first_net
      } else {
        lappend regs $sink
      }
    }
    if {[llength $regs]} {
      set leaves [expr {int(ceil([llength $regs] / double($::leaf_regs)))}]
      set branches [expr {int(ceil($leaves / double($::branch_leaves)))}]
      build_clock_tree $block $::clock_buffer $first_net $regs [list $branches [expr {int(ceil($leaves / double($branches)))}]] ${prefix}_first$index
    }
    incr index
  }
}

# Trunk
# Every branch point holds one buffer for each arm, and each buffer drives only its own arm to
# the centroid of its group: a single buffer driving every arm took 0.3 to 0.4 pF on the upper
# levels. The first CLOCK_ARM_MIDDLE_LEVELS levels split their box at the middle, the others by
# weight, so that every lower arm carries about the same load.
set ::arm_fanouts [setting CLOCK_ARM_FANOUTS {4 8}]
set ::middle_levels [setting CLOCK_ARM_MIDDLE_LEVELS 1]
proc lay_arms {input_net x y sinks level prefix} {
  set block [ord::get_db_block]
  if {$level >= [llength $::arm_fanouts]} {
    lay_local $input_net $sinks $prefix
    return
  }
  set index 0
  foreach group [split_sinks $sinks [lindex $::arm_fanouts $level] [expr {$level < $::middle_levels}]] {
    if {![llength $group]} continue
    set arm [add_clock_buffer $block $::clock_buffer ${prefix}_$index $x $y $input_net]
    lassign [centroid $group] group_x group_y
    lay_arms [[$arm findITerm X] getNet] $group_x $group_y $group [expr {$level + 1}] ${prefix}_$index
    incr index
  }
}

# Sinks by weight
# A clock gate weighs as much as its leaf, and an SRAM clock pin as much as four register clock pins
set gate_weight [setting CLOCK_GATE_WEIGHT $gate_leaf_regs]
set sram_weight [setting CLOCK_SRAM_WEIGHT 4]
# Early group
# The event queues' head registers launch the table's loop into the channel records, and every path
# into them has about 2.8 ns to spare at ss (runs/clock_plan_1.rst). They stay out of the trunk's
# sinks and get leaves of their own on first-level nets once the tree is balanced.
set ::early_pattern [setting CLOCK_EARLY_PATTERN {u_table/u_arb/queue*.u_queue/out_data*}]
set early_sinks {}
set sinks {}
foreach sink [load_sinks $port_net] {
  set inst [[lindex $sink 2] getInst]
  if {$::early_pattern ne "" && [string match $::early_pattern [$inst getName]]} {
    # off the port net until their leaves stand, so that the port drives only the pin buffer
    [lindex $sink 2] disconnect
    lappend early_sinks $sink
    continue
  }
  if {[dict exists $::clock_gates [$inst getName]]} {
    lappend sink $gate_weight
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sink $sram_weight
  }
  lappend sinks $sink
}

set core [$block getCoreArea]
set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set pin_buffer [add_clock_buffer $block $::clock_buffer eng_clk_trunk_pin $port_x [expr {[$core yMin] + $row_height}] $port_net]
lassign [centroid $sinks] centre_x centre_y
lay_arms [[$pin_buffer findITerm X] getNet] $centre_x $centre_y $sinks 0 eng_clk_trunk
puts "clock tree: [llength $sinks] sinks, arm fanouts $::arm_fanouts"

# Balancing
# The first-level groups differ in load and arm length, and inside a group the registers behind a
# clock gate copy come later than those behind a second-level buffer, so at ss the registers are
# clocked up to 0.7 ns apart. Delay buffers (a clkbuf_2 driving one clock buffer input adds about
# 0.2 ns at ss) go ahead of each first-level buffer whose group ends more than CLOCK_BALANCE_STEP
# before the latest register, one a round. Once a group is within that step, its second-level
# buffers are treated the same way. Arrivals come from placement parasitics.
set balance_step [setting CLOCK_BALANCE_STEP 0.2]
set balance_rounds [setting CLOCK_BALANCE_ROUNDS 6]
set ::delay_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *sdlclkp* [$master getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {![$master isBlock] && ![$master isSequential]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc late_arrival {pin_name} {
  set latest 0.0
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ eng_clk \^ \(clock prop\)} [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

proc clock_output {inst} {
  expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm X]}
}

proc latest_below {inst} {
  set latest 0.0
  foreach pin [tree_sinks [[clock_output $inst] getNet]] {
    set latest [expr {max($latest, [late_arrival $pin])}]
  }
  return $latest
}

proc add_delay_buffer {inst name} {
  set block [ord::get_db_block]
  set input [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set input_net [$input getNet]
  lassign [$inst getLocation] x y
  set delay [add_clock_buffer $block $::delay_buffer $name $x $y $input_net]
  $input disconnect
  $input connect [[$delay findITerm X] getNet]
}

# First-level buffers, each with its second-level buffers
# With CLOCK_LATE_GATES = 1 the clock gate copies on a first-level net are balanced as its
# second-level buffers are, so that the channel records, which capture the table's loop, come late
# in the window rather than up to 0.4 ns before the latest register (runs/clock_plan_1.rst).
set late_gates [setting CLOCK_LATE_GATES 1]
set branches [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^eng_clk_trunk_.*_first[0-9]+$} [$inst getName]]} {
    set children {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set child [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[$child getMaster] eq $::clock_buffer || ($late_gates && [dict exists $::clock_gates [$child getName]])} {
        lappend children $child
      }
    }
    dict set branches $inst $children
  }
}

set_propagated_clock [get_clocks eng_clk]
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  sta::find_timing
  set group_latest [dict create]
  dict for {first children} $branches {
    dict set group_latest $first [latest_below $first]
  }
  set target [tcl::mathfunc::max {*}[dict values $group_latest]]
  set added 0
  dict for {first children} $branches {
    if {$target - [dict get $group_latest $first] >= $balance_step} {
      add_delay_buffer $first "[$first getName]_delay$round"
      incr added
      continue
    }
    foreach child $children {
      if {$target - [latest_below $child] >= $balance_step} {
        add_delay_buffer $child "[$child getName]_delay$round"
        incr added
      }
    }
  }
  puts [format "clock tree: balancing round %d, latest register %.3f ns, %d delay buffers" $round $target $added]
  if {!$added} break
}

# Early leaves
# The early group's registers are clustered by location into leaves of at most CLOCK_EARLY_LEAF_REGS,
# each a clkbuf_16 at its cluster's centroid on the nearest first-level net. A leaf whose registers
# come more than CLOCK_EARLY_STEP before their goal, CLOCK_EARLY_LEAD ahead of the latest register,
# takes a delay buffer, one a round, so that the group sits at the early end of the window and the
# block's skew stays under its limit.
set early_leaf_regs [setting CLOCK_EARLY_LEAF_REGS 14]
set early_lead [setting CLOCK_EARLY_LEAD 0.40]
set early_step [setting CLOCK_EARLY_STEP 0.1]
set early_leaves {}
if {[llength $early_sinks]} {
  set firsts [dict keys $branches]
  set index 0
  foreach group [split_sinks $early_sinks [expr {int(ceil([llength $early_sinks] / double($early_leaf_regs)))}] 0] {
    if {![llength $group]} continue
    lassign [centroid $group] x y
    set nearest ""
    set nearest_distance 0
    foreach first $firsts {
      lassign [$first getLocation] first_x first_y
      set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $first
        set nearest_distance $distance
      }
    }
    set leaf [add_clock_buffer $block $::clock_buffer eng_clk_early_$index $x $y [[$nearest findITerm X] getNet]]
    move_sinks $group [[$leaf findITerm X] getNet]
    lappend early_leaves $leaf
    incr index
  }
  for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set latest 0.0
    foreach pin [all_registers -clock eng_clk -clock_pins] {
      if {[string match $::early_pattern [get_full_name [get_cells -of_objects $pin]]]} continue
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set goal [expr {$latest - $early_lead}]
    set added 0
    set earliest 1e9
    foreach leaf $early_leaves {
      set arrival [latest_below $leaf]
      set earliest [expr {min($earliest, $arrival)}]
      if {$goal - $arrival >= $early_step} {
        add_delay_buffer $leaf "[$leaf getName]_delay$round"
        incr added
      }
    }
    puts [format "clock tree: early leaves round %d, %d leaves, earliest %.3f ns against %.3f, %d delay buffers" \
      $round [llength $early_leaves] $earliest $goal $added]
    if {!$added} break
  }
}
