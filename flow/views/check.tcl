source [file dirname [info script]]/libraries.tcl
set views $::env(VIEWS_DIR)
set name icd_engine
set failures {}

# netlist ports
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_folder/fakeram_256x64.lef
read_lef $lef_folder/fakeram7_64x256.lef
read_libraries SS
read_memories
read_verilog $views/$name.v
link_design $name
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "netlist: [dict size $ports] ports"

# abstract
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
set pins {}
set layers {}
set extent {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  set kind [expr {$type in {POWER GROUND} ? "supply" : "signal"}]
  if {$kind eq "signal"} {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers "$kind $layer"
      if {($kind eq "signal" && $layer ni {M5 M7}) || ($kind eq "supply" && $layer ne "M9")} {
        lappend failures "abstract: $kind pin [$mterm getName] on $layer"
      }
      lassign $extent x0 y0 x1 y1
      if {$extent eq ""} {
        set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lassign $extent x0 y0 x1 y1
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend covered $layer
  }
  if {$layer eq "M9"} {
    lappend failures "abstract: obstruction on M9"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $covered} {
    lappend failures "abstract: $layer is not covered over the whole block"
  }
}
if {[lsort -stride 2 -index 0 $pins] ne [lsort -stride 2 -index 0 $ports]} {
  lappend failures "abstract: signal pins differ from the netlist's ports"
}
puts "abstract: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [dict size $pins] signal pins"
dict for {key count} $layers {
  puts "  $key: $count shapes"
}
puts "  covered on $covered"

# timing models
foreach corner {ss tt ff} {
  set lib $views/${name}_$corner.lib
  read_liberty $lib
  set model_pins {}
  foreach pin [get_lib_pins ${name}_$corner/$name/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_full_name $pin] [get_property $pin direction]
    }
  }
  if {[lsort -stride 2 -index 0 $model_pins] ne [lsort -stride 2 -index 0 $ports]} {
    lappend failures "$corner model: pins differ from the netlist's ports"
  }

  # clock-to-output arcs, first entry of each table at the smallest load
  set file [open $lib]
  set text [read $file]
  close $file
  set arcs($corner) {}
  foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
    set pin [string range $chunk 0 [string first "\")" $chunk]-1]
    if {[regexp {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^,"]*)} \
           $chunk -> index value]} {
      dict set arcs($corner) $pin [list [lindex [split $index ,] 0] $value]
    }
  }
  puts "$corner model: [dict size $model_pins] pins, [dict size $arcs($corner)] clock-to-output arcs"
}
set slowest ""
foreach faster {tt ff} slower {ss tt} {
  set wrong {}
  dict for {pin arc} $arcs($slower) {
    if {![dict exists $arcs($faster) $pin]} {
      lappend wrong $pin
      continue
    }
    lassign [dict get $arcs($faster) $pin] load delay
    if {$load != [lindex $arc 0] || $delay >= [lindex $arc 1]} {
      lappend wrong $pin
    }
  }
  if {[llength $wrong] || [dict size $arcs($faster)] != [dict size $arcs($slower)]} {
    lappend failures "$faster model: [llength $wrong] clock-to-output arcs missing or not faster than at $slower ([lindex $wrong 0] ...)"
  }
}
dict for {pin arc} $arcs(ss) {
  if {$slowest eq "" || [lindex $arc 1] > [lindex [dict get $arcs(ss) $slowest] 1]} {
    set slowest $pin
  }
}
if {$slowest ne ""} {
  puts "slowest clock-to-output arc, $slowest rising at [lindex [dict get $arcs(ss) $slowest] 0] fF:"
  foreach corner {ss tt ff} {
    if {[dict exists $arcs($corner) $slowest]} {
      puts "  $corner [lindex [dict get $arcs($corner) $slowest] 1] ps"
    }
  }
} else {
  lappend failures "ss model: no clock-to-output arc"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] view checks failed"
}
puts "views pass"
