# '!rst_n || frame_start' stuck at 0 for u_ref_patch.read_wait alone
s/read_wait  <= 1'b0;/read_wait  <= read_valid;/
