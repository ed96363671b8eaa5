First whole sign-off of both levels (runs R4 and T6)
====================================================

``signoff run`` judged the partition's database of run R4 whole, and the
top's database of run T6 group by group (timing, layout, logic, gate-level
simulation, each with its own ``--out``; the decks did not finish). The
MBIST workload ran as a second power and drop run at each level with
``-D workload=test=mbist``. Then the project's own checks ran on the final
netlists and layouts of both levels.

Partition, run R4
-----------------

The whole run (``signoff run signoff/lde_vote.toml -j 6 --record``) ended
FAIL, with 26 checks passed; it started before the misses were listed in
``signoff/pending``, which now holds both, so the same run gives OPEN. Every
check passed but these::

  FAIL  antenna      1 net: bist_addr[2] on Metal3 at hold5208/A, ratio 300 for 200
  FAIL  slack        setup -0.365 ns at the slow corner in func and mbist,
                     u_topk.g_entry[0].next[22] to u_topk.entry[194], 20 of
                     8,047 endpoints

Top, run T6
-----------

The top's database went from detailed routing to finishing without an ECO
(``runs/cts_route_top.rst``). Its results by check::

  PASS  size, structure, equiv, rtl, crossings (after the entries below)
  PASS  gatesim      20 of 20 items passed
  PASS  placement, grid, macros, power, corners, parasitics, sdc,
        constrained, exceptions
  FAIL  slack        setup -7.744 ns (u_regs.staged_index[2] to
                     core_read_data[0]), hold -0.861 ns, removal -0.132 ns
                     and output hold -0.150 ns at the fast corner
  FAIL  clocks       port registers up to 0.674 ns from the mean, four clock
                     pins at 516 ps of slew
  FAIL  electrical   75 slew and 45 capacitance violations at the slow corner
  FAIL  antenna      7 nets, worst ratio 233 for 200
  FAIL  routing      1 short: VDD to VSS on TopMetal1 at 2314.920 1091.525 um
  FAIL  ir           VSS 1.407% for 1.0%, with the partitions' power

The first logic run failed the crossing check on 1,380 crossings between
``clk`` and ``aclk`` and on five TAP entries whose names the flat netlist
does not use, and the structure check on the specified constant outputs and
unread address bits. ``related_clocks``, the netlist's register names and
two ``[[allow]]`` entries with their reasons answered all three, and the
checks then passed.

Power and drop
--------------

==========  ========  ==========  ============  =================
Level       Workload  Power (mW)  Drop (mV)     Drop (% / limit)
==========  ========  ==========  ============  =================
lde_vote    virus     25.62       0.694         0.058 / 0.6
lde_vote    MBIST     21.73       0.705         0.059 / 0.6
lde_top     virus     135.23      16.887        1.407 / 1.0
lde_top     MBIST     123.45      16.891        1.408 / 1.0
==========  ========  ==========  ============  =================

The top's figures count each partition at 25.7 mW, its own power on the
virus frame in run R4, since the partition's timing view carries no power;
the MBIST run takes the same figure. Without it, the top's own cells gave
32.4 mW and 0.47% on the virus frame. With it, VSS drops 1.41% at the
north-east corner, the point farthest from the two north VSS taps, against
the top's 1.0% share; VDD drops 0.94%. T6's grid had a VDD-to-VSS short
(see the routing check below), so its drop maps are not kept; R4's were
replaced by R5's (``runs/route_partition.rst``).

Own checks
----------

======================  ======  ================================================
Check                   Result  Figures
======================  ======  ================================================
Scan shift              fail    both partition chains and top chains 0 to 6
                                pass; top chain 7 shifts 2,399 for 2,400 flops
Netlist MBIST           pass    all 17 macros, 3,584 writes and reads a port
                                over all 512 addresses, no fail bit
Flat timing             fail    setup -7.888 ns, hold -0.957 ns at the slow
                                corner in ``func``; 20 endpoints that never
                                clock in ``g_part[3]``'s east skid
TopMetal2 spacing       pass    7 merged shapes at the top, none in the
                                partition
Level measures, vote    pass    utilization 58.85%, insertion 1.78 to 2.11 ns
                                slow, port registers within -0.107 and +0.089 ns
Level measures, top     fail    22 port registers outside the 0.5 ns window
======================  ======  ================================================

The scan miss is a race of the stitching: the lockup latch before
``tap_tdo``, a falling-edge flop, opens on the edge at which ``tap_tdo``
samples, so the zero-delay simulation lets the latch's new bit through and
the flop adds no stage. The stitching should leave the latch out before a
falling-edge head, where half a cycle already separates the two domains.

What was not run: DRC and LVS of the top finished in no run of this pass,
and the top had no whole sign-off run, so its figures are not in
``runs/signoff.csv``.
