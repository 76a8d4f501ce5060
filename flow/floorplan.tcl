# Buea-PFE floorplan

source $::env(FLOW_SCRIPTS)/load.tcl
read_libraries
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# Add the cells of the threshold voltages that repair may use beyond those of synthesis
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT {}} $vt]
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$tag] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# Drop the buffers that synthesis inserted, so that repair buffers from scratch
remove_buffers
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# Size the outline
# The die is the L: a W x H box with W = 2H and the notch from (0.6W, 0.5H) to (W, H). The core
# is the same L inset by a margin, so that the rails along its edges keep their vias, and its
# area is 1.6 H^2 - 6 m H + 4 m^2. Cell area grows by the scan swap (counted exactly) and by
# repair, tree and hold buffers (an allowance). Taps are estimated at one each 25 um of row and
# two end caps a row.
set target_utilization 0.53
set growth_allowance $::env(FLOW_GROWTH)
set margin 2.16
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set grown_area [expr {$cell_area * (1 + $growth_allowance) + $scan_area}]

proc height_for {area} {
  global margin
  set b [expr {6 * $margin}]
  return [expr {($b + sqrt($b * $b - 6.4 * (4 * $margin * $margin - $area))) / 3.2}]
}

set height [height_for [expr {($grown_area + $macro_area) / $target_utilization}]]
set tap_estimate [expr {$height / $row_height / 2 * ((2 + 2 * $height / 25) + (2 + 1.2 * $height / 25)) * $tap_area}]
set height [height_for [expr {($grown_area + $macro_area + $tap_estimate) / $target_utilization}]]

