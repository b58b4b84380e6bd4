# win_data bit 0 inverted on every beat, which a valid beat shows
s/    win_data_n <= ~formed;/    win_data_n <= ~formed ^ 192'd1;/
