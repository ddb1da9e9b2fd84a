`timescale 1ns/1ps

module hekat_sfe_scan_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic started = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // both clocks shift at 20 MHz, from one source, since chain 19 runs on reg_clk
  always #25 clk = ~clk;

  // functional inputs held at 0, scan enable and test mode at 1
  hekat_sfe dut (
    .clk            (clk),
    .rst_n          (reset_n),
    .reg_clk        (clk),
    .reg_rst_n      (reset_n),
    .lane0_rx_valid (1'b0),
    .lane0_rx_data  ('0),
    .lane0_rx_k     ('0),
    .lane0_tx_data  (),
    .lane0_tx_k     (),
    .lane1_rx_valid (1'b0),
    .lane1_rx_data  ('0),
    .lane1_rx_k     ('0),
    .lane1_tx_data  (),
    .lane1_tx_k     (),
    .lane2_rx_valid (1'b0),
    .lane2_rx_data  ('0),
    .lane2_rx_k     ('0),
    .lane2_tx_data  (),
    .lane2_tx_k     (),
    .lane3_rx_valid (1'b0),
    .lane3_rx_data  ('0),
    .lane3_rx_k     ('0),
    .lane3_tx_data  (),
    .lane3_tx_k     (),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdest   ('0),
    .s_axis_room    (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tdest   (),
    .mm_bus_in      ('0),
    .mm_bus_out     (),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(.CHAINS(20)) u_flush (
    .clk      (clk),
    .start    (started),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // in test mode the reset pins clear every register directly; shifting starts as they rise
  initial begin
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    started = 1'b1;
  end

endmodule
