# Buea-PFE clock tree

source $::env(FLOW_SCRIPTS)/load.tcl

# Load the slow corner and the placed design
# Every session of these stages loads one corner. With two, OpenSTA gives axi_clk the other
# corner's latency up to its gate, which showed 150 ps of hold misses on AXI paths that do not exist.
define_corners slow
foreach lib $::env(BACKEND_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(BACKEND_INPUT)
read_mode_constraints func
set_parasitics_model
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock gates in front of the register file macros
set macro_gates {}
foreach inst [register_file_macros] {
  foreach pin {rclk wclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[plain_name $inst]/$pin is not driven by a clock gate"
    }
    lappend macro_gates $gate
  }
}
puts "clock gates in front of macros: [llength $macro_gates]"

# Size the macro gates up
# An ICGx1 takes about 150 ps at the slow corner to drive a macro's 25 fF clock pin, with a slow
# edge. ICGx5 takes about half.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach gate $macro_gates {
  $gate swapMaster $strong_gate
}

# Take the macro gates off the clock before the tree
# The tree builder would hang them at the leaf level, so every macro would be clocked one gate
# delay after the registers, which costs read-path time and hold buffers on every macro input.
# They are hung on the register tree below, earlier by the macro offset.
set clock_net [[$block findBTerm clk] getNet]
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}

# Build the register tree
# BUFx12f and BUFx16f keep the clock-pin slew under 60 ps at the typical corner. The trunk gets
# its own non-default rule below, so the tree builder adds none.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets

# Move the root buffer beside the clock pin
# The tree builder puts the root at the middle of the tree, 50 um from the pin, and over that
# wire the edge from the chip's BUFx4 reached 86 ps at the slow corner. Beside the pin, the
# root's own BUFx16f drives the wire instead.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set root [$iterm getInst]
  $root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(1.0 * $dbu)}]
  $root setPlacementStatus PLACED
  puts "root buffer [plain_name $root] moved beside the clock pin"
}

