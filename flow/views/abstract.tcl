read_db $::env(DATABASE)
set block [ord::get_db_block]
set lef $::env(VIEWS_DIR)/[$block getName].lef

# supply pins
# the top's grid joins the block on its M9 straps, so M9 may hold nothing but supply pins
set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend pin_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $pin_shapes} {
        error "M9 shape $shape of [$net getName] is no supply pin"
      }
    }
  }
}
if {[llength $pin_shapes] == 0} {
  error "no supply pin on M9"
}

write_abstract_lef -bloat_occupied_layers $lef

# M9 opened
# each used layer is covered over the whole block, but the M9 cover is taken off, so that the top's M9 straps and
# Pad vias land on the supply pins without entering an obstruction. M8 and below stay closed.
set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "no obstruction in $lef"
}
set obstructions [string range $text $start end]
set count [regsub {\n\s*LAYER M9 ;\n(\s*RECT[^\n]*\n)+} $obstructions "\n" obstructions]
if {$count != 1} {
  error "expected one M9 obstruction in $lef, found $count"
}
set file [open $lef w]
puts -nonewline $file [string range $text 0 $start-1]$obstructions
close $file
