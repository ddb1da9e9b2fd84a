`timescale 1ns/1ps

module sfe_port_scan_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic started = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift clock, 20 MHz
  always #25 clk = ~clk;

  // functional inputs held at 0, scan enable and test mode at 1
  sfe_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_rx_valid (1'b0),
    .lane_rx_data  ('0),
    .lane_rx_k     ('0),
    .lane_tx_data  (),
    .lane_tx_k     (),
    .txq_valid     (1'b0),
    .txq_vc        ('0),
    .txq_data      ('0),
    .txq_last      (1'b0),
    .txq_bytes     ('0),
    .txq_eop       (1'b0),
    .txq_room      (),
    .rxq_valid     (),
    .rxq_ready     (1'b0),
    .rxq_vc        (),
    .rxq_data      (),
    .rxq_keep      (),
    .rxq_last      (),
    .rxq_eop       (),
    .bc_tx_valid   (1'b0),
    .bc_tx_data    ('0),
    .bc_tx_ready   (),
    .bc_rx_valid   (),
    .bc_rx_data    (),
    .bc_rx_room    (1'b0),
    .cfg_enable    (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rdata     (),
    .cfg_link_up   (),
    .cfg_idle      (),
    .bist_en       (1'b0),
    .bist_wr_en    (1'b0),
    .bist_rd_en    (1'b0),
    .bist_addr     ('0),
    .bist_data     (1'b0),
    .bist_compare  (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush #(.CHAINS(4)) u_flush (
    .clk      (clk),
    .start    (started),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // in test mode the reset pin clears every register directly; shifting starts as it rises
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
  end

endmodule
