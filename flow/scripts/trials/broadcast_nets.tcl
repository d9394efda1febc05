# Broadcast nets of the channel table
# The queue heads' channel selects and the update copies' write controls each reach one gate in
# every bit slice of the records, which the placer spreads over about 1.6 by 0.6 mm. Placement's
# repair grew them into serial chains of mixed buffers, up to six deep and 3.5 to 4 ns long on the
# failing paths at ss (runs/clock_plan_1.rst). Each such net is rebuilt here by a stage budget, as
# the clock trunk is: its old buffers are removed, its loads are clustered by location into leaves
# of at most BROADCAST_LEAF_LOADS, each leaf a buffer at its cluster's centroid, the leaves are
# grouped under branch buffers of at most BROADCAST_BRANCH_FANOUT, and one root buffer beside the
# driver takes the branches.
proc broadcast_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc broadcast_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {__(buf|clkbuf)_[0-9]+$} $name] && ![string match eng_clk* [$inst getName]] && ![$inst isDoNotTouch]}
}

proc broadcast_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net and of the buffers below it; the buffers go into the named list
proc broadcast_loads {net buffers_name} {
  upvar 1 $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[broadcast_is_buffer $inst]} {
      lappend buffers $inst
      lappend loads {*}[broadcast_loads [[$inst findITerm X] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc broadcast_has_ports {net buffers} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach buffer $buffers {
    if {[llength [[[$buffer findITerm X] getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc broadcast_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc broadcast_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc broadcast_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}

# Clusters of at most size points, by halving across the longer side
proc broadcast_clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [expr {int(ceil([llength $points] / double($size)))}]
  set half [expr {int(round([llength $points] * double($count / 2) / $count))}]
  set half [expr {max(1, min([llength $points] - 1, $half))}]
  concat [broadcast_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [broadcast_clusters [lrange $sorted $half end] $size]
}

proc broadcast_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc broadcast_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output_net
  return $inst
}

proc broadcast_connect {points net} {
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set slack_limit [broadcast_setting BROADCAST_SLACK 0.4]
set min_loads [broadcast_setting BROADCAST_LOADS 16]
set min_span [broadcast_setting BROADCAST_SPAN 500]
set min_delay [broadcast_setting BROADCAST_DELAY 2.0]
set leaf_loads [broadcast_setting BROADCAST_LEAF_LOADS 8]
set branch_fanout [broadcast_setting BROADCAST_BRANCH_FANOUT 6]
set leaf_master [$db findMaster [broadcast_setting BROADCAST_LEAF_CELL sky130_fd_sc_hd__buf_8]]
set trunk_master [$db findMaster [broadcast_setting BROADCAST_TRUNK_CELL sky130_fd_sc_hd__buf_16]]

# Candidates
# A net qualifies by its root driver's setup slack at ss, its loads below any buffers and their span.
estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [broadcast_driver $net]
  if {$driver eq "" || [broadcast_is_buffer [$driver getInst]]} continue
  if {[[$driver getInst] isDoNotTouch]} continue
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > $slack_limit} continue
  set buffers {}
  set loads [broadcast_loads $net buffers]
  if {[llength $loads] < $min_loads || [broadcast_has_ports $net $buffers]} continue
  set points [lmap iterm $loads {broadcast_point $iterm}]
  set span [broadcast_span $points]
  if {$span < $min_span} continue
  set start [broadcast_arrival $pin]
  set delay 0.0
  foreach iterm $loads {
    set load_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set delay [expr {max($delay, [broadcast_arrival $load_pin] - $start)}]
  }
  if {$delay < $min_delay} continue
  lappend candidates [list $net $driver $buffers $points $slack $span $delay]
}
puts "broadcast nets: [llength $candidates] nets with $min_loads loads or more over $min_span um or more, $min_delay ns or more to the last load and $slack_limit ns of slack or less"

# Rebuild
set removed 0
set added 0
set index 0
foreach candidate $candidates {
  lassign $candidate net driver buffers points slack span delay
  foreach buffer $buffers {
    set output_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed
  }
  set prefix broadcast_$index
  incr index
  lassign [broadcast_point $driver] driver_x driver_y
  set root [broadcast_buffer $trunk_master ${prefix}_root $driver_x $driver_y $net]
  incr added
  set leaves [broadcast_clusters $points $leaf_loads]
  set leaf_points {}
  set leaf_index 0
  foreach cluster $leaves {
    lassign [broadcast_centroid $cluster] x y
    lappend leaf_points [list $x $y $cluster]
  }
  # Branches when the root would drive more than BROADCAST_BRANCH_FANOUT leaves
  if {[llength $leaf_points] > $branch_fanout} {
    set groups [broadcast_clusters $leaf_points $branch_fanout]
  } else {
    set groups [list $leaf_points]
  }
  set branch_index 0
  foreach group $groups {
    if {[llength $groups] > 1} {
      lassign [broadcast_centroid $group] x y
      set branch [broadcast_buffer $trunk_master ${prefix}_branch$branch_index $x $y [[$root findITerm X] getNet]]
      set branch_net [[$branch findITerm X] getNet]
      incr added
      incr branch_index
    } else {
      set branch_net [[$root findITerm X] getNet]
    }
    foreach leaf $group {
      lassign $leaf x y cluster
      set buffer [broadcast_buffer $leaf_master ${prefix}_leaf$leaf_index $x $y $branch_net]
      broadcast_connect $cluster [[$buffer findITerm X] getNet]
      incr added
      incr leaf_index
    }
  }
  puts [format "broadcast nets: %s, %d loads over %.0f um at %.3f ns, %.3f ns to the last load, %d buffers out, %d leaves under %d branches" \
    [$net getName] [llength $points] $span $slack $delay [llength $buffers] $leaf_index $branch_index]
}
puts "broadcast nets: $removed buffers removed, $added added"
