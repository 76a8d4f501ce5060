# Buea-PFE timing of one mode and corner after the ECO

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl
set mode $::env(ECO_REPORT_MODE)
set corner $::env(ECO_REPORT_CORNER)
load_timing $corner $mode $::env(ECO_REPORT_DB) $::env(ECO_REPORT_SPEF)

# Report the worst paths over all path groups, worst first
set report $::env(BACKEND_DIR)/reports/eco_timing_${mode}_$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report

puts [format "ECO timing %s %s: setup WNS %+.2f ps TNS %.2f ps, hold WNS %+.2f ps TNS %.2f ps" \
  $mode [corner_label $corner] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Count slew and capacitance violations against the Liberty and constraint limits
puts [format "ECO electrical %s %s: %d slew, %d capacitance violations" $mode [corner_label $corner] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
