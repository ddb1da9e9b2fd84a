`timescale 1ns/1ps

module hekat_sfe_bist_tb
  import sfe_pkg::*;
#(
  parameter real CLOCK_HALF_NS = 4.0
);

  localparam int CLOCK_START_NS = 100;
  localparam int RESET_NS = 400;
  localparam int DONE_LIMIT_CYCLES = 8000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         s_axis_tready;
  logic [19:0]  scan_out;

  // Core clock 125 MHz and register clock 20 MHz with an unrelated phase. Both start 100 ns into
  // the resets, once these have cleared every register, so that no timing check fires on data
  // still settling from the unknown start.
  initial begin
    #(CLOCK_START_NS);
    forever #(CLOCK_HALF_NS) clk = ~clk;
  end
  initial begin
    #(CLOCK_START_NS + 3);
    forever #25 reg_clk = ~reg_clk;
  end

  // the lanes and both streams stay quiet, scan enable and test mode low
  hekat_sfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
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
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdest   ('0),
    .s_axis_room    (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tdest   (),
    .mm_bus_in      ('0),
    .mm_bus_out     (),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // SRAM index in BIST_RESULT, bit 4p+i
  function automatic string sram_name(int bit_index);
    string names [4] = '{"retry", "receive even", "receive odd", "transmit"};
    return $sformatf("u_port%0d %s", bit_index / 4, names[bit_index % 4]);
  endfunction

  function automatic string failed_srams(logic [31:0] result);
    string found;
    if ($isunknown(result)) begin
      return "unknown, BIST_RESULT has unknown bits";
    end
    found = "";
    for (int b = 0; b < 16; b++) begin
      if (result[b] === 1'b1) begin
        found = {found, found == "" ? "" : ", ", sram_name(b)};
      end
    end
    return found == "" ? "none" : found;
  endfunction

  // One read data bit of one SRAM in each partition is held, each SRAM in a different position
  // of its partition, so that BIST_RESULT must name four different SRAM indices.
  initial begin
    if ($test$plusargs("stuck")) begin
      force dut.u_port0.\u_retry/u_sram_retry.u_macro .B_DOUT[3] = 1'b0;
      force dut.u_port1.\u_rxbuf/u_sram_rx_even.u_macro .B_DOUT[12] = 1'b1;
      force dut.u_port2.\u_rxbuf/u_sram_rx_odd.u_macro .B_DOUT[21] = 1'b0;
      force dut.u_port3.\u_txbuf/u_sram_tx.u_macro .B_DOUT[30] = 1'b1;
      $display("forced u_port0 retry B_DOUT[3] to 0, u_port1 receive even B_DOUT[12] to 1,");
      $display("forced u_port2 receive odd B_DOUT[21] to 0, u_port3 transmit B_DOUT[30] to 1");
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  longint request_cycle;

  // one register access through the four-phase handshake
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int n;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    n = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      n++;
      if (n > 40) begin
        $fatal(1, "FAIL memory BIST: no acknowledge for the access to 0x%03h", addr);
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    n = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      n++;
      if (n > 40) begin
        $fatal(1, "FAIL memory BIST: acknowledge stays high after the access to 0x%03h", addr);
      end
    end
  endtask

  // s_axis must stay stalled at least until the last poll that still found the run going
  logic bist_seen = 1'b0;
  longint running_until;
  longint tready_cycle = -1;
  always @(negedge clk) begin
    if (bist_seen && tready_cycle < 0 && s_axis_tready !== 1'b0) begin
      tready_cycle <= cycle;
    end
  end

  logic [31:0] data;
  logic [31:0] status;
  logic [31:0] result;
  longint started;
  longint finished;
  int polls;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets together, from an unknown start
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("resets released at %0t ps", $time);
    repeat (6) @(negedge reg_clk);

    // identity and the ports disabled and idle
    reg_access(1'b0, REG_ID, '0, data);
    $display("ID 0x%08h", data);
    if (data !== 32'h5346_4531) begin
      $fatal(1, "FAIL memory BIST: ID reads 0x%08h", data);
    end
    reg_access(1'b0, REG_CTRL, '0, data);
    reg_access(1'b0, REG_STATUS, '0, status);
    $display("CTRL 0x%08h, STATUS 0x%08h before the start", data, status);
    if (data !== 32'h0 || status[7:4] !== 4'hF) begin
      $fatal(1, "FAIL memory BIST: ports not disabled and idle before the start");
    end

    // start, then poll STATUS until done
    reg_access(1'b1, REG_BIST_CTRL, 32'h1, data);
    started = cycle;
    reg_access(1'b0, REG_STATUS, '0, status);
    $display("STATUS 0x%08h after the start, cycle %0d", status, cycle);
    if (status[8] !== 1'b1 || status[10] !== 1'b0) begin
      $fatal(1, "FAIL memory BIST: the start was not taken, STATUS 0x%08h", status);
    end
    bist_seen = 1'b1;
    running_until = request_cycle;
    polls = 0;
    while (status[9] !== 1'b1) begin
      if (cycle - started > DONE_LIMIT_CYCLES) begin
        $fatal(1, "FAIL memory BIST: not done %0d clk cycles after the start, STATUS 0x%08h", cycle - started, status);
      end
      reg_access(1'b0, REG_STATUS, '0, status);
      polls++;
      if (status[8] === 1'b1) begin
        running_until = request_cycle;
      end
    end
    finished = cycle;
    $display("STATUS 0x%08h after %0d polls, done seen %0d clk cycles after the start", status, polls, finished - started);

    // result as the software reads it
    reg_access(1'b0, REG_BIST_RESULT, '0, result);
    $display("BIST_RESULT 0x%08h", result);
    $display("failed SRAMs: %s", failed_srams(result));
    $display("start in cycle %0d, running last seen by the poll issued in cycle %0d, s_axis_tready first high in cycle %0d",
             started, running_until, tready_cycle);

    if (status[11] !== 1'b1 || status[8] !== 1'b0 || status[10] !== 1'b0 || result !== 32'h0) begin
      $fatal(1, "FAIL memory BIST: STATUS 0x%08h (passed %b), BIST_RESULT 0x%08h", status, status[11], result);
    end
    if (tready_cycle >= 0 && tready_cycle <= running_until) begin
      $fatal(1, "FAIL memory BIST: s_axis_tready high in cycle %0d while the run was going", tready_cycle);
    end
    $display("PASS memory BIST: STATUS 0x%08h, BIST_RESULT 0x%08h, all 16 SRAMs", status, result);
    $finish;
  end

endmodule
