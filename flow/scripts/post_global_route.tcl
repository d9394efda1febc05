# Antenna repair
# The SRAM views carry gate areas on their inputs, so nets into the macros are repaired too.
# A 30% ratio margin leaves room for the detailed router's detours.
# Each round routes the nets that its diodes changed again. On a route with overflow left, the
# router spent its extra passes on them without end (runs/route_2.rst), so the rounds keep the
# overflow and take one extra pass each.
grt::set_congestion_iterations 1
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

source [file join [file dirname [info script]] supply_connect.tcl]
