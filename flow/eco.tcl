# Buea-PFE timing ECO on the routed database
# One pass a session: the slow corner, then the fast, each writing the database and its parasitics.

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
# Clock-pin slew that the typical pass repairs to, below the specification's 60 ps
set clock_slew_target_ps $::env(ECO_CLOCK_SLEW_PS)
# Hold slack that the fast pass repairs to, for the block's hold loss in flat timing at the chip
set hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
# Repair aims 1 ps above the margin, since new hold buffers are timed on estimated wires and in
# run R3 the routed slack came out 0.1 ps under the margin (shift at FF, +4.87 ps).
set hold_guard_ps 1.0

# Load one corner, the routed database and the parasitics extracted after the last change
# The typical pass repairs clock-pin slew, the slow pass setup, slew and capacitance, and the fast
# pass hold in one mode. With two corners in one session, OpenSTA would give axi_clk the other
# corner's latency up to its gate. The kit has one set of extraction rules, so the slow and fast
# files are the same. In shift, test_mode stays held at 1 as the mode's constraints say, and
# scan_clk reaches the AXI registers and the macros through the gates' unconditioned arc.
set spef $::env(ECO_SPEF)
load_timing $corner $mode $::env(BACKEND_INPUT) $spef
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set output $::env(BACKEND_OUTPUT)
set block [ord::get_db_block]
file mkdir $::env(BACKEND_DIR)/reports

# The pass that writes the stage's final database also times it in every mode at SS and FF
set closing [expr {[file tail $output] eq "final"}]

proc report_slacks {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
report_slacks "$mode $corner corner before the ECO"

# Clock nets with a sink pin over the slew target, and those pins
proc pin_of {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc slow_clock_sinks {limit_ps} {
  set over {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [pin_of $iterm] slew_max] > $limit_ps} {
        dict lappend over [$net getName] $iterm
      }
    }
  }
  return $over
}

# Count what is left to repair at this corner
if {$corner eq "typical"} {
  set over [slow_clock_sinks $clock_slew_target_ps]
  set clean [expr {[dict size $over] == 0}]
  puts [format "to repair at the typical corner: %d clock nets with sink pins over %.1f ps" \
    [dict size $over] $clock_slew_target_ps]
} elseif {$corner eq "slow"} {
  set setup_slack [sta::worst_slack_cmd max]
  # Fanout is not counted: neither the Liberty nor the SDC limits it, and OpenSTA's count of
  # fanout violations crashes (signal 11 in CheckFanouts) on this database.
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set clean [expr {$setup_slack >= 0 && $electrical == 0}]
  puts [format "to repair at the slow corner: setup WNS %.1f ps, %d slew or capacitance violations" \
    [expr {$setup_slack * 1e12}] $electrical]
} else {
  set hold_slack [sta::worst_slack_cmd min]
  set clean [expr {$hold_slack >= 1e-12 * $hold_margin_ps}]
  puts [format "to repair at the fast corner in %s: hold WNS %.1f ps against a margin of %.1f ps" \
    $mode [expr {$hold_slack * 1e12}] $hold_margin_ps]
}

# Leave a clean database as it is
if {$clean} {
  write_db $output.odb
  write_def $output.def
  write_verilog $output.v
  foreach spef_corner {slow fast} {
    file copy -force $spef $output.$spef_corner.spef
  }
  puts "nothing to repair, saved $output.odb unchanged"
  if {$closing} {
    report_closing $output
  }
  exit
}

