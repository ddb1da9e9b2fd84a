`timescale 1ns/1ps

module hekat_sfe_xcheck_tb;
  import sfe_pkg::*;

  localparam int RESET_NS = 200;
  localparam int LINK_CYCLES = 900;
  localparam int RUN_CYCLES = 1200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic checking = 1'b0;

  logic [3:0]           rx_valid;
  logic [3:0][31:0]     rx_data;
  logic [3:0][3:0]      rx_k;
  logic [3:0][31:0]     tx_data;
  logic [3:0][3:0]      tx_k;
  logic                 s_axis_tvalid;
  logic                 s_axis_tready;
  logic [127:0]         s_axis_tdata;
  logic [15:0]          s_axis_tkeep;
  logic                 s_axis_tlast;
  logic [6:0]           s_axis_tdest;
  logic [4*NUM_VC-1:0]  s_axis_room;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready;
  logic [127:0]         m_axis_tdata;
  logic [15:0]          m_axis_tkeep;
  logic                 m_axis_tlast;
  logic [6:0]           m_axis_tdest;
  logic [143:0]         mm_bus_in;
  logic [143:0]         mm_bus_out;
  logic                 reg_req;
  logic                 reg_we;
  logic [11:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [19:0]          scan_out;

  // core clock 125 MHz, register clock 20 MHz with an unrelated phase
  always #4 clk = ~clk;
  initial begin
    #3;
    forever #25 reg_clk = ~reg_clk;
  end

  hekat_sfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .lane0_rx_valid (rx_valid[0]),
    .lane0_rx_data  (rx_data[0]),
    .lane0_rx_k     (rx_k[0]),
    .lane0_tx_data  (tx_data[0]),
    .lane0_tx_k     (tx_k[0]),
    .lane1_rx_valid (rx_valid[1]),
    .lane1_rx_data  (rx_data[1]),
    .lane1_rx_k     (rx_k[1]),
    .lane1_tx_data  (tx_data[1]),
    .lane1_tx_k     (tx_k[1]),
    .lane2_rx_valid (rx_valid[2]),
    .lane2_rx_data  (rx_data[2]),
    .lane2_rx_k     (rx_k[2]),
    .lane2_tx_data  (tx_data[2]),
    .lane2_tx_k     (tx_k[2]),
    .lane3_rx_valid (rx_valid[3]),
    .lane3_rx_data  (rx_data[3]),
    .lane3_rx_k     (rx_k[3]),
    .lane3_tx_data  (tx_data[3]),
    .lane3_tx_k     (tx_k[3]),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_room    (s_axis_room),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .mm_bus_in      (mm_bus_in),
    .mm_bus_out     (mm_bus_out),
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

  // Each lane is looped back once the ports are enabled, so that the links come up and one
  // frame goes round. The loop carries what the block sends, so it brings no unknown of its own.
  logic loop_back = 1'b0;
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] = loop_back;
      rx_data[p] = loop_back ? tx_data[p] : '0;
      rx_k[p] = loop_back ? tx_k[p] : '0;
    end
  end

  // control outputs of the top, by name; the partitions' are watched by sfe_port_xcheck
  function automatic string unknown_controls();
    string found;
    found = "";
    if ($isunknown(s_axis_tready)) found = {found, " s_axis_tready"};
    if ($isunknown(s_axis_room)) found = {found, " s_axis_room"};
    if ($isunknown(m_axis_tvalid)) found = {found, " m_axis_tvalid"};
    if ($isunknown(m_axis_tkeep)) found = {found, " m_axis_tkeep"};
    if ($isunknown(m_axis_tlast)) found = {found, " m_axis_tlast"};
    if ($isunknown(m_axis_tdest)) found = {found, " m_axis_tdest"};
    if ($isunknown(reg_ack)) found = {found, " reg_ack"};
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(tx_k[p])) found = {found, $sformatf(" lane%0d_tx_k", p)};
    end
    return found;
  endfunction

  // checked in the middle of every core cycle once both resets have been low for their minimum
  int cycle = 0;
  int bad_cycles = 0;
  int checked_cycles = 0;
  always @(negedge clk) begin
    string found;
    cycle <= cycle + 1;
    if (checking) begin
      checked_cycles <= checked_cycles + 1;
      found = unknown_controls();
      if (found != "") begin
        if (bad_cycles < 8) begin
          $display("cycle %0d (%0t ps): unknown or floating:%s", cycle, $time, found);
        end
        bad_cycles <= bad_cycles + 1;
      end
    end
  end

  // one register access through the four-phase handshake
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int n;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    n = 0;
    while (reg_ack !== 1'b1 && n < 40) begin
      @(negedge reg_clk);
      n++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    n = 0;
    while (reg_ack !== 1'b0 && n < 40) begin
      @(negedge reg_clk);
      n++;
    end
  endtask

  logic [31:0] status;
  int beats_in = 0;
  int beats_out = 0;
  int partition_bad_cycles;

  // transfers are counted from the values that the next rising edge takes
  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out <= beats_out + 1;
    end
  end

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    m_axis_tready = 1'b1;
    mm_bus_in = {9{16'hA5C3}};
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets together, from an unknown start
    #10;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    checking = 1'b1;
    #50;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // read the ID, enable every port with its lane looped back, and wait for the links
    repeat (6) @(negedge reg_clk);
    reg_access(1'b0, REG_ID, '0, status);
    $display("ID read 0x%08h", status);
    loop_back = 1'b1;
    reg_access(1'b1, REG_CTRL, 32'h0000_000F, status);
    status = '0;
    while (status[3:0] !== 4'hF && cycle < LINK_CYCLES) begin
      reg_access(1'b0, REG_STATUS, '0, status);
    end
    $display("STATUS read 0x%08h at cycle %0d", status, cycle);

    // one data frame of two beats to channel 0 of port 0, which its lane returns to m_axis
    @(negedge clk);
    while (s_axis_room[0] !== 1'b1 && cycle < RUN_CYCLES) begin
      @(negedge clk);
    end
    for (int beat = 0; beat < 2; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{32'h1000_0000 + 32'(beat)}};
      s_axis_tkeep = 16'hFFFF;
      s_axis_tlast = 1'(beat == 1);
      s_axis_tdest = 7'h00;
      while (s_axis_tready !== 1'b1 && cycle < RUN_CYCLES) begin
        @(negedge clk);
      end
      beats_in++;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end
    $display("s_axis beats sent %0d, m_axis beats received %0d", beats_in, beats_out);
    partition_bad_cycles = dut.u_port0.u_xcheck.bad_cycles + dut.u_port1.u_xcheck.bad_cycles
                         + dut.u_port2.u_xcheck.bad_cycles + dut.u_port3.u_xcheck.bad_cycles;
    if (bad_cycles > 0 || partition_bad_cycles > 0) begin
      $fatal(1, "FAIL control outputs unknown in %0d of %0d checked cycles at the top, %0d at the partitions",
             bad_cycles, checked_cycles, partition_bad_cycles);
    end
    $display("PASS control outputs known in all %0d checked cycles", checked_cycles);
    $finish;
  end

endmodule
