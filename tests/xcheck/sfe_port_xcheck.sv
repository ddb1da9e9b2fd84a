module sfe_port_xcheck
  import sfe_pkg::*;
(
  input logic              clk,
  input logic [3:0]        lane_tx_k,
  input logic [NUM_VC-1:0] txq_room,
  input logic              rxq_valid,
  input logic [VC_W-1:0]   rxq_vc,
  input logic [7:0]        rxq_keep,
  input logic              rxq_last,
  input logic              rxq_eop,
  input logic              bc_tx_ready,
  input logic              bc_rx_valid,
  input logic              cfg_link_up,
  input logic              cfg_idle,
  input logic [3:0]        bist_fail
);

  int bad_cycles = 0;

  always @(negedge clk) begin
    string found;
    found = "";
    if ($isunknown(lane_tx_k)) found = {found, " lane_tx_k"};
    if ($isunknown(txq_room)) found = {found, " txq_room"};
    if ($isunknown(rxq_valid)) found = {found, " rxq_valid"};
    if ($isunknown(rxq_vc)) found = {found, " rxq_vc"};
    if ($isunknown(rxq_keep)) found = {found, " rxq_keep"};
    if ($isunknown(rxq_last)) found = {found, " rxq_last"};
    if ($isunknown(rxq_eop)) found = {found, " rxq_eop"};
    if ($isunknown(bc_tx_ready)) found = {found, " bc_tx_ready"};
    if ($isunknown(bc_rx_valid)) found = {found, " bc_rx_valid"};
    if ($isunknown(cfg_link_up)) found = {found, " cfg_link_up"};
    if ($isunknown(cfg_idle)) found = {found, " cfg_idle"};
    if ($isunknown(bist_fail)) found = {found, " bist_fail"};
    if (hekat_sfe_xcheck_tb.checking && found != "") begin
      if (bad_cycles < 4) begin
        $display("cycle %0d (%0t ps): %m unknown or floating:%s", hekat_sfe_xcheck_tb.cycle, $time, found);
      end
      bad_cycles <= bad_cycles + 1;
    end
  end

endmodule

bind sfe_port sfe_port_xcheck u_xcheck (.*);
