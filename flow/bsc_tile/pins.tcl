# Tile pins

# Records in from the feeder on the north edge, lane words out at its east end towards the lane ports
place_pin_row {rec_valid rec_data[*]} north 0.04 0.60 Metal2
place_pin_row {wt_valid wt_data[*]} north 0.76 0.98 Metal2

# Epoch broadcast from the west mouth of the channel, clock in the middle, stall at the east end
place_pin_row {bc_load bc_serving bc_tag[*] bc_gain_a[*] bc_gain_b[*] bc_u_a[*] bc_v_a[*] bc_u_b[*] bc_v_b[*]} \
  south 0.04 0.46 Metal2
place_pin_row {clk} south 0.50 0.50 Metal2
place_pin_row {rst_n test_mode scan_en scan_in[*] scan_out[*]} south 0.53 0.62 Metal2
place_pin_row {stall} south 0.97 0.97 Metal2
