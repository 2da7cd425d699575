set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set timing_corners [list $corner]
set timing_odb $::env(TIMING_SOURCE)/6_final.odb
set timing_spef $::env(TIMING_SOURCE)/6_final.spef
set timing_sdc $::env(TIMING_SDC)
source [file dirname [info script]]/load_extracted.tcl

# paths and limits
set stem $::env(REPORTS_DIR)/6_2_fresh_timing_${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > ${stem}_hold.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end >> ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end >> ${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > ${stem}_limits.rpt

puts [format "fresh timing %s %s: setup %.2f ps, hold %.2f ps, setup violations %d, hold violations %d,\
  slew violations %d, capacitance violations %d" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
