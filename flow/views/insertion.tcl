source [file dirname [info script]]/libraries.tcl
set corner $::env(CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]

# one corner a session
read_libraries $process
read_memories
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# mean insertion at the registers
set file [open $::env(VIEWS_DIR)/insertion_$corner.txt w]
foreach clock {core_clk axi_clk} {
  set mean [mean_clock_arrival $clock]
  puts $file [format "%s %s mean insertion %.1f ps" $process $clock $mean]
}
close $file
