  // one port's transmit rate with frames always waiting for a set number of channels

  int rate_port;
  int rate_channels;
  int rate_bytes;
  int rate_waiting;

  function automatic void rate_top_up();
    for (int c = 0; c < rate_channels; c++) begin
      while (source.frames[rate_port][c].size() < rate_waiting) source.add_packet(rate_port, c, rate_bytes);
    end
  endfunction

  task automatic rate_cycles(int n);
    repeat (n) begin
      cycles(1);
      rate_top_up();
    end
  endtask

  task automatic test_rates();
    int warmup;
    int window;
    longint start_ns;
    longint end_ns;
    longint mbps;
    longint frames[MAX_VC];
    longint data_words;
    longint control_words;
    longint idle_runs;
    longint last_end[MAX_VC];
    longint turnaround;
    longint turnarounds;
    longint fct_back;
    longint fct_backs;
    longint end_seen[MAX_VC];
    int vc;
    lane_word_t out;
    lane_word_t in;
    word_kind_t kind;
    word_kind_t last_kind;
    string counts;

    rate_port = 1;
    rate_channels = 1;
    rate_bytes = 128;
    rate_waiting = 4;
    warmup = 1000;
    window = 4000;
    void'($value$plusargs("rate_port=%d", rate_port));
    void'($value$plusargs("rate_channels=%d", rate_channels));
    void'($value$plusargs("rate_bytes=%d", rate_bytes));
    void'($value$plusargs("rate_window=%d", window));
    watchdog = 60000;
    reg_hold_every = 0;
    check("rate_settings", rate_port >= 0 && rate_port < PORTS && rate_channels >= 1 && rate_channels <= VCS &&
          rate_bytes >= 1 && rate_bytes <= 4 * FRAME_WORDS,
          $sformatf("port %0d, %0d channels, %0d bytes", rate_port, rate_channels, rate_bytes));
    bring_up(4'(1 << rate_port));

    // warm-up with every chosen channel loaded
    rate_top_up();
    rate_cycles(warmup);

    // window: words on the port's lane output, and the round trips that pace one channel
    for (int c = 0; c < MAX_VC; c++) begin
      frames[c] = 0;
      last_end[c] = -1;
      end_seen[c] = -1;
    end
    data_words = 0;
    control_words = 0;
    idle_runs = 0;
    turnaround = 0;
    turnarounds = 0;
    fct_back = 0;
    fct_backs = 0;
    vc = 0;
    last_kind = W_IDLE;
    start_ns = longint'($time / 1.0);
    window_open = 1'b1;
    repeat (window) begin
      cycles(1);
      rate_top_up();
      out.k = lane_tx_k[rate_port];
      out.data = lane_tx_data[rate_port];
      kind = classify(out);
      if (kind == W_IDLE && last_kind != W_IDLE) idle_runs += 1;
      if (kind == W_DATA) data_words += 1;
      if (kind inside {W_ACK, W_NACK, W_FCT}) control_words += 1;
      if (kind == W_SDF) begin
        vc = int'(out.data[11:8]);
        frames[vc] += 1;
        if (last_end[vc] >= 0) begin
          turnaround += longint'(now_cycle) - last_end[vc];
          turnarounds += 1;
        end
      end
      if (kind == W_EDF) begin
        last_end[vc] = longint'(now_cycle);
        end_seen[vc] = longint'(now_cycle);
      end
      in.k = lane_rx_k[rate_port];
      in.data = lane_rx_data[rate_port];
      if (lane_rx_valid[rate_port] && classify(in) == W_FCT && end_seen[int'(in.data[11:8])] >= 0) begin
        fct_back += longint'(now_cycle) - end_seen[int'(in.data[11:8])];
        fct_backs += 1;
        end_seen[int'(in.data[11:8])] = -1;
      end
      last_kind = kind;
    end
    window_open = 1'b0;
    end_ns = longint'($time / 1.0);

    mbps = tx_words * 32 * 1000 / (end_ns - start_ns);
    counts = "";
    for (int c = 0; c < rate_channels; c++) counts = {counts, $sformatf(" %0d", frames[c])};
    $display("RATE port %0d channels %0d bytes %0d period_ns %0.2f cycles %0d words %0d data_words %0d control_words %0d idle_runs %0d mbps %0d",
             rate_port, rate_channels, rate_bytes, clk_period, window, tx_words, data_words, control_words, idle_runs, mbps);
    $display("RATE frames per channel:%s", counts);
    $display("RATE slot turnaround %0.1f cycles from a channel's EDF to its next SDF, over %0d frames",
             turnarounds > 0 ? real'(turnaround) / real'(turnarounds) : 0.0, turnarounds);
    $display("RATE credit return %0.1f cycles from an EDF to the next FCT of its channel at the lane input, over %0d FCTs",
             fct_backs > 0 ? real'(fct_back) / real'(fct_backs) : 0.0, fct_backs);
    for (int c = rate_channels; c < MAX_VC; c++) begin
      check("rate_only_loaded_channels", frames[c] == 0, $sformatf("channel %0d sent %0d frames", c, frames[c]));
    end

    drain();
    quiet_registers(4'(1 << rate_port));
  endtask

