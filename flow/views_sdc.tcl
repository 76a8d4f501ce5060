# Buea-PFE standalone constraints of one mode at one corner

source $::env(FLOW_SCRIPTS)/load.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff $::env(VIEWS_DIR)
set name $::env(VIEW_NAME)
set grades [join $::env(VIEW_GRADES) " and "]
if {[llength $::env(VIEWS_SDC)] == 0} {
  error "no constraint files for $name"
}

# Load one corner with the final database and its parasitics
# The port budgets count from the register nearest the mean clock arrival, which needs the
# extracted clock tree. Sign-off picks that register afresh at each corner, so one file resolved
# at the slow corner read hold at the fast corner 1.4 ps under sign-off's: each corner gets its own.
define_corners $corner
foreach lib $::env(BACKEND_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraint files as sign-off does
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  puts "reading $sdc"
  read_sdc $sdc
}

# Write the resolved constraints
# write_sdc gives every budget with its reference pin and every object by name, so the file
# needs neither sign-off's helper nor the flow's variables.
set written $handoff/logs/${name}_written.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set body [read $handle]
close $handle

# Report the reference register of each clock and its offset from the mean arrival
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{[^\}]+\}\][^\n]*-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
set pairs {}
foreach reference $references {
  regexp {get_clocks \{([^\}]+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin_name
  dict set pairs $clock $pin_name 1
}
dict for {clock pin_names} $pairs {
  foreach pin_name [dict keys $pin_names] {
    set pin [get_pins $pin_name]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    puts [format "reference: %s at %s for %s MHz: budgets count from %s at %.1f ps, the mean arrival is %.1f ps" \
      $clock $corner $grades $pin_name $arrival [mean_clock_arrival $clock]]
  }
}

# Write the hand-off file with a header
set handle [open $handoff/$name.sdc w]
puts $handle "# Buea-PFE $mode mode at the $corner corner for $grades MHz, standalone constraints in ps and fF"
puts $handle "# Written by flow/views_sdc.tcl from $::env(VIEWS_DATABASE) and [join [lmap sdc $::env(VIEWS_SDC) {file tail $sdc}] {, }]."
puts $handle "# Port budgets count from the clock pin of the register nearest the mean clock arrival at the $corner corner:"
puts $handle "# time this file at that corner only."
puts $handle "# Time with clocks propagated, recovery and removal checks and clock gating checks enabled."
puts -nonewline $handle $body
close $handle
puts "saved $handoff/$name.sdc"
