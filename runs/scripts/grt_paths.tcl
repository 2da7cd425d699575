# experiment: the 20 worst setup endpoints at the slow corner on the global route, or with PATHS_STAGE=place on
# the placed database with ideal clocks, the worst paths from the column buffers into the record copies, and where
# each lane's named cells lie
# the guides file gives no parasitics (GRT-0008), so the stage's database is routed again in the session
# run from the project root with the flow's Makefile, FLOW_VARIANT=base and the build's WORK_HOME:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=BUILD/icd_engine RUN_SCRIPT=THIS_FILE \
#     RUN_LOG_NAME_STEM=grt_paths run
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
if {[info exists ::env(PATHS_STAGE)] && $::env(PATHS_STAGE) eq "place"} {
  read_db $::env(RESULTS_DIR)/3_place.odb
  read_sdc $::env(RESULTS_DIR)/3_place.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports scan_en]

puts [format "worst setup slow %.2f ps, violations %d" [sta::worst_slack -max -corner slow] \
  [sta::endpoint_violation_count max]]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%8.2f %-60s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# column buffer read words into each lane's record copy
foreach buffer {0 1} {
  set ram [get_cells "u_column_store.gen_buffer\\\[$buffer\\\].u_buffer.u_ram"]
  foreach copy {0 1} {
    set flops {}
    foreach flop [get_cells u_sweep_sequencer.replay_records*] {
      regexp {replay_records\[(\d+)\]} [get_full_name $flop] -> bit
      if {$bit / 128 == $copy} {
        lappend flops $flop
      }
    }
    if {[llength $flops] == 0 || [llength $ram] != 1} {
      error "no record copy $copy or column buffer $buffer"
    }
    set path [find_timing_paths -path_delay max -corner slow -from $ram -to $flops]
    puts [format "column buffer %d to record copy %d: %d flops, worst setup %.2f ps" $buffer $copy [llength $flops] \
      [get_property $path slack]]
  }
}

# lane spread
set block [ord::get_db_block]
foreach lane {0 1} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "gen_lane\\\[$lane\\\].*" [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [expr {[$box xMin] / 1000.0}]
      lappend ys [expr {[$box yMin] / 1000.0}]
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set n [llength $xs]
  if {$n == 0} {
    error "no named cells of lane $lane"
  }
  puts [format "lane %d: %d named cells, x 10/50/90%% %.1f %.1f %.1f, y %.1f %.1f %.1f" $lane $n \
    [lindex $xs [expr {$n / 10}]] [lindex $xs [expr {$n / 2}]] [lindex $xs [expr {9 * $n / 10}]] \
    [lindex $ys [expr {$n / 10}]] [lindex $ys [expr {$n / 2}]] [lindex $ys [expr {9 * $n / 10}]]]
  set registers {}
  foreach cell [get_cells gen_lane*] {
    if {[string match "gen_lane\\\[$lane\\\].*" [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  foreach {direction side} {-to into -from "out of"} {
    set path [find_timing_paths -path_delay max -corner slow $direction $registers]
    puts [format "lane %d: worst setup %s its registers %.2f ps, %s to %s" $lane $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -corner slow -format full -fields {fanout cap slew}
