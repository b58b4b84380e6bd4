# px_x steps by two along a row, which moves every window read after the first pixel
s/px_x    <= px_x + 11'd1;/px_x    <= px_x + 11'd2;/
