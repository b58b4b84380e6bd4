# u_window_loader.ring_load[4] inverted where a flow extra word loads ring slot 0
s/^\( *\)ring_load\[0\] = 1'b1;/&\n\1ring_load[4] = !ring_load[4];/
