# INPUT DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {cv_ref_* cv_rx_* rst_n presetn paddr* psel penable pwrite pwdata*}]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {scan_mode scan_en scan_in*}]

# OUTPUT LOADS
set_load 0.020 [all_outputs]
