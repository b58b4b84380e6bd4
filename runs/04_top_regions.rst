Top placement with regions and repair
=====================================

After the RTL of commit d87f448 (registered field output, second cost
register, split winner and move, registered line read data), we placed the
top again and read its paths. Two things in the flow hid or caused misses.
``scan_en`` had been left free in the func analysis, so about 520 endpoints
failed on paths that exist only in shift mode, at 10 ns. The top is now
timed with ``scan_en`` at its func value, as sign-off times it; the
``scan_en`` tree and hold in shift remain to be closed in shift mode. And
the placer spread the loop logic along the spine, putting both cost stages
next to the tile ends, about 350 um from the minimum.

Every run below is func at SS after ``repair_design`` and ``repair_timing``
following global placement. Overflow at the spine cut was 0 in every run.

===  ==================================================  ========  ==========  =============  =====  ======
run  change                                              WNS (ps)  TNS (ps)    hold SS/FF     SLVT   cells
===  ==================================================  ========  ==========  =============  =====  ======
0    flow as it stood, scan_en at func value             -720.0    -100,965    +32.1 / -6.5   13.8%  79,117
1    west region with the active set; loop in the strip  -1952.7   -629,800    +19.9 / +4.0   16.1%  87,759
4    loader, patch, generator and minimum in the strip   -1714.4   -2,611,424  +21.1 / +5.6   27.5%  141,370
5    loop in three boxes round the row stores            -1495.8   -113,977    +19.9 / -7.4   14.1%  80,638
6    loop in one 110 um box at the strip's east end      -747.2    -121,326    +19.5 / +3.7   17.2%  88,318
8    run 6 with the mask and weight tables left free     -307.2    -108,312    +19.6 / +4.9   18.2%  87,228
===  ==================================================  ========  ==========  =============  =====  ======

Run 8 is kept (commit f239ebe). Fencing all of the front and loop logic into
the 30 um strip (runs 4 and 7) overfilled it by about 906 um2 of registers
before repair, and timing collapsed. Splitting the generator over three boxes
(run 5) put its halves far apart.

The paths left in run 8 are mostly logic depth:

==================================================  ========  ===========================================
path                                                slack     cause
==================================================  ========  ===========================================
u_spine_regs cost to u_min12 group cost             -307 ps   first stage of the minimum, about 20 levels
u_ref_patch window age to reference weight          -302 ps   weight lookup in one cycle, spread cells
u_hyp_gen candidate to the tile-side register       -287 ps   one wire from the generator to a far tile
u_hyp_gen LFSR to candidate                         -276 ps   candidate forming in one cycle
u_window_loader shape to window beat                -234 ps   loader cells drifted east
==================================================  ========  ===========================================

The global route of run 8 warned of congestion (GRT-0115), and at the cut
the route guides exceed the tracks on M4 (1,136 of 1,046) and M6 (2,219 of
2,097) although the overflow reads 0. This needs looking into before
detailed routing. Hold at FF (+4.9 ps) is before any clock tree.