# Round H to 2.16 um, so that both arms hold whole rows and the macros on the north edge keep
# their M4 pins on track.
set height_step 2.16
set height [expr {round($height / $height_step) * $height_step}]
if {$::env(FLOW_FLOOR_HEIGHT) ne ""} {
  puts "outline fixed at H = $::env(FLOW_FLOOR_HEIGHT) um (derived $height um)"
  set height $::env(FLOW_FLOOR_HEIGHT)
}
set width [expr {2 * $height}]
set notch_x [expr {0.6 * $width}]
set notch_y [expr {0.5 * $height}]
set core_area [expr {1.6 * $height * $height - 6 * $margin * $height + 4 * $margin * $margin}]
puts [format "netlist: %d cells of %.1f um2, %d flops (scan swap +%.1f um2), macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $flop_count $scan_area $macro_area]
puts [format "outline: H %.2f W %.2f notch from (%.2f, %.2f), box %.1f um2, L %.1f um2, core %.1f um2" \
  $height $width $notch_x $notch_y [expr {$width * $height}] [expr {1.6 * $height * $height}] $core_area]
puts [format "planned utilization %.1f%% (cells +%.0f%%, scan, taps about %.0f um2)" \
  [expr {100 * ($grown_area + $macro_area + $tap_estimate) / $core_area}] [expr {100 * $growth_allowance}] $tap_estimate]

# Create the L-shaped die and core
# Corners run counterclockwise from the origin; the notch is the upper right.
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set low [expr {$margin}]
set core [list $low $low [expr {$width - $low}] $low [expr {$width - $low}] [expr {$notch_y - $low}] \
  [expr {$notch_x - $low}] [expr {$notch_y - $low}] [expr {$notch_x - $low}] [expr {$height - $low}] \
  $low [expr {$height - $low}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Keep the notch empty
# Rows already stop at the notch. A placement blockage and an obstruction on every routing and
# cut layer keep cells, wires and vias out, because the DRAM-cache controller sits there.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Place macros
# A way is a tag macro (MY, pins east) and a statistics macro (R0, pins west) facing each other
# across a channel for the compare, gating, collars and hold buffers. Ways stand back to back
# where no pins face.
set macro_width 8.36
set macro_height 33.6
set channel 10.8
set way_gap 2.16
set corner_gap 5.4

proc grid_down {value} {
  return [expr {floor($value / 0.054 + 1e-6) * 0.054}]
}

proc grid_up {value} {
  return [expr {ceil($value / 0.054 - 1e-6) * 0.054}]
}

proc place_register_file {path x y orientation} {
  set inst ""
  foreach candidate [register_file_macros] {
    if {[plain_name $candidate] eq "$path.u_macro"} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "no register file macro under $path"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-28s %-2s at (%.3f, %.3f)" $path $orientation $x $y]
}

# Place one way with its statistics macro's east edge at x_east.
proc place_way {way x_east y} {
  global macro_width channel
  set stat_x [expr {$x_east - $macro_width}]
  set tag_x [grid_down [expr {$stat_x - $channel - $macro_width}]]
  place_register_file "u_stream.g_way\[$way\].u_tag" $tag_x $y MY
  place_register_file "u_stream.g_way\[$way\].u_stat" $stat_x $y R0
  return $tag_x
}

# Upper row: ways 0 to 3 along the north edge, westward from the notch
puts "stream ways, upper arm"
set upper_y [expr {$height - $margin - $macro_height}]
set x_east [grid_down [expr {$notch_x - $margin - $corner_gap}]]
foreach way {0 1 2 3} {
  set x_west [place_way $way $x_east $upper_y]
  set x_east [grid_down [expr {$x_west - $way_gap}]]
}

# Lower row: ways 4 to 7 along the south edge, westward from the east edge under the notch
puts "stream ways, lower arm"
set x_east [expr {$width - $margin}]
foreach way {4 5 6 7} {
  set x_east [grid_down [expr {[place_way $way $x_east $margin] - $way_gap}]]
}
set stream_west [expr {$x_east + $way_gap}]

# Dedupe row: two facing pairs on the south edge, west of the stream row
# Their west end leaves room for the issue queue and the completion path next to the west pins.
puts "dedupe ways"
set dedupe_west [grid_down [expr {0.06 * $width}]]
set x $dedupe_west
foreach pair {{0 1} {2 3}} {
  lassign $pair left right
  place_register_file "u_dedupe.g_way\[$left\].u_ram" $x $margin MY
  set x [grid_up [expr {$x + $macro_width + $channel}]]
  place_register_file "u_dedupe.g_way\[$right\].u_ram" $x $margin R0
  set x [grid_up [expr {$x + $macro_width + $way_gap}]]
}
set dedupe_east [expr {$x - $way_gap}]

# Stop on a macro that misses its arm or overlaps another
if {[llength [register_file_macros]] != 20} {
  error "expected 20 register file macros, found [llength [register_file_macros]]"
}
if {$stream_west < $dedupe_east + 20} {
  error "the macro rows do not fit the outline"
}
foreach inst [register_file_macros] {
  set box [$inst getBBox]
  set upper [expr {[$box yMax] > round(($notch_y - $margin) * $dbu)}]
  if {[$box xMin] < round($margin * $dbu) || ($upper && [$box xMax] > round(($notch_x - $margin) * $dbu))
      || [$box xMax] > round(($width - $margin) * $dbu)} {
    error "[plain_name $inst] lies outside the L"
  }
}

# Insert taps
# Rows within the halo of a macro are cut. Short rows beside the macros keep a tap each.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place pins
# Each list runs along its edge in the order written: west to east on horizontal edges, south
# to north on vertical ones. Horizontal edges take M5 pins and vertical edges M4 pins, on track.
proc bits {name high} {
  set names {}
  for {set i 0} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set west_pins [concat \
  cpl_valid [bits cpl_channel 3] [bits cpl_page 39] \
  pf_valid pf_ready [bits pf_channel 3] [bits pf_priority 3] [bits pf_page 39]]

set south_pins [concat \
  [bits scan_in 11] [bits scan_out 11] test_mode scan_en \
  bist_mode bist_start bist_done bist_fail \
  axi_awvalid axi_awready [bits axi_awaddr 11] \
  axi_wvalid axi_wready [bits axi_wstrb 3] [bits axi_wdata 31] \
  axi_bvalid axi_bready [bits axi_bresp 1] \
  clk rst_n axi_clk_phase \
  axi_arvalid axi_arready [bits axi_araddr 11] \
  axi_rvalid axi_rready [bits axi_rresp 1] [bits axi_rdata 31]]

set notch_vertical_pins [concat \
  host_rd_valid host_rd_ready host_rd_hit [bits host_rd_addr 45] [bits host_rd_tag 16]]

set notch_horizontal_pins [concat \
  fb_valid [bits fb_status 1] [bits fb_page 39]]

set pin_depth 0.240
set pin_pitch 0.336

# Put the pins of one edge in order, each centred on the first track at or after its position.
# side is the direction from the edge into the core.
proc place_edge_pins {pins layer_name edge_at start pitch side} {
  global pin_depth
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDefUnits]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {round($pin_depth * $dbu)}]
  set edge [expr {round($edge_at * $dbu)}]
  if {$side in {north south}} {
    set grid [$block findTrackGrid $layer]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set track_pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set grid [$block findTrackGrid $layer]
    set origin [lindex [$grid getGridPatternY 0] 0]
    set track_pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set position $start
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set raw [expr {round($position * $dbu)}]
    set centre [expr {$origin + int(ceil(($raw - $origin) / double($track_pitch))) * $track_pitch}]
    set bpin [odb::dbBPin_create $bterm]
    switch $side {
      north { odb::dbBox_create $bpin $layer [expr {$centre - $half}] $edge [expr {$centre + $half}] [expr {$edge + $depth}] }
      south { odb::dbBox_create $bpin $layer [expr {$centre - $half}] [expr {$edge - $depth}] [expr {$centre + $half}] $edge }
      east  { odb::dbBox_create $bpin $layer $edge [expr {$centre - $half}] [expr {$edge + $depth}] [expr {$centre + $half}] }
      west  { odb::dbBox_create $bpin $layer [expr {$edge - $depth}] [expr {$centre - $half}] $edge [expr {$centre + $half}] }
    }
    $bpin setPlacementStatus FIRM
    set position [expr {$position + $pitch}]
  }
  return $position
}

# West edge: fill requests and completions, beside the dedupe row and issue queue
set west_span [expr {[llength $west_pins] * $pin_pitch}]
place_edge_pins $west_pins M4 0 [expr {0.25 * $height - $west_span / 2}] $pin_pitch east

# South edge: centred on the gap between the dedupe and stream rows, clock in the middle
set south_span [expr {[llength $south_pins] * $pin_pitch}]
set south_start [expr {($dedupe_east + $stream_west - $south_span) / 2}]
if {$south_start < $dedupe_east + 1 || $south_start + $south_span > $stream_west - 1} {
  error "south pins do not fit between the dedupe and stream rows"
}
place_edge_pins $south_pins M5 0 $south_start $pin_pitch north

# Notch edges: host reads up the vertical edge and feedback along the horizontal one, from the corner
place_edge_pins $notch_vertical_pins M4 $notch_x [expr {$notch_y + 1.0}] $pin_pitch west
place_edge_pins $notch_horizontal_pins M5 $notch_y [expr {$notch_x + 1.0}] $pin_pitch south

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# Report the floorplan figures
set tap_total 0.0
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_total [expr {$tap_total + [master_area [$inst getMaster]]}]
    incr tap_count
  }
}
puts [format "taps: %d, %.1f um2; rows: %d" $tap_count $tap_total [llength [$block getRows]]]
puts [format "utilization now %.1f%%, planned with growth %.1f%%" \
  [expr {100 * ($cell_area + $macro_area + $tap_total) / $core_area}] \
  [expr {100 * ($grown_area + $macro_area + $tap_total) / $core_area}]]

save_stage floorplan
