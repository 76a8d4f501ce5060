# Buea-PFE global placement and scan stitch

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage spares
read_mode_constraints func
set_parasitics_model
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}

# Place globally
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -routability_driven

# Stitch the chains
# The stitch needs positions, and the chains' new nets are short, so they join after placement.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Legalize, so that the checks see cells on rows and out of the notch
detailed_placement

# Connect the supplies of buffers that timing-driven placement kept
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

save_stage global