# Time the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising-edge clock arrival at a pin, slow corner, timing brought up to date
proc arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc iterm_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the nets below a clock gate, through the tree's buffers
proc nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[nets_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Collect the register tree's nets with the arrival at their driver
proc tree_taps {excluded} {
  set taps {}
  foreach net [sta::find_all_clk_nets] {
    if {$net in $excluded} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set time [arrival [iterm_pin $driver]]
    if {$time ne ""} {
      lappend taps [list $net $time {*}[iterm_location $driver]]
    }
  }
  return $taps
}

# Model a branch from a tap to its gates
# A BUFx12f every 60 um of route keeps the edges sharp, each stage takes about 25 ps at the slow
# corner, and the gate with its wire to the macro about 75 ps.
set segment_length 60.0
set stage_delay 25e-12
set gate_delay 75e-12

proc distance {x0 y0 x1 y1} {
  global dbu
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

proc stage_count {length} {
  global segment_length
  return [expr {max(1, int(ceil($length / $segment_length)))}]
}

# Pick the tap whose branch brings the gates nearest the target
# Each picosecond off the target weighs as much as 4 um of route.
proc best_tap {x y target taps} {
  global stage_delay gate_delay
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set length [distance $tap_x $tap_y $x $y]
    set expected [expr {$time + [stage_count $length] * $stage_delay + $gate_delay}]
    set cost [expr {4.0 * abs($expected - $target) * 1e12 + $length}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# Find the notch, which no route may cross
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}

proc in_notch {x y} {
  global notch
  return [expr {$x > [lindex $notch 0] && $y > [lindex $notch 1]}]
}

# Build a way's branch from a tap to its gates, replacing the old one
# The repeaters stand evenly along an L-shaped route that turns outside the notch.
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chains {}
proc build_branch {name tap gates} {
  global block branch_master chains
  if {[dict exists $chains $name]} {
    foreach object [dict get $chains $name] {
      if {[string match *dbInst* $object]} {
        odb::dbInst_destroy $object
      } else {
        odb::dbNet_destroy $object
      }
    }
  }
  lassign $tap input tap_time tap_x tap_y
  lassign [centre $gates] x y
  set horizontal_first [expr {![in_notch $x $tap_y]}]
  set stages [stage_count [distance $tap_x $tap_y $x $y]]
  set run_x [expr {$x - $tap_x}]
  set run_y [expr {$y - $tap_y}]
  set total [expr {abs($run_x) + abs($run_y)}]
  set objects {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$total * $stage / double($stages)}]
    if {$horizontal_first} {
      set first [expr {min($along, abs($run_x))}]
      set point_x [expr {$tap_x + ($run_x < 0 ? -$first : $first)}]
      set point_y [expr {$tap_y + ($run_y < 0 ? -1 : 1) * ($along - $first)}]
    } else {
      set first [expr {min($along, abs($run_y))}]
      set point_y [expr {$tap_y + ($run_y < 0 ? -$first : $first)}]
      set point_x [expr {$tap_x + ($run_x < 0 ? -1 : 1) * ($along - $first)}]
    }
    set buffer [odb::dbInst_create $block $branch_master ${name}_$stage]
    $buffer setLocation [expr {int($point_x)}] [expr {int($point_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block clknet_[string range $name 7 end]_$stage]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend objects $buffer $output
    set input $output
  }
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $input
  }
  dict set chains $name $objects
}

proc macro_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[plain_name $gate] drives no macro"
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc branch_error {gates target} {
  set sum 0
  foreach gate $gates {
    set sum [expr {$sum + [arrival [iterm_pin [macro_clock_pin $gate]]]}]
  }
  return [expr {$sum / [llength $gates] - $target}]
}

# Hang each macro way on the register tree through its own branch
# A macro clock pin arrives 60 ps before the registers' mean at the slow corner. That leaves the
# 50 ps of macro input hold to the launching register's clock-to-output, and gives the read path
# the same 60 ps. Each branch is corrected once by what its macro pins measure.
set macro_offset 60e-12
set register_mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
set target [expr {$register_mean - $macro_offset}]
set axi_gate [$block findInst u_clock.u_gate.u_icg]
set taps [tree_taps [nets_below [[$axi_gate findITerm GCLK] getNet]]]
puts [format "register tree: %d nets, mean clock arrival %.1f ps" [llength $taps] [expr {$register_mean * 1e12}]]
set ways {}
foreach gate $macro_gates {
  regexp {^(u_\w+\.g_way\[\d+\])} [plain_name $gate] -> way
  dict lappend ways $way $gate
}
set index 0
dict for {way gates} $ways {
  lassign [centre $gates] x y
  build_branch clkbuf_macro_$index [best_tap $x $y $target $taps] $gates
  dict set branch_names $way clkbuf_macro_$index
  incr index
}
estimate_parasitics -placement
dict for {way gates} $ways {
  set error [branch_error $gates $target]
  if {abs($error) > 10e-12} {
    lassign [centre $gates] x y
    build_branch [dict get $branch_names $way] [best_tap $x $y [expr {$target - $error}] $taps] $gates
  }
}
estimate_parasitics -placement

# Balance the AXI clock gate
# Its registers must arrive with the core registers, because every AXI path starts or ends on clk.
set register_mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
set axi_error [expr {[mean_clock_arrival axi_clk slow] * 1e-12 - $register_mean}]
puts [format "axi_clk registers %.1f ps against clk registers" [expr {$axi_error * 1e12}]]
if {abs($axi_error) > 10e-12} {
  set input [$axi_gate findITerm CLK]
  set wanted [expr {[arrival [iterm_pin $input]] - $axi_error}]
  lassign [centre [list $axi_gate]] x y
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set cost [expr {4.0 * abs($time - $wanted) * 1e12 + [distance $tap_x $tap_y $x $y]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts [format "axi_clk registers %.1f ps against clk registers after moving the gate" \
    [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}]]
}

# Report the macro clock offsets
set register_mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
puts [format "register mean clock arrival %.1f ps" [expr {$register_mean * 1e12}]]
dict for {way gates} $ways {
  puts [format "  %-22s %6.1f ps before the registers" $way \
    [expr {-1e12 * [branch_error $gates $register_mean]}]]
}

# Give the trunk a double-spacing rule
# Leaf nets, which drive registers, keep the default rule to save tracks. The wires keep the
# default width: double-width trunks left non-rectangular joints on M5 (the kit's rectangle-only
# rule), which detailed routing could not clear in 49 passes (run R1).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
puts "non-default rule on $trunk_nets trunk nets"

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Report the slowest edge on the clock network
# The slow corner bounds the typical one, where the limit is 60 ps.
set worst_slew 0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set pin [iterm_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock network slew at most %.1f ps at the slow corner (%s)" $worst_slew $worst_pin]

# Buffer the test nets
# scan_en and test_mode are held constant in every mode, and repair skips a net held constant, so
# they are freed for this one repair. scan_en reaches every scan flop. Reading the constraints
# again below holds them once more.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

proc report_slacks {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

# Read the constraints again against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
read_mode_constraints func
estimate_parasitics -placement
report_slacks "before repair"

# Repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slacks "after repair"

write_db $::env(BACKEND_OUTPUT)
puts "saved $::env(BACKEND_OUTPUT)"
