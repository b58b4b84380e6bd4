First placement of the top
==========================

The top was synthesized and placed with the tile as a placed block (five
lane tile views) on the RTL of commit 77156f0. It missed setup by far:
WNS -1429.3 ps and TNS -730,766 ps at SS, with 52,278 cells of its own from
synthesis against the size bar of 48,000 (1.5 times the 32,000 of the
specification's limits) and the plan's 16,000.

The global route at the spine cut 10 um west of the centre had no overflow:
1,939 nets cross it, against the plan's 1,200, and M4 is the fullest layer
(868 of 1,046 tracks, 83%).

The failing paths were in the RTL, not in placement:

==================================================  ========  ====================================
path                                                slack     cause
==================================================  ========  ====================================
u_field_io read pointer to m_axis_field_tdata       -1429 ps  unregistered 16-to-1 FIFO output
u_spine_regs cost to u_min12 group cost             -644 ps   tile costs cross the die in one cycle
line SRAM read data to u_window_loader word         -610 ps   16-to-1 line select across the spine
u_min12 index to u_hyp_gen winner                   -489 ps   winner select, move and saturation
==================================================  ========  ====================================

The fixes go into the RTL: a registered field output, a second cost register
stage in the spine, registered SRAM read data near the SRAMs, and the x-5
move one cycle after the winner register. The loop keeps its budget, because
the plan left four spare cycles.

A region that held the stream, register port and field logic at the west
end improved WNS to -775 ps but made TNS 4.5 times worse and congested its
east edge, so it was taken out again.

Not checked in this run: clock tree, routing, IR drop and DRC.
