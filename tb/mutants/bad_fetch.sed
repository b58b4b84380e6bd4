# reference reads one word ahead of the fetch, which every read address shows
s/ref_read_address <= fetch_word;/ref_read_address <= fetch_word + 8'd1;/
