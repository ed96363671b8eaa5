First placements of both levels (runs P1 to P3)
===============================================

These runs (P1 to P3 in the run table) took both levels from the first synthesis of the real RTL to a
placed database at the slow corner (1.08 V, 125 C) with scan flops, clock
gates, 5% OCV and the 250 ps setup uncertainty in. Clocks are ideal and
parasitics are placement estimates, so every slack here is an estimate. The
top reads ``lde_vote`` through its abstract, which was written from the placed
partition. Hold is not repaired before the clock tree.

Cell counts
-----------

Synthesis maps with ABC's area script minus its buffering step, so the
netlist holds no ABC buffers. The remaining buffers are Yosys' own on
feed-through ports. The first synthesis is that of the first RTL that read
cleanly, the current one that of the RTL placed above.

==========  ===========  ==========  =======  =====  ===========  ===========  ========
Level       Synthesis    Std cells   Buffers  Flops  Clock gates  Logic area   Estimate
==========  ===========  ==========  =======  =====  ===========  ===========  ========
lde_vote    first        27,394      39       3,688  63           398,400 um2  14,500
lde_vote    current      26,095      39       3,795  81           391,100 um2  14,500
lde_top     first        17,707      15       3,754  80           313,100 um2  16,000
lde_top     current      17,450      15       3,965  103          318,000 um2  16,000
==========  ===========  ==========  =======  =====  ===========  ===========  ========

The top is synthesized at ``LANES`` = 10 with the partitions as black boxes.
It is 9% over its estimate and well inside its ceiling of 32,000, so ``LANES``
can stay at 10. The partition is 80% over its estimate and at 90% of its
ceiling of 29,000, which leaves little room for RTL growth. Its flops alone
are 3,795, and the merge buffer and the sorted list hold about 950 of them.

Carry chains in the partition
-----------------------------

The first placement of ``lde_vote`` ended at -1.44 ns. The worst path was the
out-of-range counter, 32 bits wide, which the default adder map had built as
a ripple carry::

  u_rho.miss[1]$_DFF_PN0_ -> u_rho.oor_total[26]$_DFF_PN0_   -1.442 (VIOLATED)
  ... 58 stages of nor2_2 and inv_1, then 20 rebuffer cells

We now synthesize with Booth multipliers and the Kogge-Stone carry map. The
rebuffer string was repair's own and did not come back.

===================  ==========  ========  =========
Run                  Std cells   WNS (ns)  TNS (ns)
===================  ==========  ========  =========
ripple carries       27,394      -1.44     -948.5
Booth, Kogge-Stone   26,329      -0.41     -2.39
current RTL          26,095      -0.31     -2.31
===================  ==========  ========  =========

Partition outline and the supply grid
-------------------------------------

The partition's width is rounded up so that one partition plus its channel is
a whole number of 120 um TopMetal1 pitches (1,656 um plus a 24 um channel).
All four partitions' supply pins then fall on one grid, which the top's own
TopMetal1 columns continue, and every TopMetal2 strap runs straight from the
south buses to the north buses. The height follows from the area at 52%, so
the outline is 1.656 x 0.953 mm (1.74:1) instead of about 1.6:1. The
starting utilization measures 52.3%. The top comes out at 7.71 x 1.12 mm.

The first top grid drew its own TopMetal1 columns and let pdngen add the vias.
pdngen does not stack vias from Metal1 to shapes that it did not draw, and
every rail crossing failed (``PDN-0110``, over 1,000 times), so the columns
are now pdngen's straps and only TopMetal2, the buses, the taps and the
jumpers are drawn by the script. The south taps of the inner bus then had
2.4 um of overlap with their column and got no via (``PSM-0038``); each now
has its own TopMetal1 jumper under the outer bus.

Registers merged across partitions
----------------------------------

Flat synthesis merged the four register stages of the ``cfg_*`` and
``bist_*`` strip into one, so a single flop drove all four partitions across
6 mm. Synthesis now keeps the registers that match ``g_part*.u_stage.*``.

Top-level port and reset paths
------------------------------

In the first top placement the scan inputs sat over the west zone, and in
``func`` ``scan_in[6]`` missed by 1.69 ns on its way to the fourth partition.
The scan inputs now sit over the partitions that they feed. In ``shift`` the
reset bypass missed the 8.47 ns bound by 1.53 ns, because the flow SDC held
``test_mode`` low and never built that tree. The top's flow SDC now leaves
``test_mode`` free, and ``shift`` closes.

Worst paths at placement
------------------------

These are RTL structure, not constraints, and are left for the RTL. Stages
count the cells on the path, buffers included.

========  ===================================================  ===========================================  ======
Slack     Start                                                End                                          Stages
========  ===================================================  ===========================================  ======
-0.59     ``mbist_running``                                    ``g_part[3].u_stage.cfg_sel_in``             22
-0.21     ``u_line_out.u_record_skid.skid_data[14]``           ``scan_out[5]``                              4
-0.31     ``u_rho.issue_y[1]``                                 ``u_rho.product_y[8]``                       40
-0.15     ``rho_scale[3]``                                     ``g_bank[2].u_bank.vote_addr[7]``            37
-0.13     ``u_merge.read_index[0]``                            ``u_merge.level[4]``                         35
========  ===================================================  ===========================================  ======

The first path starts at the MBIST controller in the west zone and ends at
the strip register over the fourth partition, 5.8 mm away, with the select
logic still ahead of the long wire. The second is a chain end that the
stitching left in the east zone, far from ``scan_out[5]`` over the west zone.
The next stitching should end every top segment in the west zone.

The flow SDC reads -0.63 ns at the top, on ``scan_en`` into the partitions'
own ``scan_en`` pins. That path only exists with ``scan_en`` free and is
constant in every sign-off mode.

What was not run
----------------

Clock tree, routing, extraction and hold repair are not done, so there is no
overflow, DRC or routed slack yet. ``signoff run --early`` gives SIGNOFF
PARTIAL on both placed databases, with lock, sdc, constrained and exceptions
passing. Repair leaves strings of up to 20 ``rebuffer`` cells on some rho
paths. Removing them and repairing again gave -0.37 ns and -0.63 ns of TNS
against -0.33 and -8.13 on the RTL of that time, so they stay until the tree
is in. Flat timing across the partition
boundaries, which shows that the partition's budgets of 4.5 ns add up, waits
for routed views. The drop analysis and the power workload are not run.
