# lde_vote: hot-spot ECO settings

# Where the straps go
# Rows within this depth of a bank's pin edge get straps on both rails. The
# first three windows are the band's own peaks on the maps of run R5 (virus
# frame and MBIST). The fourth is the west edge, where the release build's
# partition R7 peaked (VDD 1.03 mV at (9, 556) um, virus frame): input
# buffers and flops there sit beyond the first VDD column, at the end of a
# rail fed from one side. Windows over R7's next peaks (the north strip
# between the banks and four rows of the band) added 130 straps but moved
# the clock of bank 3's macro, and fast hold at its data pin fell from
# +0.002 to -0.004 ns, which the ECO refuses. In um.
set ir_edge_depth 80.0
set ir_windows {
  {420.0 410.0 560.0 510.0}
  {540.0 590.0 720.0 640.0}
  {960.0 470.0 1150.0 510.0}
  {0.0 500.0 130.0 640.0}
}

# Straps and via stacks
# A strap lies on Metal5 over a rail and runs from its net's TopMetal1
# column to the next, where it joins the column's own via stack. The new
# stacks take four cuts a level, so each fits between two Metal2 wires.
set ir_strap_layer Metal5
set ir_strap_width 1.2
set ir_stack_cuts 4
set ir_stack_pitch 6.0
set ir_column_clearance 1.0
set ir_shortest_piece 10.0

# Nets that may be routed again
# A strap or stack never touches a clock net, or a net on a path with less
# slack than this on the frozen layout's extracted parasitics.
set ir_setup_keep 0.30
set ir_hold_keep 0.15

# Nets that the ECO never routes again, as it never routes the nets above:
# a strap in a net's way is shortened instead. _08976_ lies in a strap's way
# on the frozen layout of run R15; routed again, it ran beside net603
# (vout_y[2]'s flop to its output buffer and the scan chain, 1.1 mm) and
# added 36 fF of coupling, which put the flop's pin at 304.2 fF against its
# limit of 300 at the slow corner in sign-off.
set ir_keep_nets {_08976_}
