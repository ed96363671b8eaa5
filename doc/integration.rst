Integration notes
=================

This note lists what the chip needs to know to place Craton-LDE beside the
image signal processor (west), the line consumer (east) and the control
fabric (north).

Clocks
------

``clk`` runs at 118 MHz. ``aclk`` must come from the chip's clock
controller as ``clk`` divided by two, with its rising edges on every second
rising ``clk`` edge. The block's constraints state the divider's delay as a
source latency window on ``aclk`` of 0 to 0.6 ns after ``clk`` at the
ports, at every corner. A divider that arrives outside that window breaks
the block's timing between the two clocks, which have no synchronizers
between them. ``tck`` is asynchronous to both and runs at up to 20 MHz.

In scan shift every clock port is driven at 20 MHz.

``clk``, ``rst_n``, ``aclk`` and ``aresetn`` enter together at the middle
of the north edge (x = 3851 to 3863 um), where the core clock's trunk
starts and runs west and east along the north strip. ``tck`` and
``trst_n`` are in the north pin group over the west zone.

The block's registers see each clock later than its port by the insertion
delay below, which the chip's clock tree must allow for. The mean is the
arrival that the port budgets count from. ``aclk`` is balanced to the mean
of ``clk``, and the partitions' registers are balanced to the same mean
through their own trees.

=========  ==========================  =======  =======
Clock      Slow                        Typical  Fast
=========  ==========================  =======  =======
``clk``    4.57 ns (4.34 to 5.33 ns)   2.97 ns  2.09 ns
``aclk``   4.35 ns (4.12 to 4.45 ns)   2.98 ns  2.22 ns
``tck``    1.76 ns (1.68 to 1.82 ns)   1.20 ns  0.87 ns
=========  ==========================  =======  =======

The figures are the mean, and at the slow corner the range, of the top's
own registers in run T11 at global route. They are estimates until a
routed and extracted layout with this trunk is signed off. Run T10's
database was built before the move, with the clock pins over the west
zone. Its sign-off gives a mean ``clk`` latency of 6.17, 3.87 and 2.63 ns
at the slow, typical and fast corners, where the same global-route
measurement on its tree (run T7) gave 6.36, 4.10 and 2.86 ns.

Resets
------

Each clock has its own active-low reset input. ``rst_n`` and ``aresetn``
are synchronized inside the block, for assertion as well as release, so
their clocks must run while they are low: ``rst_n`` for at least 4 ``clk``
cycles, ``aresetn`` for at least 4 ``aclk`` cycles. ``trst_n`` acts
asynchronously and needs at least 50 ns. ``test_mode`` high bypasses the
two synchronizers, so a tester drives the resets directly.

After ``rst_n`` the block clears its vote banks, which takes 512 cycles,
and ``pix_ready`` rises no later than 540 ``clk`` cycles after ``rst_n``
rises.

Port budgets
------------

==============  ======  ===========  ==========================================
Interface       Edge    Clock        Budget each way
==============  ======  ===========  ==========================================
``pix_*``       west    ``clk``      3.8 ns
``line_*``      east    ``clk``      4.2 ns
``axil_*``      north   ``aclk``     7.6 ns
``tap_*``       north   ``tck``      20 ns
other ports     north   ``clk``      4.2 ns in ``func`` and ``mbist``
every port      any     any          20 ns in ``shift``
==============  ======  ===========  ==========================================

The pixel and record budgets are the same in both directions, so the chip
must give the neighbours' capture paths the budget that their launch paths
have. Every budget counts from the mean clock arrival at the block's
registers.

Test
----

``scan_in[7:0]`` and ``scan_out[7:0]`` carry eight scan chains. ``scan_en``
and ``test_mode`` are held low in functional operation. Memory BIST runs on
all 17 SRAMs at once and is started over AXI4-Lite (``MBIST_CTRL``) or the
TAP (``MBIST_START``). The TAP has no boundary scan. Its IDCODE is
``0x1000_1001`` with the manufacturer field left at 0 for the chip to
assign.

Power
-----

Five VDD and five VSS taps on TopMetal2 lie along the north and south edges,
where the chip's ring drops in. Each rail alternates between the edges at
five evenly spaced positions: VDD north, south, north, south, north, and VSS
the opposite. TopMetal2 is used for power only inside the block. The static
drop limit of the block is 1.0% from the taps at 1.25 times the worst
workload, in addition to the chip's own drop to the taps.
