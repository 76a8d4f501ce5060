# Buea-PFE abstract and pin list

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(VIEWS_DATABASE)
set handoff $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the notch from the floorplan's obstruction in the upper-right corner
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set notch_x ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [microns [$box xMin]]
    set notch_y [microns [$box yMin]]
  }
}
if {$notch_x eq ""} {
  error "no notch obstruction found in the floorplan"
}
puts "outline: $width x $height um, notch from ($notch_x, $notch_y)"

# Check that M9 holds nothing but the supply pins
# Signals are routed on M7 and below, and the grid's M9 straps are the block's supply pins, so
# the abstract can leave M9 open for the chip's straps. A strap that is not a pin would need
# its obstruction back.
set m9_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  incr m9_pins [llength $pin_boxes]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M9 Pad}} {
        continue
      }
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        error "[$net getName] has a [[$box getTechLayer] getName] shape at ([microns [$box xMin]], [microns [$box yMin]]) that is no pin"
      }
    }
  }
}
if {$m9_pins == 0} {
  error "no supply pin on M9"
}

# Write the abstract with each layer obstructed over the L only
# write_abstract_lef covers the bounding box on every occupied layer, the notch included, since
# the floorplan obstructs the notch on every layer. Each rectangle is clipped to the L, and M9
# and Pad, which hold only the supply pins, lose their obstruction.
file mkdir $handoff/logs
set unclipped $handoff/logs/buea_pfe_unclipped.lef
write_abstract_lef -bloat_occupied_layers $unclipped
set handle [open $unclipped]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_obstructions 0
set layer ""
set open_layers {M9 Pad}
set clipped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $open_layers} {
      continue
    }
  } elseif {$in_obstructions && [regexp {^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> lead x0 y0 x1 y1]} {
    if {$layer in $open_layers} {
      continue
    }
    if {$x1 > $notch_x && $y1 > $notch_y} {
      if {$y0 < $notch_y} {
        lappend kept [format "%s%.3f %.3f %.3f %.3f ;" $lead $x0 $y0 $x1 $notch_y]
      }
      if {$x0 < $notch_x} {
        lappend kept [format "%s%.3f %.3f %.3f %.3f ;" $lead $x0 [expr {max($y0, $notch_y)}] $notch_x $y1]
      }
      incr clipped
      continue
    }
  }
  lappend kept $line
}
set handle [open $handoff/buea_pfe.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "abstract: $clipped obstruction rectangles clipped to the L, none on $open_layers, $m9_pins M9 supply pins, saved $handoff/buea_pfe.lef"

# Sort every signal pin onto its edge
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == 0} {
    set edge west
    set along $y
  } elseif {[$box yMin] == 0} {
    set edge south
    set along $x
  } elseif {[microns [$box xMax]] == $notch_x && $y > $notch_y} {
    set edge notch_vertical
    set along $y
  } elseif {[microns [$box yMax]] == $notch_y && $x > $notch_x} {
    set edge notch_horizontal
    set along $x
  } else {
    error "pin [plain_name $bterm] at ($x, $y) lies on no edge of the L"
  }
  dict lappend edges $edge [list $along [plain_name $bterm] [string tolower [$bterm getIoType]] $layer $x $y]
}

# Write the pins of each edge in order
# West and notch vertical run from south to north, south and notch horizontal from west to east.
set handle [open $handoff/buea_pfe_pins.txt w]
puts $handle "# Buea-PFE signal pins by edge, from $::env(VIEWS_DATABASE) by flow/views_abstract.tcl"
puts $handle "# outline $width x $height um, notch from ($notch_x, $notch_y) to ($width, $height)"
puts $handle "# edge, position on the edge, port, direction, layer, pin centre x y (um)"
foreach edge {west south notch_vertical notch_horizontal} {
  if {![dict exists $edges $edge]} {
    error "no pin on the $edge edge"
  }
  set position 0
  foreach pin [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $pin along name direction layer x y
    puts $handle [format "%-16s %3d %-18s %-6s %s %8s %8s" $edge $position $name $direction $layer $x $y]
    incr position
  }
  puts "pins: [llength [dict get $edges $edge]] on the $edge edge"
}
close $handle
puts "saved $handoff/buea_pfe_pins.txt"
