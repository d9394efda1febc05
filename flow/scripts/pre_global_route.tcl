# Before global routing
source [file join [file dirname [info script]] tie_padding.tcl]

# Repair at global routing works on the worst 5% of the violating endpoints
# Thousands of setup misses are left after the tree, and the CTS stage's full pass over them took
# 17 minutes on the cts_3 placement. Here only the worst paths of the loop are worth the time.
set ::env(TNS_END_PERCENT) 5

# Overflow kept on every call
# global_route resets -allow_congestion and its pass count on each call, and the stock script's
# incremental calls after repair pass neither, so they ran 50 passes and stopped at GRT-0116.
if {[info commands ::swr_stock_global_route] eq ""} {
  rename ::global_route ::swr_stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 10
    }
    ::swr_stock_global_route {*}$args
  }
}

# Layer adjustments
# Most of the overflow around the table was horizontal, so met1 keeps most of its tracks. met3 and
# met4 give the long table nets room above the cell pins.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Engine clock trunk and upper tree levels at double width and spacing on met3 and met4
# These nets span up to half the die, where wire resistance sets most of the insertion delay.
if {$::env(CLOCK_WIDE_WIRES)} {
  create_ndr -name clock_wide -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
  set wide_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^eng_clk_(trunk_[a-z]+(_[0-9]+)?|north_[0-9]+|south_[0-9]+|north_[0-9]+_[0-9]+|south_[0-9]+_[0-9]+)_out$} [$net getName]]} {
      assign_ndr -ndr clock_wide -net [$net getName]
      incr wide_nets
    }
  }
  puts "clock_wide on $wide_nets nets"
}
