# Counts of the source and of s_axis in the workload window, for a diagnosis by hand; applied after
# workload_window.sed on a scratch copy (command in run record rates-3), not used by any target.
# Per port: cycles with frames waiting for fewer than three channels, cycles in which the port had
# no frame to offer under the room rule, cycles with no frame waiting, the mean of the frames
# waiting, and the s_axis stall cycles (valid without ready) whose beat was for the port; and the
# packets whose last beat s_axis took.

/^  longint rx_words;$/a\
  longint diag_fewch[PORTS];\
  longint diag_nooffer[PORTS];\
  longint diag_waiting[PORTS];\
  longint diag_empty[PORTS];\
  longint diag_stall_port[PORTS];\
  longint diag_packets;

/^    source.drive(s_axis_room);$/i\
    if (window_open) begin\
      for (int p = 0; p < PORTS; p++) begin\
        automatic int chans = 0;\
        for (int c = 0; c < VCS; c++) begin\
          if (source.frames[p][c].size() > 0) chans++;\
        end\
        if (chans < 3) diag_fewch[p]++;\
        if (source.offer(s_axis_room, p) < 0) diag_nooffer[p]++;\
        diag_waiting[p] += source.pending_port(p);\
        if (source.pending_port(p) == 0) diag_empty[p]++;\
      end\
      if (s_axis_tvalid && !s_axis_tready) diag_stall_port[s_axis_tdest[5:4]]++;\
      if (s_axis_tvalid && s_axis_tready && s_axis_tlast) diag_packets++;\
    end

/^    \$display("workload window: %0d words sent, /a\
    for (int p = 0; p < PORTS; p++) begin\
      $display("DIAG port %0d fewer_than_3_channels %0d no_offer %0d empty %0d mean_waiting %0.1f stalls %0d", p,\
               diag_fewch[p], diag_nooffer[p], diag_empty[p], real'(diag_waiting[p]) / 3000.0, diag_stall_port[p]);\
    end\
    $display("DIAG packets %0d", diag_packets);
