# Antenna repair on the routed database, as a stage after detailed routing
# Run through ORFS (make run RUN_SCRIPT=...), with ANTENNA_ECO_ROUNDS rounds at most.
# Repair at global routing judged the guides, and detailed routing then left 261 nets over the
# ratio (runs/signoff_2.rst). Each round places diodes on the routed wires' violations and routes
# the changed nets again; the loop stops when check_antennas finds nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set rounds [expr {[info exists ::env(ANTENNA_ECO_ROUNDS)] ? $::env(ANTENNA_ECO_ROUNDS) : 3}]
set violations [check_antennas]
puts "antenna eco: $violations nets over the ratio before repair"
for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
  if {![repair_antennas]} {
    puts "antenna eco: round $round inserted no diode"
    break
  }
  detailed_route {*}$arguments
  set violations [check_antennas]
  puts "antenna eco: $violations nets over the ratio after round $round"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} {
  error "antenna eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
