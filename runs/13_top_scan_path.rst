Top scan path in the RTL and the test nets' trees (run 21)
===========================================================

Equivalence
-----------

The sign-off equivalence of run 14 failed on the tiles' scan inputs (run 16
stopped on an entry that tried to list them as inserted, which the command
takes only for the top's own ports):

::

   FAIL  equiv        60 of 7290 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], ...
   FAIL  rtl          144 of 14065 registers' next states are undecided ... u_hyp_gen.cand_data[144], ...

The RTL tied every tile's ``scan_in`` low and left its ``scan_out`` open,
and the stitch after placement drove the 60 tile inputs from the chains, so
the layout's netlist differed from the RTL at exactly those pins. We moved
that part of the chains into the RTL (commit 00eed6c, the first RTL change
after the freeze at fee2233). Each core chain now runs from
``scan_in[k]`` through two head stages (``scan_head``) and four tile chains
in the order that the stitch used before: the north row west to east, then
the south row east to west. The floorplan leaves the head stages as plain
flops, the stitch checks that the RTL's order is the one the placed tiles
give, and it links only the top's own flops behind the last tile chain and
the two flops beside ``scan_out[k]``. The two flops that the stitch used to
pick beside ``scan_in[k]`` are now the head stages, so the chains are two
flops longer (3,350 or 3,351).

On the routed top of run 21 (commit 227a280) the sign-off command's
equivalence and RTL checks pass in full:

::

   equiv/registers  14092 of 14092 registers' next states proved equal to the synthesised netlist
   equiv/macros     7290 of 7290 macro inputs proved equal to the synthesised netlist
   rtl/registers    14095 of 14095 registers' next states proved equal to the RTL
   rtl/macros       7290 of 7290 macro inputs proved equal to the RTL

The undecided registers (144 in run 14, 152 in the pending list),
``u_hyp_gen.cand_data`` among them, were decided once the tile inputs matched, so no other cause was left to
find. The three pending rows were removed.

The project's own equivalence run of the synthesized top (``make -f
flow/Makefile top-equiv``) was run again on the new netlist. It ended
INCONCLUSIVE after 1,674 s of its 1,800 s budget, with 3,291 registers of the
reference unmatched, and again after 1,573 s with ``unset_registers:
chosen_after_reset`` in a copy of its job. It stays a listed miss; the
sign-off command's own proof of the same netlist passes.

Slew on the test nets
---------------------

Run 16 had 94 pins over the slew limit at SS, all on ``scan_en_n`` (one
INVx1 driving the 38 scan muxes across the die) and on ``scan_en`` SE pins.
The repair after detailed routing holds the test ports constant and leaves
their nets alone. The stitch is now followed by a tree builder for
``scan_en``, ``test_mode`` and ``scan_en_n``. It first removes the buffers
that placement had put on the net (1,119 on ``scan_en``), then groups the
loads by halving the longer side until a group has at most 16 pins within a
40 um half perimeter, and puts a BUFx4f at each group's centre. Above the
leaves it gathers buffers within 100 um with a BUFx8, and repeaters join
the driver to the last level.

::

   test tree: scan_en buffers by level 1086, 128, 26, 14, 11, 6, 4, 2, 1, 2 repeaters, 1119 buffers of placement removed
   test tree: test_mode buffers by level 6, 2, 0 repeaters, 0 buffers of placement removed
   test tree: scan_en_n buffers by level 8, 4, 3, 1, 0 repeaters, 0 buffers of placement removed

The first tree was a plain star per level (span times three a level), and
the router's repair reported the trunk buffers' inputs 6.5 times over the
limit. With the 100 um levels and repeaters, sign-off's electrical check on
run 21 still failed:

::

   slew/func/SS: 88 pins over; worst scan_en_tree_0_958/A 0.5024 ns (at most 0.32)

All 88 pins were SE pins in ``u_hyp_gen`` and two leaf buffers fed from the
same net. Repair after placement had removed 368 of the 1,086 leaf buffers
and hung their flops on the level above, 85 loads on one BUFx8. The tree's
buffers are now marked not to be touched once the tree is built (repair may
still buffer their nets), and all 1,086 leaves survive placement. An earlier
read of 1 pin over came from a build whose tree nets had their buffers' own
names; the netlist reader refused that build, so that read is not counted.

=====================================  =========  ========
figure                                 run 16     run 21
=====================================  =========  ========
slew pins over at SS (sign-off)        94         88
of them on scan_en_n                   38         0
equiv macros equal (of 7,290)          7,230 (a)  7,290
rtl registers undecided                144 (a)    0
cells                                  88,480     82,284
setup / hold at FF, flow (ps)          +5.9/+5.5  +2.6/+1.4
=====================================  =========  ========

(a) run 14, the last run whose equivalence check ran.

Run 21 has the clock stage of run 16, so its hold and cell figures are not
those of the new clock tree (runs/10_top_clock_tree.rst).

Runs 22 to 25
-------------

The clock tree of run 18, the power grid of runs/11_top_power_grid.rst and
these changes were then put together.

Run 22 (the new clock tree with the kept test trees) met setup in the
repair's own view (+9.2 ps) but read -30.0 ps at the outputs
(``m_axis_field_tdata``, ``scan_out[11]``) and -2.2 ps of hold at FF in the
final report, so it was not taken further. Run 23 added the power grid and
met setup and hold in sign-off's slack check at every corner and mode, but
41 pins at SS were over the slew limit. The worst were the SE pins of the
clock gate copies that the clock stage makes (up to 1.09 ns): each copy took
the original gate's SE net, whose leaf buffer could stand hundreds of
microns away. The rest were leaves in crowded spots (0.39 ns at a leaf
buffer's output). Each copy's SE now joins the nearest leaf of the
``scan_en`` tree.

Run 24 has that change and no other, and sign-off's electrical, slack and
clock checks pass on it:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   electrical         13 of 14 items passed (the one miss: the pending slew row, which nothing fails)
   figures: setup_slack_ns=0.041978 hold_slack_ns=0.005705

Run 25 tried stronger trees (at most 10 loads within 30 um on a BUFx6f,
70 um levels on a BUFx12f). It passed the same checks with 3,276 more cells
and 2.3 ps less hold at FF, and since run 24 passes with the committed trees
it was not taken.

=====================================  =========  =========  =========  =========
figure                                 run 16     run 23     run 24     run 25
=====================================  =========  =========  =========  =========
slew pins over at SS (sign-off)        94         41         0          0
setup / hold, sign-off (ps)            +12.0/+6.0 pass       +42.0/+5.7 pass
cells                                  88,480     79,093     77,455     80,731
hold buffers                           20,863     not counted 9,602     not counted
=====================================  =========  =========  =========  =========
