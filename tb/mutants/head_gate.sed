# u_window_loader.u_head_gate.enable stuck at 1
s/\.enable      (terms_fresh \&\& !head_fresh),/.enable      (1'b1),/
