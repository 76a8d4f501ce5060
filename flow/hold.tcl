# Buea-PFE hold repair of one mode at one corner

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

# Load the corner and the design
# The clock gates come from gate_liberty's copies, as in the ECO and sign-off. In shift, test_mode
# then stays at 1 as the mode's constraints set it, and scan_clk still reaches the AXI registers
# and the macros through the gates.
define_corners $corner
foreach lib $::env(BACKEND_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner [gate_liberty $lib]
}
read_db $::env(BACKEND_INPUT)
set ::clock_tree_built 1
read_mode_constraints $mode
set_parasitics_model
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
estimate_parasitics -placement

proc report_slacks {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
report_slacks "$mode $corner before repair"

# Repair hold
# The 15 ps margin covers the block's hold loss in flat timing at the chip and the gap to
# extracted parasitics. With one corner loaded, hold repair guards setup at this corner only,
# so the last pass runs at the slow corner and shows any setup that hold buffers cost.
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slacks "$mode $corner after repair"

write_db $::env(BACKEND_OUTPUT)
puts "saved $::env(BACKEND_OUTPUT)"
