# clocks from the chip's clock buffers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]

# lane PCS, south edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports lane*_rx_*]

# payload interconnect, north edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s_axis_* m_axis_*} -filter "direction == input"]

# payload processor, west edge
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports mm_bus_in*]

# register master, resets and tester, north edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_n reg_rst_n scan_en test_mode scan_in*}]
