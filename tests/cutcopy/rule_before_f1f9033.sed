# the SDF rule without the cut-copy excuse of a frame opened after this end's NACK
s/frame_error("SDF inside an open data frame", now_cycle - last_withhold < 4000 || rd_cut);/frame_error("SDF inside an open data frame", now_cycle - last_withhold < 4000);/
