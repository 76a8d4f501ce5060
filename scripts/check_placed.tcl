# Buea-PFE floorplan and scan checks

set failures 0
set target_utilization 53.0
# One 2.16 um step of the outline's height moves utilization by about 0.8 point.
set utilization_tolerance 0.8
set slvt_limit 28.0
set chain_count 12
set chain_spread_limit 5.0
set top_signal_layer M7
set pin_order_document doc/spec/floorplan.rst

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Run one check; a check that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Strict overlap of two rectangles given as {x0 y0 x1 y1}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "checking $::env(CHECK_DB)"
suppress_message PSM 39
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the outline
# The die is the L of a W x H box; the core is the same L inset by a margin on every side.
# Corners of a polygon, without repeated or collinear points
proc polygon_points {polygon} {
  set points {}
  set vertices [$polygon getPoints]
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [list [[$vertices get $i] getX] [[$vertices get $i] getY]]
    if {$point ne [lindex $points end] && $point ne [lindex $points 0]} {
      lappend points $point
    }
  }
  set corners {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($x1 - $x0) * ($y2 - $y1) != ($y1 - $y0) * ($x2 - $x1)} {
      lappend corners [list $x1 $y1]
    }
  }
  return $corners
}

proc polygon_area {points} {
  set twice 0.0
  foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set twice [expr {$twice + [microns [lindex $this 0]] * [microns [lindex $next 1]] - [microns [lindex $next 0]] * [microns [lindex $this 1]]}]
  }
  return [expr {abs($twice) / 2}]
}

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {round(0.6 * $width)}]
set notch_y [expr {round(0.5 * $height)}]
set notch [list $notch_x $notch_y $width $height]
set core_points [polygon_points [$block getCoreAreaPolygon]]
set margin [tcl::mathfunc::min {*}[lmap point $core_points {lindex $point 0}]]
set core_area [polygon_area $core_points]

proc l_shape {x0 y0 x1 y1 notch_x notch_y} {
  return [lsort [list [list $x0 $y0] [list $x1 $y0] [list $x1 $notch_y] [list $notch_x $notch_y] [list $notch_x $y1] [list $x0 $y1]]]
}

check outline {
  set die_ok [expr {[lsort [polygon_points [$block getDieAreaPolygon]]] eq [l_shape 0 0 $width $height $notch_x $notch_y]}]
  set core_ok [expr {[lsort $core_points] eq [l_shape $margin $margin [expr {$width - $margin}] [expr {$height - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}]]}]
  result outline [expr {$die_ok && $core_ok && $width == 2 * $height && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %s L in a %.2f x %.2f um box, notch from (%.2f, %.2f); core %s L inset %.2f um, %.1f um2" \
      [expr {$die_ok ? "is an" : "is not an"}] [microns $width] [microns $height] [microns $notch_x] [microns $notch_y] \
      [expr {$core_ok ? "is an" : "is not an"}] [microns $margin] $core_area]
}

# Utilization over the core L
# Filler cells are left out, so a filled database reads as the placed one. A routed database is
# held to the target. Before routing, the repair, tree and hold buffers are still to come, so the
# figure may lie below the target by the flow's growth allowance on the cells placed so far.
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  set high [expr {$target_utilization + $utilization_tolerance}]
  if {$routed} {
    set low [expr {$target_utilization - $utilization_tolerance}]
    set stage routed
  } else {
    set low [expr {$high - 2 * $utilization_tolerance - 100 * $::env(FLOW_GROWTH) * $cell_area / $core_area}]
    set stage "before routing"
  }
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% %s (cells and taps %.1f um2, macros %.1f um2), limits %.1f%% to %.1f%%" \
      $utilization $stage $cell_area $macro_area $low $high]
}

# Notch keep-out
check notch {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [rect [$inst getBBox]] $notch]} {
      lappend intruders "cell [plain_name $inst]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [rect [$row getBBox]] $notch]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [rect $box] $notch]} {
          lappend intruders "pin [plain_name $bterm]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps [rect $box] $notch]} {
          lappend intruders "supply wire of [$net getName]"
        }
      }
    }
  }
  # Signal wires are not read here: this OpenROAD gives a routed wire's extent only as a type that
  # Tcl cannot open. The obstruction on every routing and cut layer, checked below, keeps the
  # router out of the notch, and sign-off's routing check reports any wire on an obstruction.
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[rect $box] eq $notch} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked_layers} {
      lappend open_layers [$layer getName]
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[rect [$blockage getBBox]] eq $notch} {
      set placement_blocked 1
    }
  }
  result notch [expr {[llength $intruders] == 0 && [llength $open_layers] == 0 && $placement_blocked}] \
    [format "%d objects inside, layers without an obstruction: %s, placement blockage: %s" \
      [llength $intruders] [expr {[llength $open_layers] ? $open_layers : "none"}] [expr {$placement_blocked ? "yes" : "no"}]]
  foreach intruder [lrange $intruders 0 9] {
    puts "  in the notch: $intruder"
  }
}

