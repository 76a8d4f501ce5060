# Core and AXI clocks

# Define the core clock
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]

# Divide at the AXI clock gate
# The gate passes every second clk pulse whole, so axi_clk rises on clk edges 1, 5, 9 and falls with clk half a clk period later.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock.u_gate.u_icg/GCLK]

# Add uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate through the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
