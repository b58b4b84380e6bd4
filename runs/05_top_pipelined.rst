Second round of pipelining at the top
=====================================

Run 4 left the minimum's first stage, candidate forming, the long wire from
the generator to the far tiles, the reference weights and the window
loader's beat forming as the worst paths. The RTL of commit be1a571 took
them on: every bus into the tiles passes a second spine register, the
tile-side cost register keeps the cheaper tile of each pair so that the
minimum starts from six, the perturbation offsets are registered a cycle
before issue, the generator keeps local copies of the masks and mode, and
the reference weights, the field input and the beat forming each gained a
register stage. The loop takes 22 of its 24 cycles, all nine testbench runs
pass, and the workload still runs at 5.000 cycles per pixel.

Run 5 placed that RTL with the flow of run 4. Its worst path was the new
generator-side candidate register, which the placer had pulled toward the
tiles:

::

   Startpoint: u_hyp_gen.cand_data[256]
   Endpoint: u_spine_regs.spine_cand_data[256]
    279.97  846.57 ^ rebuffer21230/Y (BUFx2_ASAP7_75t_R)
   -202.63   slack (VIOLATED)

Run 6 holds those registers in the loop region with the generator, and
leaves the tile-side registers free, so that each sits between the
generator and its tile.

===  ========  ========  ==============  =====  =======================
run  WNS (ps)  TNS (ps)  hold SS/FF      SLVT   violating endpoints
===  ========  ========  ==============  =====  =======================
4    -307.2    -108,312  +19.6 / +4.9    18.2%  at least 400
5    -202.6    -22,324   +19.5 / +0.7    9.1%   not counted
6    -190.7    -7,173    +19.3 / +1.4    10.9%  not counted
===  ========  ========  ==============  =====  =======================

The worst paths of run 6 are the wire from the generator-side candidate
register to the tile-side one for the far west tiles (-190.7 ps), which is
about 200 um a cycle because the generator sits at the east end of the
spine beside the row stores, and candidate forming inside the generator
(``forming`` to ``high_hyp``, -184 ps). The first needs the generator and
row stores nearer the middle of the spine, as the plan had it, which means
moving the row store SRAMs; the second needs one more stage of candidate
forming in the RTL.

At the spine cut the global route guides exceed the tracks on M4 (1,215 of
1,046) and M6 (2,284 of 2,097) although the overflow reads 0, with 3,118
nets crossing against the plan's 1,200. The second spine register and the
wider cost return added to the count. This must be understood before
detailed routing. Not run: clock tree, routing, IR drop, DRC.
