Clock trunk fed from the middle of the north edge (run T11)
===========================================================

In run T7 the core clock entered over the west zone, and its trunk ran
6.6 mm east along the north strip to the clock pin of ``g_part[3]``
through 25 buffers, root included. The top's registers saw ``clk`` about 6.2 ns after the port
at the slow corner, 73% of the period, and the chip would have to balance
its own tree to that. ``aclk`` has its own port and is balanced to the same
mean, with no common path, so every path between the two clocks carries the
5% derates of two long trees on top of the 0.6 ns source window.

T11 puts ``clk``, ``rst_n``, ``aclk`` and ``aresetn`` at the middle of the
north edge (x = 3851 to 3863 um) and feeds the trunk from there, west and
east. The west zone's taps now hang from a trunk node at their mean x
(584 um) instead of the root. The longest reach falls from 6.6 mm
(port to ``g_part[3]``) to 3.4 mm (port to the west zone), and the deepest
chain from 25 trunk buffers to 14. The grouping, the tree below the taps,
the balancing and every setting are as in T7.

T11 ran the floorplan, grid, placement, tree and global route of commit
``703ed50`` at four threads on T7's netlist, with the partition views of
run R5. Their tree delay differs from R4's, which T7 used, by under 7 ps.
T7's flow figures come from its own logs. Two figures were measured the
same way on both databases:

* clock power, with ``report_power`` on the tree stage's database at the
  typical corner with placement parasitics and the pin activity of
  sign-off's virus frame on T10 (the ``Clock`` group, which holds the
  trunk, the trees, the clock gates and the balancing buffers);
* latency at three corners, on the global-route database routed again in a
  session with the slow, typical and fast views loaded (mean, and range
  at the slow corner, over the top's own registers).

From T11's tree stage::

    Clock trunk: 25 trunk buffers, 13 taps
    aclk: 17 buffers, mean arrival at slow 4.205 ns against 4.217 ns for clk
      clk slow registers  3783  latency 3.977 to 4.732 ns, mean 4.217, skew 0.755
    [INFO RSZ-0046] Found 293 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 419 hold buffers.

Results
-------

==================================  ========================  ========================
Figure                              T7                        T11
==================================  ========================  ========================
Trunk buffers, deepest chain        25, 25                    25, 14
Balancing buffers at the tree       647 (``aclk`` 33)         631 (``aclk`` 17)
``clk`` latency after the tree,     5.93 / 2.69 ns            4.20 / 1.97 ns
slow / fast (mean)
``clk`` latency after the tree,     5.28 to 6.50 ns           3.96 to 4.71 ns
slow (range)
Hold endpoints before repair        1,446                     293
Hold buffers at the tree            1,351                     419
Setup after the tree's repair,      -1.791 ns, TNS -153.8     -0.396 ns, TNS -9.1
slow
Hold after the tree's repair,       +0.028 / +0.013 ns        +0.044 / +0.046 ns
slow / fast
Clock power at the tree, typical    17.9 mW                   17.4 mW
Balancing buffers at global route   197                       159
Overflow at global route            0                         0
Setup at global route, slow         -1.603 ns, TNS -134.7     +0.106 ns, TNS 0
Hold at global route, slow          -0.049 ns, TNS -0.16      -0.062 ns, TNS -0.07
Hold at global route, fast          -0.128 ns, TNS -3.90      -0.242 ns, TNS -2.94
``clk`` latency at global route,    6.36 / 4.10 / 2.86 ns     4.57 / 2.97 / 2.09 ns
slow / typical / fast (mean)
``clk`` latency at global route,    5.45 to 7.06 ns           4.34 to 5.33 ns
slow (range)
``aclk`` latency at global route,   6.31 / 4.16 / 2.99 ns     4.35 / 2.98 / 2.22 ns
slow / typical / fast (mean)
==================================  ========================  ========================

The change is kept. At global route the mean latency falls by 1.8 ns at
the slow corner and 0.8 ns at the fast one, about 28%, not half. Only the
trunk got shorter. The partition's own tree (1.61 ns at the slow corner),
the trees below the taps and the balancing to the latest clock gate are the
same as before. The core registers' spread at the slow corner falls from
1.2 to 0.75 ns after the tree, which with the shorter trees leaves a fifth
of the hold endpoints to repair, and setup at global route now passes.

Clock power hardly moves (0.5 mW less). The trunk has the same 25
``sg13g2_buf_16`` cells, and the trees below the taps and the registers'
clock pins draw most of the clock's power.

The worst hold at the fast corner after global route is worse, on AXI
port paths (``axil_arvalid`` into ``u_axil.ar_held``), while its total is
better. The ``aclk`` tree now starts 3.4 mm from the AXI slave in the west
zone. AXI port paths were also T7's worst in the same measurement, and
they are left to the hold repair of the ECO and the fix stage, as in T7.

``rst_n`` now enters at the middle too, so we checked the reset in scan
shift with the same global-route measurement and the shift constraints. The
reset reaches the four partitions' pins at 3.44, 4.86, 4.01 and 4.06 ns at
the slow corner, against 3.68, 5.11, 4.11 and 3.75 ns in T7, so the worst
pin (``g_part[1]``) is 0.25 ns earlier. The top's own worst recovery
endpoint in shift has 2.44 ns of slack, against 2.94 ns in T7.

Not run on T11: detailed route, the ECO, the fix stage and sign-off, so
every figure above is a flow estimate. T7's settings were not run again
with R5's views. The power figure is an estimate on placement parasitics,
not sign-off's (19.0 mW of clock power in T10). On T11's placement the
floorplan check passes (189 signal pins on their edges, taps and TopMetal2
spacing as before), and the early sign-off run ends in SIGNOFF PARTIAL with
sdc, constrained and exceptions passing. Its lock check did not apply,
since the checkout it ran from had no locked limits beside it.
