module scan_flush #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int arrival [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int cycles;
  int failed;

  // chain lengths, one a line in chain order
  initial begin
    string path;
    int file;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d", length[c]) != 1 || length[c] < 1) begin
        $fatal(1, "%s has no length for chain %0d", path, c);
      end
    end
    $fclose(file);
  end

  // a single one, fifteen zeros, then alternating bits whose phase differs between neighbouring chains
  function automatic logic pattern(int chain, int t);
    if (t == 0) begin
      return 1'b1;
    end
    if (t < 16) begin
      return 1'b0;
    end
    return 1'((t + chain) % 2);
  endfunction

  // scan_out just before shift edge t: the zeros of the fill until the pattern has come through
  function automatic logic expected(int chain, int t);
    if (t < length[chain]) begin
      return 1'b0;
    end
    return pattern(chain, t - length[chain]);
  endfunction

  // Every chain is first filled with zeros, since registers without a reset start unknown.
  // The pattern then shifts through every chain at once, sampled before each edge.
  initial begin
    scan_in = '0;
    wait (start === 1'b1);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      arrival[c] = -1;
      mismatches[c] = 0;
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = 2 * longest + 32;
    $display("filling %0d chains with zeros for %0d cycles, then shifting the pattern for %0d", CHAINS, longest + 8, cycles);
    repeat (longest + 8) begin
      @(negedge clk);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] === 1'b1 && arrival[c] < 0) begin
          arrival[c] = t;
        end
        if (scan_out[c] !== expected(c, t)) begin
          if (mismatches[c] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected(c, t));
          end
          mismatches[c]++;
        end
        scan_in[c] = pattern(c, t);
      end
    end

    // one line a chain, then the verdict
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("PASS chain %0d: length %0d, the leading one arrived after %0d cycles", c, length[c], arrival[c]);
      end else begin
        $display("FAIL chain %0d: length %0d, the leading one arrived after %s, %0d of %0d bits wrong", c, length[c],
                 arrival[c] < 0 ? "no cycle" : $sformatf("%0d cycles", arrival[c]), mismatches[c], cycles);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end
    $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
