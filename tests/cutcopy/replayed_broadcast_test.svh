  // A broadcast completes inside a long data frame on port 0, and the far end NACKs it at its
  // SBF, so the replay starts at the data frame's SDF and the broadcast is accepted inside the
  // replayed copy. The lane words of port 0 and the far end's NACKs are printed.

  task automatic test_replayed_broadcast();
    int n;
    int nacks0;
    int sdfs;
    int sbfs;
    int replay_sdf;
    int replay_sbf;
    int replay_ebf;
    int first_edf;
    lane_word_t word;
    watchdog = 40000;
    reg_hold_every = 0;
    bring_up(4'h1);
    nacks0 = far[0].nacks_out;
    capture[0] = 1'b1;

    // the data frame, then the broadcast once four of its data words have left
    source.add_packet(0, 0, 128);
    n = 0;
    while (captured[0].size() < 5 && n < 2000) begin
      cycles(1);
      n += 1;
    end
    far[0].fake_nack_bcast = 1;
    far[0].fake_nack_at = 0;
    source.add_bcast(4'h1, {rand32(), rand32()});
    n = 0;
    while (far[0].fake_nack_at >= 0 && n < 2000) begin
      cycles(1);
      n += 1;
    end
    check("replayed_broadcast_nack_placed", far[0].fake_nack_at < 0, "the broadcast never reached the far end");
    far[0].fake_nack_at = -1;
    cycles(300);
    capture[0] = 1'b0;

    // the case is set up when the replay's first word is the data frame's SDF and the broadcast
    // ends inside that copy before any EDF
    sdfs = 0;
    sbfs = 0;
    replay_sdf = -1;
    replay_sbf = -1;
    replay_ebf = -1;
    first_edf = -1;
    foreach (captured[0][i]) begin
      word = captured[0][i];
      case (classify(word))
        W_SDF: begin
          sdfs += 1;
          if (sdfs == 2) replay_sdf = i;
        end
        W_SBF: begin
          sbfs += 1;
          if (sbfs == 2) replay_sbf = i;
        end
        W_EBF: if (sbfs == 2 && replay_ebf < 0) replay_ebf = i;
        W_EDF: if (first_edf < 0) first_edf = i;
        default: ;
      endcase
      if (classify(word) != W_DATA) $display("replayed broadcast: word %0d of port 0 %s", i, word_text(word));
    end
    $display("replayed broadcast: %0d words, %0d SDFs, %0d NACKs of the far end", captured[0].size(), sdfs,
             far[0].nacks_out - nacks0);
    check("replayed_broadcast_set_up", replay_sdf > 0 && captured[0][replay_sdf] == captured[0][0] && replay_sdf < replay_sbf &&
          replay_sbf < replay_ebf && replay_ebf < first_edf,
          $sformatf("replayed SDF at word %0d, SBF %0d, EBF %0d, first EDF %0d", replay_sdf, replay_sbf, replay_ebf, first_edf));
    drain();
    quiet_registers(4'h1);
  endtask

