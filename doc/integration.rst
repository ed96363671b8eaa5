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

Voting partition
----------------

The top holds four copies of ``lde_vote`` as hard macros, read through the
partition's abstract LEF and one Liberty view per corner. The views are
written from the routed partition with propagated clocks and its extracted
parasitics, and carry no port budgets or drivers.

The view is written with ``test_mode`` free, so the setup arc of the
``rst_n`` pin covers both the pin register and the test bypass to the
clears. OpenSTA's ``write_timing_model`` gives the recovery check through
the bypass as the rise constraint of that setup arc, not as a recovery arc.
The fall constraint and the hold arc come from the pin register alone.
Written from run R5's final database at the slow corner, the rise
constraint is 3.812 ns with the bypass and -1.125 ns without it.

The arc counts from the partition's ``clk`` pin, so the partition's own
clock insertion delay (about 2 ns at the slow corner) is already taken off.
The top's shift constraints bound ``rst_n`` with ``-ignore_clock_latency``,
and through the view they see the partition's share that much smaller than
it is. The shift bound of 8.47 ns from the top's ``rst_n`` port to every
clear is therefore split by budget:

==========================================  ========================
Part of the path                            Share at the slow corner
==========================================  ========================
Top's ``rst_n`` port to each partition pin  4.5 ns
Partition pin to every clear, recovery in   3.97 ns
==========================================  ========================

The partition's shift sign-off holds its share. The top's part must be held
at the top, and flat timing adds the two.

The partition's outputs are constrained with the largest load that the top
put on each of them in any copy in run T10, from the slow extraction, and
with a slew limit of 1.5 ns at the pin. The top's wire to its north strip
added up to 0.94 ns of slew in that run, so a pin at 1.5 ns leaves the far
end inside the kit's 2.51 ns limit.

==============================================  ============
Outputs                                         Load
==============================================  ============
``cfg_rdata``                                   800 fF
``scan_out``                                    450 fF
``cout_*``                                      300 fF
``vote_idle``, ``wcol_out_*``                   250 fF
``vin_ready``, ``cin_ready``                    200 fF
``bist_fail``                                   150 fF
``vout_*``, ``ecol_out_*``                      100 fF
==============================================  ============

A top whose wires grow past these loads must buffer them or have the
partition built again with the new loads.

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
