# u_control.win_load[b] without win_valid_q, so a slot loads on win_beat alone
s/win_load\[b\] = win_valid_q && win_beat_q == 3'(b);/win_load[b] = win_beat_q == 3'(b);/
