# A buffer at every signal port that has none
# Sign-off wants a buffer or pad between each port that switches and the logic. The flow's
# buffer_ports runs in placement, before timing repair, and on the routed layout of
# runs/signoff_2.rst seven scan ports met logic directly: scan_in[6] drove a flop's scan input,
# and scan_out[0] shared the net of a flop that also feeds logic. Run after timing repair.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc buffer_like {inst} {
  regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {eng_clk fab_clk}} continue
  set iterms [$net getITerms]
  set driver ""
  set loads {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads] || ([llength $loads] == 1 && [buffer_like [[lindex $loads 0] getInst]])} continue
  } else {
    if {$driver eq "" || (![llength $loads] && [buffer_like [$driver getInst]])} continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set new_net [odb::dbNet_create $block port_buffer_${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "port buffer: [$bterm getName] ([$bterm getIoType])"
  incr added
}
puts "port buffer: $added added"
