# No repair for crosstalk
# By default the repairs also sharpen the edges of nets into and over the
# hardened blocks, against crosstalk that no limit of ours asks about. At the
# top that took some thousands of buffers on the tile broadcast and the SRAM
# pins. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
