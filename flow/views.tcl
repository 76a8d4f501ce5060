# Buea-PFE timing view of one corner

source $::env(FLOW_SCRIPTS)/load.tcl
set corner $::env(VIEW_CORNER)
set handoff $::env(VIEWS_DIR)

# Load one corner only
# With several corners loaded, a view takes the slow corner's clock-to-output at every corner.
define_corners $corner
foreach lib $::env(BACKEND_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# Read the functional constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc, so the chip would
# see the block's hold about 25 ps better than flat timing does.
set ::clock_tree_built 1
file mkdir $handoff/logs
set drivers {}
foreach sdc $::env(FLOW_SDC_FUNC) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp {set_driving_cell} $text]} {
    set filtered $handoff/logs/[file rootname [file tail $sdc]]_without_drivers_$corner.sdc
    set handle [open $filtered w]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_driving_cell} $line]} {
        lappend drivers $line
      } else {
        puts $handle $line
      }
    }
    close $handle
    set sdc $filtered
  }
  puts "reading $sdc"
  read_sdc $sdc
}

# Report the corner's slacks on the extracted parasitics
set_propagated_clock [all_clocks]
puts [format "%s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Write the Liberty view
write_timing_model -library_name buea_pfe_$corner -cell_name buea_pfe $handoff/buea_pfe_$corner.lib
puts "saved $handoff/buea_pfe_$corner.lib"

# Measure the clock arrival at the registers and the macro clock pins
# The port drivers are put back, so the arrival is sign-off's, counted from the edge at the clk
# pin with the pin's slew from its driving buffer. Each pin counts at the midpoint of its early
# and late arrival of the rising edge, as the port budgets do, and the spread runs from the
# earliest early to the latest late arrival.
foreach line $drivers {
  eval $line
}
set divided [all_registers -rise_clock axi_clk -clock_pins]
set groups {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock] || ($clock eq "clk" && $pin in $divided)} {
      continue
    }
    dict lappend groups "$clock registers" [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
foreach inst [register_file_macros] {
  set cell [get_cells [plain_name $inst]]
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      dict lappend groups "clk macros" [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
set handle [open $handoff/logs/clock_$corner.txt w]
dict for {group arrivals} $groups {
  set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
  set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]] / [llength $arrivals]}]
  set line [format "%-8s %-8s %-10s %5d pins, mean %6.1f ps, from %6.1f to %6.1f ps" \
    $corner {*}$group [llength $arrivals] $mean $earliest $latest]
  puts $handle $line
  puts "clock arrival: $line"
}
close $handle

# Report the slowest edge on the clock network
# The specification limits clock-pin slew to 60 ps at the typical corner.
set worst_slew 0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock network slew at most %.1f ps at the %s corner (%s)" $worst_slew $corner $worst_pin]
