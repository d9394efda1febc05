# Antenna repair
# The SRAM views carry gate areas on their inputs, so nets into the macros are repaired too.
# A 30% ratio margin leaves room for the detailed router's detours.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

source [file join [file dirname [info script]] supply_connect.tcl]
