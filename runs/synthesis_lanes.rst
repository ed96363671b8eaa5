First synthesis and the lane count
==================================

The first synthesis of each level counted cells without ABC's buffers (the
flow maps with ABC's area script minus its buffering step) at ``LANES`` = 10.
The top's figures leave out the partitions, which it reads as black boxes.
Figures are from runs P3 and the top-only syntheses of the RTL at commit
``093200f``.

==========  =========  =========  ========  ==========  ===========
Level       ``LANES``  Std cells  Estimate  Ceiling     Total share
==========  =========  =========  ========  ==========  ===========
lde_top     8          14,582     16,000    32,000      own logic
lde_top     10         15,667     16,000    32,000      own logic
lde_top     14         17,690     16,000    32,000      own logic
lde_vote    n/a        26,095     14,500    29,000      each of four
==========  =========  =========  ========  ==========  ===========

The ``LANES`` rows come from a quick synthesis of the top alone (Yosys with
the slow Liberty, partitions as black boxes); the flow's own synthesis of
the top at 10 lanes gives 17,450 cells once the strip registers are kept
apart.

With four partitions at about 26,100 cells, the design holds about 122,000
cells before placement, well above the 74,000 of the estimate, whatever the
lane count. The lane count that brings the total nearest 74,000 is therefore
the smallest one allowed. The throughput goal of 4,100 cycles per 1000
pixels needs ceil(40 / ``LANES``) to be at most 4, so ``LANES`` must be at
least 10. ``LANES`` stays at 10, which gives 3,747 cycles per 1000 pixels on
the virus frame.

The partition is 80% over its estimate. The four rho units are the bulk:
each holds two Booth multipliers of 10 and 9 by 16 bits and one of 17 by 8
bits, about 2,400 cells apiece, because every vote needs exact rho for eight
angles in two cycles. The sorted list and the merge buffer hold about 950 of
the 3,795 flops. The partition stays inside its ceiling of 29,000 with 10%
to spare, which leaves little room for RTL growth.
