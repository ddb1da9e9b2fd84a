patience = 3

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# rst_n comes from the top's reset stage for this partition, on clk, and is timed with its
# input budget (recovery and removal), so it has no [[crossing]] entry

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's registers are 16 bits wide; the configuration bus carries the top's 32-bit write data to all of them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode selects only the reset bypass, which is in the top's reset stages; the pin stays so that the partition has the top's scan pins"

# port budgets, drivers and loads (derived in the constraints manual)

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# the shift mode keeps the 125 MHz grade's lane budget, against its 50 ns clock
[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["lane_*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["txq_*", "rxq_*", "bc_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 1.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_*", "bist_*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 21.5]
output_ns = [0.0, 21.5]
driver = "sg13g2_buf_4"
load_ff = 20

# code that no input of the assembled design reaches

[[coverage.exclude]]
module = "sfe_bist_collar"
text = ["capture[i] != {32{data_delay[1]}}"]
reason = "a BIST mismatch needs a faulty SRAM; the kit's SRAM model has no faults and none can be injected from the ports"

[[coverage.exclude]]
module = "sfe_tx"
text = ["end else if (link_clear) begin"]
reason = "link_clear rises on the edge that moves the link state to INIT or READY, so it never meets ACTIVE here"

[[coverage.exclude]]
module = "sfe_txbuf"
text = ["(start & ~start_ok) | (accept & at_limit)"]
reason = "the top offers a frame's first word only to an enabled port's channel with a free slot, and cuts frames at 32 words"

# Power and drop at the specification's peak load: the bench's peak run over its steady
# window (test plan, section Peak load). The partition is tested as u_port0; the four copies'
# line and stream activity in that window lie within 1.5% of each other.
[power]
workload = "test=peak,runs=3"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
