# Buea-PFE setup endpoints by slack bin and path class

source $::env(FLOW_SCRIPTS)/load.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)

# Read a placed stage with ideal clocks, or a database after the tree with propagated ones
if {[info exists ::env(REPORT_DB)]} {
  read_libraries
  read_db $::env(REPORT_DB)
  set ::clock_tree_built 1
} else {
  load_stage $stage
}
read_mode_constraints $mode
set_parasitics_model
estimate_parasitics -placement

# Name the unit of a pin or port by its first two levels below the top
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] ./]
  if {[llength $parts] == 1} {
    return port
  }
  set levels [expr {min(2, [llength $parts] - 2)}]
  if {$levels < 1} {
    return top
  }
  return [join [lrange $parts 0 [expr {$levels - 1}]] .]
}

# Tell a macro, a register or a port apart
proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "fakeregfile_128x64"} {
    return macro
  }
  return reg
}

# Strip a bus index and the array index of a generate block
proc family_of {name} {
  regsub -all {\[[0-9]+\]} [string map {\\ {}} $name] {} name
  regsub {/[A-Za-z0-9_]+$} $name {} name
  return $name
}

# Take the worst path to each endpoint, down to the report's slack ceiling
set ceiling $::env(REPORT_CEILING_PS)
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $ceiling]
set rows {}
foreach end $ends {
  set path [$end path]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [get_full_name $start_pin]
  set endpoint [get_full_name $end_pin]
  set start_kind [kind_of $start_pin]
  set end_kind [kind_of $end_pin]
  set start_unit [expr {$start_kind eq "port" ? $start : [unit_of $start]}]
  set end_unit [expr {$end_kind eq "port" ? $endpoint : [unit_of $endpoint]}]
  regsub {\[[0-9]+\]$} $start_unit {} start_unit
  regsub {\[[0-9]+\]$} $end_unit {} end_unit

  # Count cell outputs between launch and capture
  set depth 0
  set counting 0
  foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    if {$name eq $start} {
      set counting 1
    } elseif {$counting && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  lappend rows [list [expr {[$end slack] * 1e12}] $start_kind $start_unit $end_kind $end_unit $depth \
    [family_of $endpoint] $endpoint $start]
}
set rows [lsort -real -index 0 $rows]

# Write every endpoint
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set handle [open $report_dir/${stage}_${mode}_endpoints.txt w]
foreach row $rows {
  puts $handle [format "%+8.1f %-5s %-26s %-5s %-26s %3d %s <- %s" {*}[lrange $row 0 5] [lindex $row 7] [lindex $row 8]]
}
close $handle

# Count endpoints by slack bin
set bins {-150 -100 -50 -25 0 25 50}
puts "SLACK BINS $stage $mode (ps, [llength $rows] endpoints under $::env(REPORT_CEILING_PS))"
set low -1e9
foreach high [concat $bins 1e9] {
  set count 0
  foreach row $rows {
    set slack [lindex $row 0]
    if {$slack >= $low && $slack < $high} {
      incr count
    }
  }
  if {$count > 0} {
    puts [format "  %8s to %8s  %6d" [expr {$low < -1e8 ? "below" : $low}] [expr {$high > 1e8 ? "above" : $high}] $count]
  }
  set low $high
}

# Group endpoints by path class: launch kind and unit, capture kind and unit
set classes [dict create]
foreach row $rows {
  lassign $row slack start_kind start_unit end_kind end_unit depth family
  set key "$start_kind $start_unit -> $end_kind $end_unit"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 $depth $family 0.0]
  }
  lassign [dict get $classes $key] worst count worst_depth worst_family tns
  dict set classes $key [list $worst [incr count] $worst_depth $worst_family [expr {$tns + min(0.0, $slack)}]]
}
set order [lsort -real -index 1 [lmap {key value} $classes {list $key [lindex $value 0]}]]
puts "PATH CLASSES $stage $mode"
puts [format "  %8s %6s %10s %5s  %-60s %s" worst count "TNS" depth class "worst endpoint family"]
foreach item $order {
  set key [lindex $item 0]
  lassign [dict get $classes $key] worst count depth family tns
  puts [format "  %+8.1f %6d %10.1f %5d  %-60s %s" $worst $count $tns $depth $key $family]
}

# Report the worst path of each port group with the register's clock arrival
# Port budgets count from the registers' mean clock arrival, so the launching or capturing
# register's own arrival against that mean is what the port path gains or loses.
puts "PORT PATHS $stage $mode"
puts [format "  %-12s %-4s %8s %9s  %s" group dir "slack" "clock ps" "register"]
set groups {host_rd in host_rd_ready out fb in cpl in pf out pf_ready in axi in axi out axi_clk_phase out bist_start in bist out}
foreach {group direction} $groups {
  if {$direction eq "in"} {
    set ports [get_ports -quiet "${group}*" -filter "direction == input"]
    if {$group eq "pf_ready" || $group eq "bist_start"} {
      set ports [get_ports $group]
    }
    if {$group eq "pf"} {
      set ports {}
    }
    if {[llength $ports] == 0} {
      continue
    }
    set found [find_timing_paths -path_delay max -from $ports -group_path_count 1]
  } else {
    set ports [get_ports -quiet "${group}*" -filter "direction == output"]
    if {$group eq "host_rd_ready" || $group eq "axi_clk_phase"} {
      set ports [get_ports $group]
    } elseif {$group eq "axi"} {
      set ports [get_ports -quiet axi_* -filter "direction == output"]
    }
    if {[llength $ports] == 0} {
      continue
    }
    set found [find_timing_paths -path_delay max -to $ports -group_path_count 1]
  }
  if {[llength $found] == 0} {
    puts [format "  %-12s %-4s %8s" $group $direction "no path"]
    continue
  }
  set end [lindex $found 0]
  set slack [expr {[$end slack] * 1e12}]
  if {$direction eq "in"} {
    set register [get_full_name [get_property $end endpoint]]
    set clock_pin [get_pins -quiet [regsub {/[^/]+$} $register {}]/CLK]
  } else {
    set register [get_full_name [get_property $end startpoint]]
    set clock_pin [get_pins -quiet [regsub {/[^/]+$} $register {}]/CLK]
  }
  set arrival "n/a"
  if {[llength $clock_pin] == 1 && [info exists ::clock_tree_built]} {
    set arrival [format "%.1f" [get_property $clock_pin arrival_max_rise]]
  }
  puts [format "  %-12s %-4s %+8.1f %9s  %s" $group $direction $slack $arrival $register]
}
