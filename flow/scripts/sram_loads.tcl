# Load on every SRAM read output against the macro's limit, at ss
# openroad -exit flow/scripts/sram_loads.tcl, from the repository root, with ODB and FLOW_VIEWS
# set. Placement parasitics, so the figures are estimates, not sign-off's, unless SPEF names an
# extraction of the same database. Fails when a read
# output is over its limit, or when no read output or limit is found.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set limits [dict create]
foreach lib [glob $::env(FLOW_VIEWS)/*_slow.lib] {
  read_liberty $lib
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {cell *\( *"?([a-z0-9_]+)"? *\)} $text all cell] ||
      ![regexp {bus *\( *dout1 *\) *\{[^\}]*?max_capacitance *: *([0-9.eE+-]+)} $text all limit]} {
    puts "sram loads: no dout1 limit in $lib"
    exit 1
  }
  dict set limits $cell [expr {$limit * 1000.0}]
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# With SPEF set, the loads are read from that extraction instead of placement estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source [file join [file dirname [info script]] set_rc.tcl]
  estimate_parasitics -placement
}

set count 0
set over 0
set worst 0.0
foreach pin [get_pins -hierarchical */u_macro/dout1*] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set limit [dict get $limits $cell]
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $report all low dash high]} {
    puts "sram loads: no capacitance for [get_full_name $pin]"
    exit 1
  }
  if {$high eq ""} {
    set high $low
  }
  set load [expr {$high * 1000.0}]
  incr count
  set flag ""
  if {$load > $limit} {
    incr over
    set flag " over"
  }
  set worst [expr {max($worst, $load)}]
  puts [format "sram load: %-44s %6.2f fF of %.2f%s" [get_full_name $pin] $load $limit $flag]
}

puts [format "sram loads: %d read outputs, %d over their limit, worst %.2f fF" $count $over $worst]
if {$count == 0 || $over > 0} {
  exit 1
}
