# Metal ECO settings, read after the top's setup.tcl
# The ECO reads the leakage ECO top and writes its own level. MECO_BASE and
# MECO_RESULTS move either, for a trial on another build.
set base $root/build/pme_top_eco
set results $root/build/pme_top_meco
if {[info exists ::env(MECO_BASE)]} {
    set base $::env(MECO_BASE)
}
if {[info exists ::env(MECO_RESULTS)]} {
    set results $::env(MECO_RESULTS)
}

# DEF of the final database and parasitics: the ECO's spliced DEF, or with
# MECO_DEF the base's, which the timing compares against
set final_def $results/6_final.def
set final_folder $results
if {[info exists ::env(MECO_DEF)]} {
    set final_def $::env(MECO_DEF)
    set final_folder $results/base
}

# The top times its tiles by the views of the ECO tile
set eco_tile_views $root/build/pme_tile_eco/views
dict set macro_views pme_tile [dict create lef $eco_tile_views/pme_tile.lef \
    SS $eco_tile_views/pme_tile_slow.lib TT $eco_tile_views/pme_tile_typical.lib \
    FF $eco_tile_views/pme_tile_fast.lib]

# Read data bits of ERROR_LINE: ROW, REF and TGT
set error_line_bits {0 1 2 3 4 5 6 7 8 9 10 12 13}

# Synthesis
# The spares lie up to tens of micrometres from the pins they serve, and
# synthesis sees no wire, so 100 ps of the period is kept for the detours.
set clock_margin 100
set logic_netlist $results/error_line_logic.v

# Spares
# A touched net whose spares lie further than buffer_span (um) from its
# driver gets spare buffers in front of its far spares.
set buffer_span 40.0

# Held route
# Held nets within free_reach (um) of a violation that the held wires left
# are freed for the next pass.
set free_reach 0.5
