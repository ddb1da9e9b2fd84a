# after a replay the cut frame starts again at its SDF instead of resuming at its first unsent word
/^        if (replay_start) begin$/,/^        end else begin$/ s/^          if (data_open) begin$/          if (1'b0) begin/
