# the SRAM clock pins' extra hold uncertainty (flow/cts.tcl) served the repairs up to here
set sram_hold_pins [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "lib_pin_name==clk"]
if {[llength $sram_hold_pins] != 10} {
  error "expected the clock pins of ten SRAMs, found [llength $sram_hold_pins]"
}
unset_clock_uncertainty -hold $sram_hold_pins

# results at global route
source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
  puts "corner $corner"
  puts "setup: worst [sta::worst_slack -max -corner $corner] total [sta::total_negative_slack -max -corner $corner]"
  puts "hold: worst [sta::worst_slack -min -corner $corner] total [sta::total_negative_slack -min -corner $corner]"
  puts "mean insertion: core_clk [mean_clock_arrival core_clk $corner] axi_clk [mean_clock_arrival axi_clk $corner]"
}
report_clock_skew
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"
