source [file dirname [info script]]/libraries.tcl
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set name icd_engine

read_libraries SS
read_memories
read_verilog $views/$name.v
link_design $name

# read back
set sdc $views/${name}_$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "$sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $log line]} {
  error "$sdc: $line"
}
puts "$sdc: clocks [lmap clock [all_clocks] {get_full_name $clock}], [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# written again unchanged
set file [file tempfile copy]
close $file
write_sdc -no_timestamp $copy
set file [open $sdc]
set original [read $file]
close $file
set file [open $copy]
set again [read $file]
close $file
file delete $copy
if {$again ne $original} {
  error "$sdc changes when it is read and written again"
}
puts "$sdc reads back unchanged"
