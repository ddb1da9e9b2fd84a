s/^  localparam int NUM_VC = 16;$/  localparam int NUM_VC = 4;/
