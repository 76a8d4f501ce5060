# Buea-PFE worst setup endpoints

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl
load_timing slow func $::env(ENDPOINTS_DB) $::env(ENDPOINTS_SPEF)

# Name the unit of an instance path by its first two levels below the top
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

# List the worst path to each endpoint, worst first
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
set count [expr {min(10, [llength $ends])}]
puts [format "%-4s %9s %5s %-28s %-60s %s" rank "slack ps" depth unit endpoint startpoint]
for {set rank 1} {$rank <= $count} {incr rank} {
  lassign [lindex $ends [expr {$rank - 1}]] slack end
  set startpoint [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]

  # Count cell outputs from the startpoint on, less the launching register's or macro's own output
  # The path's pins run from the endpoint back through the launch clock's tree.
  set depth ""
  foreach pin [lreverse [[$end path] pins]] {
    set name [get_full_name $pin]
    if {$name eq $startpoint} {
      set depth [expr {[string first / $startpoint] >= 0 ? -1 : 0}]
    } elseif {$depth ne "" && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts [format "%-4d %+9.2f %5d %-28s %-60s %s" $rank [expr {$slack * 1e12}] $depth [unit_of $endpoint] $endpoint $startpoint]
}
