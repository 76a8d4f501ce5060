# Buea-PFE timing ECO on the routed database
# One pass a session: the slow corner, then the fast, each writing the database and its parasitics.

source $::env(FLOW_SCRIPTS)/load.tcl
set corner $::env(ECO_CORNER)

# Load one corner and the finished database
# The slow pass repairs setup, slew and capacitance, the fast pass hold. With both corners in one
# session, OpenSTA would give axi_clk the other corner's latency up to its gate.
define_corners $corner
foreach lib $::env(BACKEND_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(BACKEND_INPUT)
set ::clock_tree_built 1
read_mode_constraints func
set_parasitics_model
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set output $::env(BACKEND_OUTPUT)
set block [ord::get_db_block]
file mkdir $::env(BACKEND_DIR)/reports

# Read the parasitics extracted after the last change
# The kit has one set of extraction rules, so the slow and fast files are the same.
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
puts "reading $spef"
read_spef $spef

proc report_slacks {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
report_slacks "$corner corner before the ECO"

# Count what is left to repair at this corner
if {$corner eq "slow"} {
  set setup_slack [sta::worst_slack_cmd max]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set clean [expr {$setup_slack >= 0 && $electrical == 0}]
  puts [format "to repair at the slow corner: setup WNS %.1f ps, %d slew, capacitance or fanout violations" \
    [expr {$setup_slack * 1e12}] $electrical]
} else {
  set hold_slack [sta::worst_slack_cmd min]
  set clean [expr {$hold_slack >= 0}]
  puts [format "to repair at the fast corner: hold WNS %.1f ps" [expr {$hold_slack * 1e12}]]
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
if {$corner eq "slow"} {
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
} else {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO touched [dict size $touched] nets"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/reports/congestion_eco_$corner.rpt
detailed_route -output_drc $::env(BACKEND_DIR)/reports/eco_drc_$corner.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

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
report_slacks "$corner corner after the ECO"