# Pin sides and order, against the lists in the floorplan document
proc expand_pins {items} {
  set names {}
  foreach item $items {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  return $names
}

check pins {
  set document [open $pin_order_document]
  set text [read $document]
  close $document
  set edges {}
  foreach {match edge layer} [regexp -all -inline {\n([A-Za-z ]+) edge, (M\d), [a-z ]+:\n} $text] {
    set start [expr {[string first $match $text] + [string length $match]}]
    set paragraph [lindex [regexp -inline {^\n((?:[ ]+\S[^\n]*\n)+)} [string range $text $start end]] 1]
    set items [regexp -all -inline {``([^`]+)``} $paragraph]
    set names {}
    foreach {quoted name} $items {
      lappend names $name
    }
    dict set edges [string tolower $edge] [list $layer [expand_pins $names]]
  }
  if {[dict size $edges] != 4} {
    error "found [dict size $edges] edge lists in $pin_order_document, expected 4"
  }
  set placed_count 0
  foreach edge {west south {notch vertical} {notch horizontal}} {
    if {![dict exists $edges $edge]} {
      error "no list for the $edge edge"
    }
    lassign [dict get $edges $edge] layer names
    set found {}
    set misplaced {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
        lappend misplaced "$name (no single pin)"
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      switch $edge {
        west { set on_edge [expr {[$box xMin] == 0}]; set along [$box yMin] }
        south { set on_edge [expr {[$box yMin] == 0}]; set along [$box xMin] }
        {notch vertical} { set on_edge [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}]; set along [$box yMin] }
        {notch horizontal} { set on_edge [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}]; set along [$box xMin] }
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
        lappend misplaced "$name (not on the $edge edge in $layer)"
      }
      lappend found [list $along $name]
      incr placed_count
    }
    set order_ok [expr {[lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}] eq $names}]
    result "pins $edge" [expr {[llength $misplaced] == 0 && $order_ok}] \
      "[llength $names] pins in $layer, order [expr {$order_ok ? "as listed" : "differs from the list"}][expr {[llength $misplaced] ? ", [lrange $misplaced 0 4]" : ""}]"
  }
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr port_count
    }
  }
  result "pins listed" [expr {$placed_count == $port_count}] "$placed_count of $port_count ports on the lists"
}

# Macros: orientation, grid, edge and overlap
check macros {
  set site_width 54
  set row_height 270
  set grid [$tech getManufacturingGrid]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    set on_x [expr {[$box xMin] % $site_width == 0 || [$box xMax] % $site_width == 0}]
    set on_y [expr {[$box yMin] % $row_height == 0 || [$box yMax] % $row_height == 0}]
    if {!$on_x || !$on_y || [$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name off the placement grid"
    }
    set inside [expr {[$box xMin] >= $margin && [$box yMin] >= $margin && [$box yMax] <= $height - $margin}]
    set in_lower [expr {$inside && [$box xMax] <= $width - $margin && [$box yMax] <= $notch_y - $margin}]
    set in_upper [expr {$inside && [$box xMax] <= $notch_x - $margin}]
    if {!$in_lower && !$in_upper} {
      lappend problems "$name outside the core"
    }
    if {[$box yMin] != $margin && [$box yMax] != $height - $margin} {
      lappend problems "$name not flush with the south or north edge of the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      if {[overlaps [rect [[lindex $macros $i] getBBox]] [rect [[lindex $macros $j] getBBox]]]} {
        lappend problems "[plain_name [lindex $macros $i]] overlaps [plain_name [lindex $macros $j]]"
      }
    }
  }
  result macros [expr {[llength $macros] == 20 && [llength $problems] == 0}] \
    "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 4]"
}

# Supplies: every cell and macro on VDD and VSS, and each net a connected grid
check supplies {
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result "supply pins" [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected [lrange $unconnected 0 4]"
  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result "grid $net" $ok [expr {$ok ? "connected" : $message}]
  }
}

# Routing layers in the flow settings
check layers {
  set problems {}
  foreach setting {FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS} {
    if {![regexp {^M(\d)-M(\d)$} $::env($setting) -> bottom top]} {
      error "$setting is '$::env($setting)'"
    }
    if {$bottom < 1 || $top > [string range $top_signal_layer 1 end]} {
      lappend problems "$setting $::env($setting)"
    }
  }
  # The routed wires' layers are sign-off's routing check (top_layer), so only the settings are read.
  result layers [expr {[llength $problems] == 0}] \
    "signals $::env(FLOW_SIGNAL_LAYERS), clocks $::env(FLOW_CLOCK_LAYERS), top allowed $top_signal_layer [lrange $problems 0 4]"
}

# SLVT share
check slvt {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  result slvt [expr {$share <= $slvt_limit}] [format "%d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $slvt_limit]
}

# Scan chains, traced through the netlist
# Repair may put buffers or inverters on a chain's nets, so the trace passes through them.
proc chain_loads {net} {
  set loads {}
  set inversions {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set flip [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $loads
}

proc reaches_port {net name} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[plain_name $bterm] eq $name} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

check chains {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set problems {}
  set visited 0
  set described {}
  set description [open $::env(FLOW_DIR)/scan_chains.txt]
  foreach line [split [read $description] "\n"] {
    if {[regexp {^chain (\d+) (\d+) } $line -> index length]} {
      dict set described $index $length
    }
  }
  close $description
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] drives nothing"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set last [lindex $loads 0 0]
      set net [[$last findITerm QN] getNet]
      incr length
      if {$length > $scan_flops} {
        lappend problems "chain $chain loops"
        break
      }
    }
    if {$length == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
      lappend problems "chain $chain does not end on scan_out\[$chain\]"
    }
    if {$last ne "" && [string match -nocase *sync* [plain_name $last]]} {
      lappend problems "chain $chain ends on a synchronizer flop"
    }
    if {![dict exists $described $chain] || [dict get $described $chain] != $length} {
      lappend problems "chain $chain has $length flops, its description says [expr {[dict exists $described $chain] ? [dict get $described $chain] : "nothing"}]"
    }
    lappend lengths $length
    incr visited $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  if {$visited != $scan_flops} {
    lappend problems "$visited of $scan_flops scan flops on chains"
  }
  result chains [expr {[llength $problems] == 0 && $spread <= $chain_spread_limit}] \
    [format "%d chains of %d to %d flops (spread %.1f%%, limit %.0f%%), %d scan flops %s" \
      $chain_count $shortest $longest $spread $chain_spread_limit $scan_flops [lrange $problems 0 4]]
}

# Spare cell groups: contents, places, ties and clocks
# Each group keeps its cells as the spare stage placed them, every input on the group's own tie
# pair or, for a flip-flop's CLK, on the clock tree, and every output open. The figure is the
# largest distance from a standard cell to the nearest group's centre.
set spare_contents {AO21x1 1 BUFx2 2 DFFHQNx1 2 INVx2 2 NAND2x1 1 NAND3x1 1 NOR2x1 1 NOR3x1 1 OA21x2 1 TIEHIx1 1 TIELOx1 1 XOR2x1 1}
check spares {
  set problems {}
  set groups {}
  set clock_port_net [[$block findBTerm clk] getNet]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict lappend groups $group $inst
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {![string match DFF* $master] && ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not kept from repair"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && ![string match TIE* $master]} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend problems "[$inst getName]/$pin drives a load"
        }
      } elseif {$pin eq "CLK"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$net ne $clock_port_net && ($driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [$net getSigType] ne "CLOCK")} {
          lappend problems "[$inst getName]/CLK is not on the clk tree"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![regexp "^spare_${group}_(high|low)\$" [$net getName]]} {
          lappend problems "[$inst getName]/$pin is not on its group's tie"
        }
      }
    }
  }
  set cells 0
  set area 0.0
  set centres {}
  dict for {group insts} $groups {
    set found {}
    set x 0.0
    set y 0.0
    foreach inst $insts {
      regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {} kind
      dict incr found $kind
      set box [$inst getBBox]
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      if {![string match TIE* $kind]} {
        incr cells
      }
    }
    if {[lsort -stride 2 [dict get [dict create {*}$found]]] ne [lsort -stride 2 $spare_contents]} {
      lappend problems "group $group holds [lsort -stride 2 $found]"
    }
    lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }
  if {[dict size $groups] == 0} {
    lappend problems "no spare group"
  }
  set farthest 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach centre $centres {
      lassign $centre gx gy
      set nearest [expr {min($nearest, hypot($cx - $gx, $cy - $gy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  result spares [expr {[llength $problems] == 0}] \
    [format "%d groups, %d spare cells and %d ties in %.1f um2, farthest cell %.1f um from a group %s" \
      [dict size $groups] $cells [expr {2 * [dict size $groups]}] $area [microns $farthest] [lrange $problems 0 4]]
}

if {$failures > 0} {
  puts "checks: $failures failed"
  exit 1
}
puts "checks: all passed"