# Note each cell's master and place before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair by sizing and buffering
remove_fillers
global_route -start_incremental
if {$corner eq "typical"} {
  # Split each slow clock net: a buffer at the centre of the slow sinks drives them over a short
  # wire. The slow edges come from long thin wires, not from the drivers, whose own output edges
  # are 18 to 36 ps, so a larger driver would not mend them.
  set index 0
  dict for {net_name iterms} $over {
    set pins {}
    set x 0.0
    set y 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal] && [get_property [pin_of $iterm] slew_max] > $clock_slew_target_ps - 8} {
        lappend pins [pin_of $iterm]
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
    set count [llength $pins]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
    # insert_buffer appends a number to the names that it is given, and returns the instance.
    set added [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net_name -load_pins $pins \
      -location $location -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index]
    set buffer [$block findInst [get_full_name $added]]
    if {$buffer eq "NULL"} {
      error "insert_buffer made no instance for $net_name"
    }
    set new_net [[$buffer findITerm Y] getNet]
    $new_net setSigType CLOCK
    puts [format "clock net %s: buffer %s at (%.1f, %.1f) drives %d of its sinks on %s" \
      $net_name [$buffer getName] {*}$location $count [$new_net getName]]
    incr index
  }
} elseif {$corner eq "slow"} {
  # Slew and capacitance are repaired with a 10% margin, because the buffers that repair adds are
  # timed on estimated wires, and in run R3 two pins routed to 322 ps against the 320 ps limit.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

  # Upsize the drivers of routed nets whose loads still break the slew limit
  # repair_design has only estimated wires in this session, so a net that routed over the limit
  # can stay there (on the layout with spare cells, a BUFx5 with 27 loads at 320.9 ps). A buffer
  # or inverter two sizes up mends it without new cells. Nets changed above are timed on stale
  # parasitics, and the next pass reads them afresh.
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set upsized {}
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getFirstOutput] eq "NULL"} {
      puts "slew over the limit at $pin_name, on a net without a cell driver, left to the next pass"
      continue
    }
    set driver_inst [[$db_net getFirstOutput] getInst]
    if {[dict exists $upsized [$driver_inst getName]]} {
      continue
    }
    set master_name [[$driver_inst getMaster] getName]
    if {![regexp {^((BUF|INV)x\w+)_ASAP7_75t_(\w+)$} $master_name -> size kind vt]} {
      puts "slew over the limit at $pin_name, driven by $master_name, left to the next pass"
      continue
    }
    set sizes [expr {$kind eq "BUF" ? $buffer_sizes : $inverter_sizes}]
    set index [lsearch -exact $sizes $size]
    if {$index < 0} {
      continue
    }
    set larger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
    $driver_inst swapMaster [[ord::get_db] findMaster ${larger}_ASAP7_75t_$vt]
    dict set upsized [$driver_inst getName] 1
    puts "slew over the limit at $pin_name: [$driver_inst getName] $master_name to ${larger}_ASAP7_75t_$vt"
  }
} else {
  repair_timing -hold -hold_margin [expr {$hold_margin_ps + $hold_guard_ps}] -max_buffer_percent 5
}

# Legalize only new and resized cells
# Every other cell is locked, so the router's work around it stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Tear up the wires of every net on a changed or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# Add the nets on pins that had no access point in an earlier attempt of this pass
set blocked_file $output.blocked
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt == 1} {
  file delete $blocked_file
} else {
  set channel [open $blocked_file]
  foreach pin_name [split [string trim [read $channel]] \n] {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for the blocked pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    dict set touched [$net getName] $net
    puts "attempt $attempt: net [$net getName] of $pin_name torn up as well"
  }
  close $channel
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO touched [dict size $touched] nets"

# Route the touched nets
# A pin near an edit can lose every access point to the old wires of a net that was not torn
# up, and the router then stops (DRT-1231) with the routing of the whole block lost. The pass
# then notes such pins and ends, and make runs it again from its input with their nets torn up
# too, at most three times.
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/reports/congestion_eco_$corner.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(BACKEND_DIR)/reports/eco_drc_$corner.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set blocked [lmap {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin_name}]
  if {$attempt >= 3 || [llength $blocked] == 0} {
    error "detailed routing failed: $message"
  }
  set channel [open $blocked_file a]
  puts $channel [join $blocked \n]
  close $channel
  puts "attempt $attempt: [llength $blocked] pins without an access point ([join $blocked {, }]), the pass must run again"
  exit 1
}

# Fill the rows again
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $output.odb
write_def $output.def
write_verilog $output.v
puts "saved $output.odb"

# Time the result on fresh parasitics
# The next pass reads them, because sign-off's no longer match the edited nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach spef_corner {slow fast} {
  write_spef $output.$spef_corner.spef
}
report_slacks "$mode $corner corner after the ECO"
if {$corner eq "typical"} {
  puts [format "clock nets with sink pins over %.1f ps after the ECO: %d" $clock_slew_target_ps \
    [dict size [slow_clock_sinks $clock_slew_target_ps]]]
}
if {$closing} {
  report_closing $output
}
