# experiment: setup repair on clean run A's base database timed as sign-off's func mode (scan_en held at 0)
# run from the project root, as the ECO stages are run (DATABASE_DIR holds 6_final.odb, .sdc and .spef):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=OTHER_FOLDER FLOW_VARIANT=exp \
#     DONT_USE_CELLS="(the Makefile's DONT_USE_REPAIR)" ECO_SOURCE=DATABASE_DIR RUN_SCRIPT=runs/scripts/THIS_FILE \
#     RUN_LOG_NAME_STEM=exp run
source eco/load_routed.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports scan_en]
proc ws {title} {
  puts [format "%s: setup slow %.1f ps, hold fast %.1f ps, setup violations (margin) %d" $title \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::endpoint_violation_count max]]
}
ws before
report_checks -path_delay max -corner slow -group_path_count 3 -format end
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 20 -hold_margin 8 -verbose
ws after
report_checks -path_delay max -corner slow -group_path_count 5 -format end
