# clock from a leaf buffer of the top's tree
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# lane inputs from the top's south strip buffers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports lane_rx_*]

# north pins from the top band's registers and repeaters
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n txq_* rxq_ready bc_tx_* bc_rx_room cfg_* bist_* scan_en test_mode scan_in*} -filter "direction == input"]
