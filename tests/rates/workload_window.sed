# s_axis and each lane output counted in the workload window, for the rate runs

/^  longint rx_words;$/a\
  longint window_beats;\
  longint window_stalls;\
  longint window_port_words[PORTS];

/^      if (window_open && kind != W_IDLE) tx_words += 1;$/a\
      if (window_open && kind != W_IDLE) window_port_words[p] += 1;

/^    if (s_axis_tvalid && s_axis_tready) begin$/i\
    if (window_open && s_axis_tvalid && s_axis_tready) window_beats += 1;\
    if (window_open && s_axis_tvalid && !s_axis_tready) window_stalls += 1;

# +far_nacks=0: the far ends send no NACK and keep no deaf stretch, a link without faults and
# without replays; 1, as in sign-off's workload, keeps the NACK schedule of the workload

/^    string order;$/a\
    int far_nacks;

/^    nack_period = 500;$/a\
    far_nacks = 1;\
    void'($value$plusargs("far_nacks=%d", far_nacks));\
    if (far_nacks != 0 && far_nacks != 1) $fatal(1, "workload variant: +far_nacks=%0d", far_nacks);\
    if (far_nacks == 0) nack_period = 0;

/^    rx_words = 0;$/a\
    window_beats = 0;\
    window_stalls = 0;\
    for (int p = 0; p < PORTS; p++) window_port_words[p] = 0;

/^    \$display("workload window: %0d words sent, /a\
    $display("RATES settings num_vc %0d src_order %s src_vc_depth %0d far_nacks %0d", VCS, order, src_vc_depth, far_nacks);\
    $display("RATES window cycles %0d s_axis_beats %0d s_axis_stalls %0d port_words %0d %0d %0d %0d", (end_ns - start_ns) * 1000 / longint'(clk_period * 1000.0),\
             window_beats, window_stalls, window_port_words[0], window_port_words[1], window_port_words[2], window_port_words[3]);
