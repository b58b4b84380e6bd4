# ID register bit 0 cleared, which a read of address 0 shows
s/32'h504D4501;/32'h504D4500;/
