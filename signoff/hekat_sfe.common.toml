patience = 4

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "TKEEP is contiguous from byte 0 and never zero, so its first bit is always 1 (interface manual, AXI4-Stream input)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.access_ack", "u_regs.u_front.access_req"]
reason = "four-phase request and acknowledge between the register port's front end (reg_clk) and its core (clk), each through sfe_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.access_addr", "u_regs.u_front.access_we", "u_regs.u_front.access_wdata"]
reason = "held from before the request rises until the acknowledge has fallen; the core reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_rdata"]
to = ["u_regs.u_front.reg_rdata"]
reason = "held while the acknowledge is high; the front end loads it on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through sfe_reset_sync in their own domains"

# In shift, scan_en is no longer held by case analysis, so sign-off searches the functional
# paths with it at 0, where the test-mode bypass lets the reset pins reach every flip-flop.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins drive the flip-flops of both clocks directly; the tester changes rst_n and reg_rst_n only between shift cycles and holds both high while shifting (integration notes, Modes)"

# drivers and loads of the neighbours, and the test ports' budgets (constraints manual); the
# interface budgets are the grade's limits

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["lane*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["mm_bus_*"]
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
driver = "sg13g2_buf_4"
load_ff = 10

# the shift mode keeps the 125 MHz grade's interface budgets, against its 50 ns clocks
[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["mm_bus_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# code that no input reaches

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
reason = "sfe_axis_in offers a frame's first word only to an enabled port's channel with a free slot, and cuts frames at 32 words"
