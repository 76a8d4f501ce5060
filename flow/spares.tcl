# Buea-PFE spare cells

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Group contents, one list a row
# The flip-flops are plain DFFHQNx1, added after the scan swap so that the stitch never takes
# them. tie_site holds a decap in place of the group's tie pair until the tie repair has run.
set group_rows {
  {DFFHQNx1 DFFHQNx1 XOR2x1}
  {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND3x1}
  {NOR2x1 NOR3x1 AO21x1 OA21x2 tie_site}
}
set tie_site_master DECAPx2_ASAP7_75t_L
set group_pitch 19.0
set macro_clearance 3.0
set edge_clearance 5.0

proc master_of {kind} {
  global tie_site_master
  if {$kind eq "tie_site"} {
    set name $tie_site_master
  } else {
    set name ${kind}_ASAP7_75t_L
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Measure a group
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width 0
foreach kinds $group_rows {
  set width 0
  foreach kind $kinds {
    incr width [[master_of $kind] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Collect what a group must stay clear of
# Macros keep a margin for their PDN halo, collars and hold buffers, the core's edges keep one
# for the pin channels, and the notch and the taps already placed are avoided.
set core [$block getCoreArea]
set die [$block getDieArea]
set keep_out {}
foreach inst [register_file_macros] {
  set box [$inst getBBox]
  set margin [to_dbu $macro_clearance]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set margin [to_dbu $edge_clearance]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [$box xMax] [$box yMax]]
}
set placed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend placed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set inner [list [expr {[$core xMin] + [to_dbu $edge_clearance]}] [expr {[$core yMin] + [to_dbu $edge_clearance]}] \
  [expr {[$core xMax] - [to_dbu $edge_clearance]}] [expr {[$core yMax] - [to_dbu $edge_clearance]}]]

# Find the row that starts at y and spans x0 to x1
proc row_at {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# Lay out a group with its lower left corner at x y, on rows and sites, or give up
# The group slides east a site at a time past the taps in its rows.
proc group_layout {x y} {
  global group_rows group_width group_height row_height keep_out placed_cells inner
  set row0 [lindex [$::block getRows] 0]
  set row_y0 [[$row0 getBBox] yMin]
  set site_width [[$row0 getSite] getWidth]
  set y [expr {$row_y0 + int(ceil(($y - $row_y0) / double($row_height))) * $row_height}]
  set x [expr {[[$row0 getBBox] xMin] + int(ceil(($x - [[$row0 getBBox] xMin]) / double($site_width))) * $site_width}]
  for {set shift 0} {$shift < 40} {incr shift} {
    set x_try [expr {$x + $shift * $site_width}]
    set box [list $x_try $y [expr {$x_try + $group_width}] [expr {$y + $group_height}]]
    lassign $inner ix0 iy0 ix1 iy1
    if {[lindex $box 0] < $ix0 || [lindex $box 1] < $iy0 || [lindex $box 2] > $ix1 || [lindex $box 3] > $iy1} {
      return ""
    }
    set clear 1
    foreach area $keep_out {
      if {[overlaps $box $area]} {
        return ""
      }
    }
    foreach cell $placed_cells {
      if {[overlaps $box $cell]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set rows {}
    for {set index 0} {$index < [llength $group_rows]} {incr index} {
      set row [row_at [expr {$y + $index * $row_height}] $x_try [lindex $box 2]]
      if {$row eq ""} {
        set clear 0
        break
      }
      lappend rows $row
    }
    if {$clear} {
      return [list $x_try $y $rows]
    }
  }
  return ""
}

# Place the groups on a regular grid over the standard-cell area
set clock_net [[$block findBTerm clk] getNet]
set pitch [to_dbu $group_pitch]
set groups 0
set cells 0
set area 0.0
for {set grid_y [expr {[$core yMin] + $pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
  for {set grid_x [expr {[$core xMin] + $pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
    set layout [group_layout [expr {$grid_x - $group_width / 2}] [expr {$grid_y - $group_height / 2}]]
    if {$layout eq ""} {
      continue
    }
    lassign $layout x y rows
    foreach kinds $group_rows row $rows {
      set cell_x $x
      set counts {}
      foreach kind $kinds {
        dict incr counts $kind
        set name [format "spare_%02d_%s_%d" $groups [string tolower $kind] [expr {[dict get $counts $kind] - 1}]]
        set master [master_of $kind]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        if {[string match DFF* $kind]} {
          [$inst findITerm CLK] connect $clock_net
        }
        if {$kind ne "tie_site"} {
          incr cells
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        incr cell_x [$master getWidth]
      }
    }
    lappend placed_cells [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    incr groups
  }
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Keep repair off the spare gates
# Only the gates are marked: a flip-flop marked so stops the tree builder, and the marking must
# follow the supply connection, which skips marked cells.
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(?!dff|tie)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts [format "spare groups: %d, %.0f um apart, %d cells of %.1f um2 before ties" $groups $group_pitch $cells $area]
save_stage spares
