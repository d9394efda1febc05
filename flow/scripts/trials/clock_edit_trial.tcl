# Trial of the clock edits of the repair after routing, at placement parasitics
# openroad -exit flow/scripts/trials/clock_edit_trial.tcl from the repository root, with ODB (the
# router's database), FLOW_VIEWS and the TRIAL_* settings below in the environment. Every net gets
# the placement estimate of flow/scripts/set_rc.tcl, before and after the edits, so the figures
# compare edits of one layout; they are not sign-off's.
#   TRIAL_SPLIT      slew threshold at ss (ns) for leaf splits, 0 for none
#   TRIAL_PLACEMENT  halves or near, TRIAL_FRACTION for near, TRIAL_HALF 1 for half-size drivers
#   TRIAL_PATTERN    registers to clock earlier, empty for none
#   TRIAL_SPEF       the layout's extracted parasitics (optional)
#   TRIAL_LATE, TRIAL_MARGIN, TRIAL_EXTRA, TRIAL_LEAF, TRIAL_MAX_SINKS as route_repair_early_launch takes them
set scripts [file normalize [file join [file dirname [info script]] ..]]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLOW_VIEWS)/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $scripts/set_rc.tcl
source $scripts/clock_edits.tcl

# With TRIAL_SPEF set, the extracted parasitics of the layout stand for every net that they hold,
# and the placement estimate for the new nets, as in the repair stage.
proc trial_report {label} {
  estimate_parasitics -placement
  if {[info exists ::env(TRIAL_SPEF)]} {
    read_spef $::env(TRIAL_SPEF)
  }
  set latest 0
  set earliest 1e9
  foreach pin [all_registers -clock [get_clocks eng_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {$arrival > $latest} { set latest $arrival; set late_pin [get_full_name $pin] }
    if {$arrival < $earliest} { set earliest $arrival; set early_pin [get_full_name $pin] }
  }
  set slew 0
  foreach pin [all_registers -clock [get_clocks eng_clk] -clock_pins] {
    set value [get_property $pin slew_max]
    if {$value > $slew} { set slew $value; set slew_pin [get_full_name $pin] }
  }
  set queue 0
  foreach pin [get_pins -quiet u_table/u_arb/queue*out_data*/CLK] {
    set queue [expr {max($queue, [get_property $pin arrival_max_rise])}]
  }
  puts [format "trial %s: latest %.3f at %s, earliest %.3f at %s, skew %.3f; worst clock slew %.3f at %s; latest queue register %.3f" \
    $label $latest $late_pin $earliest $early_pin [expr {$latest - $earliest}] $slew $slew_pin $queue]
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

trial_report "before"
if {$::env(TRIAL_SPLIT) > 0} {
  set split [route_repair_split_clock_leaves $::env(TRIAL_SPLIT) $::env(TRIAL_PLACEMENT) $::env(TRIAL_FRACTION) $::env(TRIAL_HALF)]
  puts "trial: [llength $split] cells added or moved by leaf splits"
}
if {$::env(TRIAL_PATTERN) ne ""} {
  proc trial_refresh {} {
    estimate_parasitics -placement
    if {[info exists ::env(TRIAL_SPEF)]} {
      read_spef $::env(TRIAL_SPEF)
    }
  }
  lassign [route_repair_early_launch $::env(TRIAL_PATTERN) $::env(TRIAL_LATE) $::env(TRIAL_MARGIN) $::env(TRIAL_EXTRA) \
    $::env(TRIAL_LEAF) $::env(TRIAL_MAX_SINKS) $::env(TRIAL_SPLIT) trial_refresh] added removed
  puts "trial: [llength $added] early leaves added, [llength $removed] buffers removed"
}
trial_report "after"
# Each early leaf: the arrival at its input net's driver and at its registers
if {$::env(TRIAL_PATTERN) ne ""} {
  foreach name $added {
    set inst [[ord::get_db_block] findInst $name]
    set driver [route_repair_driver [[$inst findITerm A] getNet]]
    set low 1e9
    set high 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set arrival [route_repair_arrival $iterm]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    puts [format "trial early leaf %s: driver %s at %.3f, registers %.3f to %.3f" $name \
      [[$driver getInst] getName] [route_repair_arrival $driver] $low $high]
  }
}
if {[info exists ::env(TRIAL_PATHS)]} {
  report_checks -path_delay max -group_path_count $::env(TRIAL_PATHS) -format full_clock_expanded -digits 3
}
