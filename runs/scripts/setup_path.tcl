# experiment: the worst sign-off setup path of clean run A, read on a database loaded as the ECO stages load it
# run from the project root, as the ECO stages are run (DATABASE_DIR holds 6_final.odb, .sdc and .spef):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=OTHER_FOLDER FLOW_VARIANT=exp \
#     DONT_USE_CELLS="(the Makefile's DONT_USE_REPAIR)" ECO_SOURCE=DATABASE_DIR RUN_SCRIPT=runs/scripts/THIS_FILE \
#     RUN_LOG_NAME_STEM=exp run
source eco/load_routed.tcl
set_case_analysis 0 [get_ports scan_en]
puts [format "worst setup slow %.2f ps" [sta::worst_slack -max -corner slow]]
report_checks -path_delay max -corner slow -to {gen_lane[2].u_lane.gen_view[1].slice_3[17]$_DFF_P_/D} -format full -fields {fanout cap slew}
