# Buea-PFE timing repair and legal placement

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage global
read_mode_constraints func
set_parasitics_model
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# Give each tie load a tie cell of its own
# Synthesis ties the write-mask pins of the 20 macros high through one TIEHI (1,283 loads). A cell
# beside each load keeps that net, which would span the die, off the routing grid.
foreach {tie_cell tie_port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0.5 $tie_lib/$tie_cell/$tie_port
}

# Tie the spare cells to their groups' pairs
source $::env(FLOW_SCRIPTS)/spare_ties.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Buffer the test nets
# scan_en reaches every scan flop and test_mode the clock gates' test inputs. Every mode holds
# them constant and repair skips a net held constant, so they are freed for one repair here and
# held again when the constraints are read once more.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_mode_constraints func
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -setup_margin 0
report_worst_slack -max
report_tns

# Legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

save_stage placed
