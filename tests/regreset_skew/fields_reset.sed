/^  always_ff @(posedge reg_clk) begin$/{
s/begin$/or negedge rst_n) begin/
s/reg_clk)/reg_clk/
n
s/^    if (start) begin$/    if (!rst_n) begin\
      access_we <= 1'b0;\
      access_addr <= '0;\
      access_wdata <= '0;\
    end else if (start) begin/
}
