# Buea-PFE sign-off settings of both grades

# flow results
[files]
synth = "$build/flow/orfs/results/asap7/buea_pfe/base/1_2_yosys.v"
odb = "$build/backend/final.odb"
gds = "$build/backend/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/clocks_core.sdc", "constraints/mode_func.sdc", "constraints/environment.sdc",
       "constraints/reset.sdc", "constraints/interfaces_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc", "constraints/environment.sdc",
       "constraints/reset.sdc", "constraints/interfaces_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_$grade.sdc", "constraints/clocks_core.sdc", "constraints/mode_mbist.sdc", "constraints/environment.sdc",
       "constraints/reset.sdc", "constraints/interfaces_core.sdc"]

# drivers and loads
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The neighbour that samples host_rd_ready abuts the notch, as for the host read requests.
[[timing.port]]
name = ["host_rd_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]

# pf_ready comes from the same far back end as the fill requests it paces.
[[timing.port]]
name = ["pf_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]

# The chip's AXI master samples axi_clk_phase on clk and takes 530 ps outside the block at either grade.
[[timing.port]]
name = ["axi_clk_phase"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.530]

# The chip's test controller beyond the south edge takes 590 ps for the BIST handshake at either grade.
[[timing.port]]
name = ["bist_start"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.590]

# Outside shift the chip holds scan_in and leaves scan_out unread, and both keep the test pins' 590 ps.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# The tester drives and strobes every pin within 3 ns of the 10 ns scan_clk edge.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["host_rd_*", "fb_*", "cpl_*", "pf_*", "axi_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# crossings
# rst_n asserts with no relation to clk and is released through the two-flop reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pin, released through the two-flop reset synchronizer"

# Scan leaves the synchronizer out of the chains and adds no reset bypass, so in shift too the pin reaches only it.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset pin; the reset synchronizer stays out of the scan chains and nothing bypasses it in shift"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 12 chains after synthesis, and scan_out is tied low in the RTL"

# netlist structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned and the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
         "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register has a field in byte 3 (CTRL uses bits 10:8 and 0, FILL_TIMEOUT bits 23:0)"

[[allow]]
what = "unread_input"
names = ["host_rd_addr[0]", "host_rd_addr[1]", "host_rd_addr[2]", "host_rd_addr[3]", "host_rd_addr[4]", "host_rd_addr[5]"]
reason = "the line within its 4 KB page plays no part in page, region or set"

[[allow]]
what = "unread_input"
names = ["fb_page[0]", "fb_page[1]", "fb_page[2]", "fb_page[3]"]
reason = "the feedback table counts by region, page[39:4], so the page within its 16-page region plays no part"

[[allow]]
what = "unread_input"
names = ["host_rd_tag"]
reason = "the tag is carried with the read and used by nothing in the block"

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# power on the bench's workload run (+test=workload)
# The IR run feeds each supply at the block's own M9 pins, where the chip's straps connect.
[power]
mode = "func"
workload = "test=workload,seed=1"
