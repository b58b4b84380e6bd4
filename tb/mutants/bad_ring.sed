# ring slot 4 never takes the flow high extra word, so a valid beat reads an old word
s/^\( *\)ring_load\[4\] = 1'b1;/\1ring_load[4] = 1'b0;/
