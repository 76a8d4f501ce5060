# Port budgets on clk and axi_clk

# Count every budget from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Host read requests, notch vertical edge
set host_inputs [get_ports {host_rd_valid host_rd_addr[*] host_rd_tag[*] host_rd_hit}]
set_input_delay {*}$core -max 470 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs

# Give host_rd_ready the requests' budget, since the neighbour that samples it abuts
set_output_delay {*}$core -max 470 [get_ports host_rd_ready]
set_output_delay {*}$core -min 0 [get_ports host_rd_ready]

# Cache feedback, notch horizontal edge
set feedback [get_ports {fb_valid fb_page[*] fb_status[*]}]
set_input_delay {*}$core -max 530 $feedback
set_input_delay {*}$core -min 0 $feedback

# Fill completions, west edge
set completions [get_ports {cpl_valid cpl_page[*] cpl_channel[*]}]
set_input_delay {*}$core -max 590 $completions
set_input_delay {*}$core -min 0 $completions

# Fill requests, west edge
set requests [get_ports {pf_valid pf_page[*] pf_channel[*] pf_priority[*]}]
set_output_delay {*}$core -max 590 $requests
set_output_delay {*}$core -min 0 $requests

# Give pf_ready the requests' budget, since it comes from the same far back end
set_input_delay {*}$core -max 590 [get_ports pf_ready]
set_input_delay {*}$core -min 0 [get_ports pf_ready]

# AXI4-Lite slave, south edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 1060 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1060 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI clock phase, south edge
# The chip's AXI master samples it on clk and takes 530 ps outside the block at either grade.
set_output_delay {*}$core -max 530 [get_ports axi_clk_phase]
set_output_delay {*}$core -min 0 [get_ports axi_clk_phase]

# Memory BIST handshake, south edge
# The chip's test controller beyond the south edge takes 590 ps at either grade, like the far back end.
set bist_outputs [get_ports {bist_done bist_fail}]
set_input_delay {*}$core -max 590 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 590 $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs

# Scan data pins, south edge
# Outside shift the chip holds scan_in and leaves scan_out unread, so they keep the test pins' budget and stay timed.
set_input_delay {*}$core -max 590 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
