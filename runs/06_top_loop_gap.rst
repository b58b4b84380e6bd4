A compact loop between the line SRAMs and the row stores
======================================================

Run 6 left the top at WNS -190.7 ps. Its worst paths, the spine candidate
wire to the far tiles and candidate forming, were not long in logic: the
path reports of run 6 read about 350 ps of gates and 700 ps of buffers, and
the cells of the generator's paths sat in the tile channels, the 2 um
clearance strips and the row stores' pin channels, with repair buffers
going back and forth between them (one candidate bit went from x = 292 um to
329, 487, 509, back to 329 and on to 515 um). The loop region was the strip
between the two rows of line SRAMs, 110 x 26 um, too thin for the loop's
logic, so it spilled into whatever space lay near.

Floorplan of runs 7 to 11 (commit 1e16973)
------------------------------------------

The line SRAMs now start at the west-end logic (x = 62 um) and the four row
stores end at the east edge, so the spine between them, about 63 um wide,
is free over its whole height (118 um). The loop region is that box. The
row stores keep their pins toward it. The top's outline, the tile rows, the
channels and the pins are unchanged.

Runs
----

Each run adds one change to the one before. Runs 7 to 10 were placed from
the working tree on the way to the commit named in the run table.

===  ==================================================  ========  ========  =============  =====
run  change                                              WNS (ps)  TNS (ps)  hold SS / FF   SLVT
===  ==================================================  ========  ========  =============  =====
7    loop region in the gap                              -393.6    -1,363.6  +19.4 / -6.0   7.1%
8    the reference patch logic in the loop region too    -72.5     -820.3    +19.4 / -9.2   8.7%
9    the output FIFO's free count registered in the      -161.7    -5,278.1  -5.2 / -9.3    8.3%
     generator (RTL, commit 0315177)
10   the written reference row count registered in the   -70.0     -70.0     -5.3 / -7.1    8.8%
     patch logic (RTL, commit 7be98d4)
11   the bottom row's line decoded a cycle early (RTL,   -16.2     -95.6     +19.3 / -8.9   7.1%
     commit cb9a89b)
===  ==================================================  ========  ========  =============  =====

What each run showed:

* Run 7: only six endpoints failed, all in the reference patch logic's beat
  forming (``window_age`` to ``formed_index``, -393.6 ps). Left free, that
  logic had drifted over the row stores and its path went round them, up
  and down 90 um a few times.
* Run 8: with the patch logic in the loop region the worst path was the
  output FIFO's free count from the field logic at the west end into the
  issue decision, whose issue signal goes back west to the window loader
  (-72.5 ps).
* Run 9: those paths met; the written reference row count from the stream
  logic at the west end into the patch logic's fetch decision failed
  (-161.7 ps). It had met in run 8 by placement alone.
* Run 10: one endpoint failed, the select of the bottom row's word from the
  ten reference lines (``capture_line`` to ``row_word``, -70.0 ps).
* Run 11: eight endpoints fail, none below -16.2 ps: a read data register
  of the register port (-16.2 ps) and seven bits of the row-above
  neighbour's move into the winner's low half (-15.9 ps).

The hold figures are before any clock tree and without hold repair; the FF
misses (-9 ps at most) are left to the clock tree stage.

The spine cut
-------------

At the cut 10 um west of the centre, run 11 has 1,821 nets crossing and no
overflow; the route guides use 957 of 1,300 tracks on M2, 873 of 1,046 on
M4 and 834 of 2,097 on M6, all under the tracks (run 6: 3,118 nets, M4 and
M6 over). The loop and its candidate registers no longer sit west of the
cut, which takes the candidate buses and the cost return off it.

Still open: routability at the row stores
-----------------------------------------

The global route of every run from 6 on warns that about a fifth of the die
asks for more than detailed routing can fill. In runs 8 to 11 the worst
gcells are at the west pin edge of the first row store (near x = 393,
y = 113 um, up to 476% in run 11), and the congestion report lists
horizontal congestion along that edge. Each row store has its data, address
and control pins, over 500, on that one 84 um edge. This has to be solved
before detailed routing, with wider pin channels or another arrangement of
the row stores; no run has tried either yet.

Not run: clock tree, routing, IR drop, DRC.
