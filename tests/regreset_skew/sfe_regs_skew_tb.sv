`timescale 1ns/1ps

module sfe_regs_skew_tb;
  import sfe_pkg::*;

  localparam real CLK_NS = 8.0;
  localparam real REG_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real SKEW_NS = 0.2;
  localparam real STEP_NS = 0.1;

  // clk and reg_clk repeat their phases every 200 ns, so trials that start on this grid see the
  // same edges at the same offsets
  localparam real TRIAL_GRID_NS = 400.0;

  localparam logic [11:0] TIMEOUT_1 = 12'h201;
  localparam logic [31:0] WRITTEN = 32'h0000_0400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic early_rst_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic [NUM_PORTS-1:0][31:0] cfg_rdata;
  logic [NUM_PORTS-1:0] cfg_link_up;
  logic [NUM_PORTS-1:0] cfg_idle;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_NS / 2.0) reg_clk = ~reg_clk;
  end

  assign cfg_link_up = '0;
  assign cfg_idle = '1;

  // port registers answer with their port and offset
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_rdata
    assign cfg_rdata[p] = 32'h5000_0000 | (32'(p) << 8);
  end

  // two copies of the register block with the same inputs
  // the copy named early takes reg_rst_n SKEW_NS sooner; the access fields that a trial names
  // reach the core of dut from early, which is the register block whose reset tree reaches
  // those flip-flops first
  logic [NUM_PORTS-1:0] dut_cfg_enable;
  logic [NUM_PORTS-1:0] dut_cfg_req;
  logic dut_cfg_we;
  logic [7:0] dut_cfg_addr;
  logic [31:0] dut_cfg_wdata;
  logic [NUM_PORTS-1:0] dut_port_enable;
  logic [NUM_PORTS-1:0] dut_port_idle;
  logic dut_bist_start;
  logic dut_reg_ack;
  logic [31:0] dut_reg_rdata;

  logic [NUM_PORTS-1:0] early_cfg_enable;
  logic [NUM_PORTS-1:0] early_cfg_req;
  logic early_cfg_we;
  logic [7:0] early_cfg_addr;
  logic [31:0] early_cfg_wdata;
  logic [NUM_PORTS-1:0] early_port_enable;
  logic [NUM_PORTS-1:0] early_port_idle;
  logic early_bist_start;
  logic early_reg_ack;
  logic [31:0] early_reg_rdata;

  sfe_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_rst_pin_n (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (dut_reg_ack),
    .reg_rdata      (dut_reg_rdata),
    .cfg_enable     (dut_cfg_enable),
    .cfg_req        (dut_cfg_req),
    .cfg_we         (dut_cfg_we),
    .cfg_addr       (dut_cfg_addr),
    .cfg_wdata      (dut_cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_link_up    (cfg_link_up),
    .cfg_idle       (cfg_idle),
    .port_enable    (dut_port_enable),
    .port_idle      (dut_port_idle),
    .hold           (1'b0),
    .bist_start     (dut_bist_start),
    .bist_running   (1'b0),
    .bist_done      (1'b0),
    .bist_refused   (1'b0),
    .bist_passed    (1'b0),
    .bist_fail      (16'h0)
  );

  sfe_regs early (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (early_rst_n),
    .core_rst_pin_n (rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (early_reg_ack),
    .reg_rdata      (early_reg_rdata),
    .cfg_enable     (early_cfg_enable),
    .cfg_req        (early_cfg_req),
    .cfg_we         (early_cfg_we),
    .cfg_addr       (early_cfg_addr),
    .cfg_wdata      (early_cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_link_up    (cfg_link_up),
    .cfg_idle       (cfg_idle),
    .port_enable    (early_port_enable),
    .port_idle      (early_port_idle),
    .hold           (1'b0),
    .bist_start     (early_bist_start),
    .bist_running   (1'b0),
    .bist_done      (1'b0),
    .bist_refused   (1'b0),
    .bist_passed    (1'b0),
    .bist_fail      (16'h0)
  );

  // fields reached early, by trial
  logic early_we;
  logic [11:0] early_addr;
  logic [31:0] early_wdata;

  initial begin
    early_we = 1'b0;
    early_addr = '0;
    early_wdata = '0;
    force dut.u_core.access_we = early_we ? early.u_front.access_we : dut.u_front.access_we;
    force dut.u_core.access_addr = (dut.u_front.access_addr & ~early_addr) | (early.u_front.access_addr & early_addr);
    force dut.u_core.access_wdata = (dut.u_front.access_wdata & ~early_wdata) | (early.u_front.access_wdata & early_wdata);
  end

  // what the core of dut does
  int writes;
  int wrong_writes;
  int bist_starts;
  string wrong_text;

  always @(posedge clk) begin
    if (dut_cfg_req != '0 && dut_cfg_we) begin
      writes += 1;
      if (dut_cfg_req != 4'b0010 || dut_cfg_addr != TIMEOUT_1[7:0] || dut_cfg_wdata != WRITTEN) begin
        wrong_writes += 1;
        wrong_text = $sformatf("cfg_req %b addr %h data %h", dut_cfg_req, dut_cfg_addr, dut_cfg_wdata);
      end
    end
    if (dut_bist_start) bist_starts += 1;
  end

  // edge that starts DECODE of the traced access
  bit tracing;
  realtime decode_start;

  always @(posedge clk) begin
    #0.01;
    if (tracing && dut.u_core.state.name() == "DECODE") begin
      decode_start = $realtime - 0.01;
      tracing = 0;
    end
  end

  // register port
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                        output bit done);
    int n;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    n = 0;
    done = 0;
    while (n < 40) begin
      @(posedge reg_clk);
      #0.01;
      n += 1;
      if (dut_reg_ack === 1'b1) begin
        done = 1;
        break;
      end
    end
    rdata = dut_reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    n = 0;
    while (dut_reg_ack !== 1'b0 && n < 40) begin
      @(posedge reg_clk);
      #0.01;
      n += 1;
    end
  endtask

  task automatic to_grid();
    realtime left;
    left = TRIAL_GRID_NS - ($realtime - TRIAL_GRID_NS * $floor($realtime / TRIAL_GRID_NS));
    #(left);
  endtask

  // both domains reset, CTRL set to 1111
  task automatic fresh_start(output bit ready);
    logic [31:0] rdata;
    bit done;
    to_grid();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    early_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    early_rst_n = 1'b1;
    access(1'b1, REG_CTRL, 32'hF, rdata, done);
    ready = done && dut_port_enable == 4'hF;
    writes = 0;
    wrong_writes = 0;
    bist_starts = 0;
    wrong_text = "";
    tracing = 0;
  endtask

  // one write of TIMEOUT 1, with reg_rst_n at a given time from the edge that starts DECODE
  realtime trial_start;

  task automatic trial(input realtime decode_offset, input realtime reset_at, input bit with_reset, output bit ready);
    fresh_start(ready);
    trial_start = $realtime;
    fork
      begin
        @(negedge reg_clk);
        reg_we = 1'b1;
        reg_addr = TIMEOUT_1;
        reg_wdata = WRITTEN;
        reg_req = 1'b1;
        tracing = 1;
      end
      if (with_reset) begin
        #(decode_offset + reset_at - SKEW_NS);
        early_rst_n = 1'b0;
        #(SKEW_NS);
        reg_rst_n = 1'b0;
        #(RESET_NS);
        reg_req = 1'b0;
        early_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
  endtask

  int failures;
  int trials;
  int done_whole;
  int not_done;

  task automatic judge(string pattern, realtime reset_at);
    logic [31:0] rdata;
    bit done;
    bit good;

    // the core's registers are read back through the port once it takes requests again
    repeat (8) @(posedge reg_clk);
    access(1'b0, REG_CTRL, '0, rdata, done);
    good = done && rdata == 32'hF && dut_port_enable == 4'hF && wrong_writes == 0 && bist_starts == 0 && writes <= 1;
    trials += 1;
    if (writes == 1 && wrong_writes == 0) done_whole += 1;
    if (writes == 0) not_done += 1;
    if (!good) begin
      failures += 1;
      if (failures <= 20) begin
        $display("MISS regreset_skew %s, reg_rst_n %0.2f ns after the edge that starts DECODE: CTRL read %h (done %0d), port_enable %b, %0d writes, %0d wrong (%s), %0d BIST starts",
                 pattern, reset_at, rdata, done, dut_port_enable, writes, wrong_writes, wrong_text, bist_starts);
      end
    end
  endtask

  initial begin
    bit ready;
    realtime offset;
    realtime reset_at;
    string pattern;
    int patterns;
    failures = 0;
    trials = 0;
    done_whole = 0;
    not_done = 0;
    tracing = 0;

    // where DECODE starts, from a write without reset
    trial(0.0, 0.0, 0, ready);
    wait (!tracing);
    offset = decode_start - trial_start;
    repeat (20) @(posedge reg_clk);
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    if (!ready || writes != 1 || wrong_writes != 0) begin
      $error("FAIL regreset_skew: the write without reset was not done (ready %0d, %0d writes, %s)", ready, writes, wrong_text);
      $finish;
    end
    $display("write request to DECODE: %0.2f ns", offset);

    // the reset assertion swept over the decode cycle from three cycles before it to a nanosecond after, each field
    // reached early in turn, and no field early
    patterns = 6;
    for (int k = 0; k < patterns; k++) begin
      early_we = 1'b0;
      early_addr = '0;
      early_wdata = '0;
      case (k)
        0: pattern = "no skew";
        1: begin
          pattern = "access_addr[9] early";
          early_addr = 12'h200;
        end
        2: begin
          pattern = "access_addr[0] early";
          early_addr = 12'h001;
        end
        3: begin
          pattern = "access_we early";
          early_we = 1'b1;
        end
        4: begin
          pattern = "access_wdata early";
          early_wdata = '1;
        end
        default: begin
          pattern = "access_addr and access_wdata early";
          early_addr = '1;
          early_wdata = '1;
        end
      endcase
      for (reset_at = -3.0 * CLK_NS; reset_at <= CLK_NS + 1.0 + STEP_NS / 2.0; reset_at += STEP_NS) begin
        trial(offset, reset_at, 1, ready);
        if (!ready) begin
          failures += 1;
          $display("MISS regreset_skew %s: CTRL not set before the trial", pattern);
        end
        judge(pattern, reset_at);
      end
    end

    $display("trials %0d: write done whole %0d, not done %0d, failed %0d", trials, done_whole, not_done, failures);
    if (failures == 0 && trials > 0) $display("PASS regreset_skew");
    else $error("FAIL regreset_skew");
    $finish;
  end

endmodule
