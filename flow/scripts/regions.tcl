# Channel table region
# TABLE_REGION 0 leaves the table's cells to the placer like any other logic.
if {!$::env(TABLE_REGION)} {
  puts "region chan_table: none (TABLE_REGION 0)"
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The channel table's cells carry its instance path, which the hierarchical netlist gives in its module name
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set table_path ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\swr_chan_table\$swr_engine\.(\S+) } $line -> table_path]} break
}
close $netlist
if {$table_path eq ""} {
  utl::error FLW 130 "no swr_chan_table instance in the netlist"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_register {inst} {
  return [regexp {__(s?df|s?edf|dl|sdl)} [[$inst getMaster] getName]]
}

# Members
# The region holds the loop that must close in one cycle: the arbiter with its queues, the record
# flops with their clock gates and read mux, the update logic and the registered result. The slot
# rings and the undelivered numbers stay outside, near the scheduler, parser and delivery that read them.
set store_path $table_path/u_store
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set in_table [expr {[string first $table_path/ $name] == 0}]
  set in_store [expr {[string first $store_path/ $name] == 0}]
  if {$in_table && !$in_store} {
    dict set members $name $inst
  } elseif {$in_store && ([string first $store_path/windows $name] == 0 || [regexp {/channel[^/]*\.u_gate/} $name])} {
    dict set members $name $inst
  }
}

# Record read mux: the store's logic that the record flops feed
set pending {}
dict for {name inst} $members {
  if {[string first $store_path/windows $name] == 0} {
    lappend pending [[$inst findITerm Q] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || [dict exists $members $name]} continue
    if {[string first $store_path/ $name] != 0 || [is_register $inst]} continue
    dict set members $name $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}

set member_area 0.0
dict for {name inst} $members {
  set member_area [expr {$member_area + [cell_area $inst]}]
}

# Core band between the SRAM rows
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$top < $die_height / 2} {
    set band_bottom [expr {max($band_bottom, $top)}]
  } else {
    set band_top [expr {min($band_top, $bottom)}]
  }
}

# Region at the band's centre, three halves as wide as high
# Sized by REGION_DENSITY, the share of its area in cells. Repair, the clock tree and taps add 7 to 10
# points later, and the placer counts 8 to 12% more than the cells since it inflates pin-dense ones,
# so PLACE_DENSITY must stay that much above it.
set density $::env(REGION_DENSITY)
set region_area [expr {$member_area / $density}]
set height [expr {min(sqrt($region_area / 1.5), $band_top - $band_bottom - 100)}]
set width [expr {$region_area / $height}]
set core [$block getCoreArea]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set centre_x [expr {round($die_width / 2 * $dbu)}]
set centre_y [expr {round(($band_bottom + $band_top) / 2 * $dbu)}]
set half_width [expr {round($width / 2 * $dbu / $site) * $site}]
set half_height [expr {round($height / 2 * $dbu / $row_height) * $row_height}]
set x1 [expr {[$core xMin] + round(double($centre_x - $half_width - [$core xMin]) / $site) * $site}]
set y1 [expr {[$core yMin] + round(double($centre_y - $half_height - [$core yMin]) / $row_height) * $row_height}]
set x2 [expr {$x1 + 2 * $half_width}]
set y2 [expr {$y1 + 2 * $half_height}]
set region [odb::dbRegion_create $block chan_table]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region chan_table]
dict for {name inst} $members {
  $group addInst $inst
}
set box_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
puts [format "region chan_table: %d cells, %.0f um2, box %.2f %.2f %.2f %.2f (%.0f um2, %.1f%% cells)" \
  [dict size $members] $member_area [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $box_area [expr {100 * $member_area / $box_area}]]

# SRAM channels
# No placement blockages: global placement charges the full area of every blockage on the die
# against each region's free space (GPL-0301 at 123% with the channels blocked), so the channels
# between SRAMs are left to the placer and judged at global routing.
