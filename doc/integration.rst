Integration notes
=================

Craton-LDE reaches the chip as one hard block, ``lde_top`` (7713.44 x
1118.88 um). It holds four copies of the hardened voting partition
``lde_vote``, the line-buffer SRAM and the top's own logic. The chip places
it with the image signal processor to the west, the line consumer to the
east and the control fabric to the north, and reads it as a block through
its LEF and Liberty. The partition's own views are handed off too, for
flat timing and for any rerun of the top.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the
north edge. Positions are the pin centres along their edge, from the
block's south-west corner, in the database of run T15, the release build's
top.

==========================  =====  ======  ==================  =====  ===============
Pins                        Edge   Layer   Position (um)       Clock  Budget each way
==========================  =====  ======  ==================  =====  ===============
``pix_*``                   west   Metal3  y 346.1 to 409.9    clk    3.8 ns
``line_*``                  east   Metal3  y 320.9 to 435.1    clk    4.2 ns
``tck``, ``trst_n``         north  Metal4  x 236.2 to 240.0           see Resets
``axil_*``                  north  Metal4  x 243.8 to 650.9    aclk   7.6 ns
``tap_*``                   north  Metal4  x 654.7 to 662.4    tck    20 ns
Scan control, ``scan_out``  north  Metal4  x 666.2 to 700.8    clk    4.2 ns (1)
``scan_in``                 north  Metal4  x 1753.9 to 6801.6  clk    4.2 ns
Core and AXI clock, resets  north  Metal4  x 3851.0 to 3862.6         see Resets
==========================  =====  ======  ==================  =====  ===============

``clk``, ``rst_n``, ``aclk`` and ``aresetn`` sit in that order, west to
east, at the middle of the north edge, where the core clock's trunk starts.
``tck`` and ``trst_n`` stay at the west end of the north pin group. Scan
control is ``scan_en`` and ``test_mode``. The eight ``scan_in`` pins lie in
pairs above the four partitions, 1680 um apart, because every chain starts
in a partition.

(1) ``scan_out[6]`` is timed against ``aclk`` and ``scan_out[7]`` against
``tck`` in every mode.

In ``shift`` every port has 20 ns each way. ``scan_out[6]`` counts from
``aclk`` and ``scan_out[7]`` from ``tck``, because their chains end on
flops of those clocks. The pixel and record budgets are the same in both
directions, so the chip must give the neighbours' capture paths the budget
that their launch paths have.

Every budget counts from the mean clock arrival at the block's own
registers of that clock, not from the clock pin. Each hand-off SDC names
the register nearest that mean at its corner as the ``-reference_pin`` of
its port delays, as sign-off does. For example, at the slow corner of
release 1.3 ``clk`` reaches the registers 2.804 ns after the ``clk`` pin,
so ``pix_data`` must be stable 2.804 + 3.8 = 6.604 ns after a ``clk`` edge
at the pin, and ``line_valid`` is valid 8.47 + 2.804 - 4.2 = 7.074 ns after
it. The chip's tree must bring the neighbours' registers to the same
arrival as the block's, within its own skew.

Five VDD and five VSS pins are the TopMetal2 taps listed under Power. The
LEF blocks every layer from Metal1 to TopMetal2 over the whole outline, and
TopMetal2 inside the block carries power only.

The partition has its streams on Metal3 at the same heights on both edges
(west y 325.1 to 627.5 um, east the same) and its control, MBIST, scan,
clock and reset pins on Metal4 on the north edge (x 682.6 to 973.4 um).
Every port is registered inside it. Its budgets are 4.5 ns each way in
``func`` and ``mbist`` and 20 ns in ``shift``, against the mean arrival of
``clk`` at its registers. Its supply pins are its TopMetal1 straps, 6 um
wide, with VDD and VSS alternating every 60 um.

Clocks
------

``clk`` runs at 118 MHz. ``aclk`` must come from the chip's clock
controller as ``clk`` divided by two, with its rising edges on every second
rising ``clk`` edge. The block's constraints state the divider's delay as a
source latency window on ``aclk`` of 0 to 0.6 ns after ``clk`` at the
pins, at every corner. A divider that arrives outside that window breaks
the block's timing between the two clocks, which have no synchronizers
between them. ``tck`` is asynchronous to both and runs at up to 20 MHz. In
scan shift every clock pin is driven at 20 MHz.

The block's registers see each clock later than its pin by the insertion
delay below, which the chip's clock tree must allow for. The mean arrival
at the registers is what the port budgets count from. ``aclk`` is balanced
to the mean of ``clk``, and the partitions' registers are balanced to the
same mean through their own trees.

``clk``, ``rst_n``, ``aclk`` and ``aresetn`` enter together at the middle
of the north edge, where the core clock's trunk starts and runs west and
east along the north strip. ``tck`` and ``trst_n`` stay in the north pin
group over the west zone.

.. list-table:: Mean clock arrival at the top's registers (ns)
   :header-rows: 1

   * - Clock
     - 1.3 slow
     - 1.3 typical
     - 1.3 fast
     - 1.1 slow
     - 1.1 typical
     - 1.1 fast
   * - ``clk``
     - 2.804
     - 1.829
     - 1.268
     - 4.551
     - 2.884
     - 1.977
   * - ``aclk``
     - 3.006
     - 1.982
     - 1.400
     - 3.994
     - 2.620
     - 1.874
   * - ``tck``
     - 1.358
     - 0.859
     - 0.571
     - 1.366
     - 0.858
     - 0.565

These are the figures (``func``) of sign-off on release 1.3 (its build at
``fe28a9c``, whose hand-off manifests give them too) and of release 1.1's
hand-off. Release 1.2 gave 2.796, 1.817 and 1.252 ns for ``clk``. The 1.2 trunk
(specification, Clock tree) feeds the partitions' clock pins at 1.06 to
1.11 ns at the slow corner (1.1: 2.89 to 3.02 ns), and brings ``clk`` to
the top's registers 1.76 ns sooner. The first 1.2 build (``58d8474``),
which was not released, gave 2.791, 1.813 and 1.248 ns for ``clk``. The
trunk starts at the middle of
the north edge; T7's trunk, fed from the west end, gave 6.162 ns for
``clk`` at the slow corner. The manifest of each hand-off (see Views) gives
the arrival of the database that is handed off, and it is the figure to
design to. The ``aclk`` figures include half of the divider's 0.6 ns
window. The partition's ``clk`` arrives at its registers 1.955, 1.244 and
0.846 ns after its pin at the slow, typical and fast corners (run H5, as
its hand-off manifest gives them). Each
Liberty view also carries ``min_clock_tree_path`` and
``max_clock_tree_path`` on its clock pins as ``write_timing_model``
computes them, which are not this mean.

Resets
------

Each clock has its own active-low reset input. The three are independent
and can be asserted and released in any order.

==============  ===========================  ================================
Reset           Minimum length               Condition
==============  ===========================  ================================
``rst_n``       4 ``clk`` cycles             ``clk`` running
``aresetn``     4 ``aclk`` cycles            ``aclk`` running
``trst_n``      50 ns                        ``tck`` may be stopped
==============  ===========================  ================================

``rst_n`` and ``aresetn`` are synchronized inside the block for assertion
as well as release, which is why their clocks must run while they are low.
After ``rst_n`` rises the partitions clear their banks, and ``pix_ready``
rises no later than 540 ``clk`` cycles after ``rst_n``. The AXI readies
rise at the first ``aclk`` edge after both synchronized resets have
released, and the first transfer moves on the ``aclk`` edge after that. ``test_mode`` high bypasses the two synchronizers, so a tester
drives the resets directly.

The constraints treat the three inputs as asynchronous, with a bound of one
core period (8.47 ns) from the pin and no hold check. In test mode the
bound covers the whole path from the ``rst_n`` pin to every clear, the
partitions' included, and is split between the levels as given under
Voting partition. Flat timing of T10 with R5, built before that split, put
``rst_n`` at the clears about 12 ns after the pin; flat timing of the
release build, R8 in T15, passes the bound with 3.376 ns to spare at the
slow corner.

Voting partition
----------------

The top holds four copies of ``lde_vote`` as hard macros, read through the
partition's abstract LEF and one Liberty view per corner. The views are
written from the routed partition with propagated clocks and its extracted
parasitics, and carry no port budgets or drivers.

Each bank's signal inputs have an antenna diode (``sg13g2_antennanp``) in
front of their pins, just outside the bank's 10 um halo, and each gate that
a bank's output drives has one beside it; the partition's placement stage
puts them there and fixes them (``flow/pin_diodes.tcl``), 720 and 192 in
all. The gates inside a bank are charged by the bank's own wire as well as
by the wire outside, and a bank's output drivers sit inside it, which the
router's antenna check does not count. The banks' clock pins have no
diode. The top puts no such diodes at the partitions' pins or at the line
buffer's; the stricter antenna probe on the top's GDS, with the
partition's GDS merged, is the check there.

The view is written with ``test_mode`` free, so the setup arc of the
``rst_n`` pin covers both the pin register and the test bypass to the
clears. OpenSTA's ``write_timing_model`` gives the recovery check through
the bypass as the rise constraint of that setup arc, not as a recovery arc.
The fall constraint and the hold arc come from the pin register alone.
In H5's slow view, as handed off, the rise constraint is 0.786 ns and the
fall constraint -1.024 ns.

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


Power
-----

The ten TopMetal2 taps are 20 x 10 um, on the north and south edges where
the chip's ring drops in. Each rail alternates between the edges.

====  =====  ===========  ====  =====  ===========
VDD   Edge   Centre (um)  VSS   Edge   Centre (um)
====  =====  ===========  ====  =====  ===========
1     north  x 771.39     1     south  x 771.39
2     south  x 2257.92    2     north  x 2317.92
3     north  x 3856.96    3     south  x 3856.96
4     south  x 5377.92    4     north  x 5437.92
5     north  x 6942.53    5     south  x 6942.53
====  =====  ===========  ====  =====  ===========

The static drop limit is 2% per rail at 1.25 times the worst workload,
which is 1.6% at the workload itself. It is shared between the levels,
because their drops add: 1.0% for ``lde_top`` from the taps to the
partitions' pins and 0.6% for ``lde_vote`` from its TopMetal1 pins. The
chip's own drop to the taps comes on top. On the virus frame the top drops
0.413% (4.951 mV, release 1.3; 0.381% in release 1.2), with each
partition drawing 26.4 mW,
and the partition 0.085% (1.026 mV, run R8), or 0.076% (0.913 mV) with the
hot-spot ECO (run H5). At the worst bank the two add to 5.57 mV (0.46%) on
VDD in release 1.1. The top draws 132.9 mW on the virus frame in release
1.3 (131.8 mW in 1.2), the partitions included.

Test
----

Memory BIST runs March C- and a checkerboard through both ports of all 17
SRAMs at once. A run is requested by writing 1 to bit 0 of ``MBIST_CTRL``
(``0x030``) or by ``MBIST_START`` on the TAP. It starts once the current
frame's readout has finished and takes about 14,400 ``clk`` cycles plus the
512-cycle bank sweep. ``MBIST_STATUS`` (``0x034``, or the TAP's
``MBIST_STATUS``) gives ``done`` and one fail bit per macro. The netlist
simulation of MBIST passes on all 17 macros of the T15 and H5 netlists.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary scan. Its IDCODE is ``0x1000_1001`` with the manufacturer field
left at 0 for the chip to assign.

``scan_in[7:0]`` and ``scan_out[7:0]`` carry eight chains, shifted with
``test_mode`` and ``scan_en`` high and all three clocks pulsed together.
``scan_en`` and ``test_mode`` are held low in functional operation.

Each chain starts with one of a partition's two chains, 1,898 flops on
``clk``, and ends in the top. Lengths are those of T15, as the scan shift
check flushed them:

======  ======  ==========  ==========================================
Chain   Length  In the top  Clocks in the top
======  ======  ==========  ==========================================
0 to 4  2,401   503         ``clk``
5       2,397   499         ``clk``
6       2,401   503         351 on ``clk``, then 152 on ``aclk``
7       2,400   502         418 on ``clk``, then 84 on ``tck``
======  ======  ==========  ==========================================

Chains 6 and 7 pass to ``aclk`` and ``tck`` through lockup latches.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``.
By default it hands off what the release signs off: the partition after
its hot-spot and antenna ECOs (checkpoint ``8_ant``, sign-off run
``lde_vote_ir``), and the top's frozen database (``6_final``) with the GDS
that merges that partition (``7_ir``, sign-off run ``lde_top_ir``). It
refuses a working tree with local changes, so that the manifest's commit is
the one that built the views. ``VOTE_FINAL``, ``TOP_FINAL`` and
``TOP_GDS`` name other checkpoints, and ``VOTE_RUN`` and ``TOP_RUN`` the
sign-off runs whose reports the manifest looks up, so that ``make handoff
VOTE_FINAL=6_final VOTE_RUN=lde_vote TOP_GDS=6_final TOP_RUN=lde_top``
hands off the frozen flow's layouts. ``make signoff`` simulates MBIST on the
netlists of ``VOTE_FINAL`` and ``TOP_FINAL``, and its summary, also saved as
``build/signoff/summary.txt``, carries the simulation's result line. The
hot-spot ECO keeps every logic cell and connection of the frozen layout;
its netlist differs only by the antenna diodes of the nets that it routed
again. It stops when its result, extracted, makes a slack negative or a
negative slack worse, or puts a pin over its maximum capacitance or slew
at the slow corner that the frozen layout kept within it. The antenna ECO
changes metal only: its netlist, base layers and placed instances are
those of the hot-spot ECO (``doc/own_checks.rst``).
The partition's antenna ECO names no target, since its banks' pin diodes
leave no gate at the stricter probe's limit on the hot-spot ECO's layout
(run R15), so its ``8_ant`` is that layout saved again unchanged. The
top's names none either, since its layout is new from placement (run
T23), and its ``5_5_ant`` is the fix stage's layout saved again. The top's
port buffers sit beside their pins, as the partition's do, and its fix
stage fails unless ``func`` and ``mbist`` meet setup at the slow corner
with sign-off's port reference registers (``doc/own_checks.rst``).

===========================  ====================================================
File                         Contents
===========================  ====================================================
``LEVEL.gds``                Layout, the partitions and SRAMs merged in
``LEVEL.lef``                Abstract with pins, every layer it uses blocked
``LEVEL.v``                  Final netlist, fill cells included
``LEVEL_CORNER.lib``         Timing view at ``slow``, ``typ`` and ``fast``
``LEVEL_CORNER.spef``        Parasitics of the level's own nets
``LEVEL_MODE_CORNER.sdc``    Constraints of ``func``, ``mbist`` and ``shift``
``manifest.tsv``             Commit, source database and GDS, sign-off verdict,
                             checksums and clock arrival
===========================  ====================================================

==========  =========================  ==============  ====================
Corner      Cells                      SRAMs           Extraction
==========  =========================  ==============  ====================
``slow``    1.08 V, 125 C              1.08 V, 125 C   capacitance +12%
``typ``     1.20 V, 25 C               1.20 V, 25 C    nominal
``fast``    1.32 V, -40 C              1.32 V, -55 C   capacitance -12%
==========  =========================  ==============  ====================

The kit has one set of extraction rules, so the slow and fast SPEF scale
its capacitance, as the partition's abstract does. The top's SPEF holds
the top's nets only. For flat timing, read each partition's SPEF on its
instance (``read_spef -path g_part[0].u_vote``).

Each Liberty view is written by ``write_timing_model`` in a session with one
corner loaded, from the level's ``abstract.sdc``: clocks, uncertainty and
derates, ``test_mode`` low, and no port drivers, which the tool would fold
into every arc. At the top the divider window on ``aclk`` is left out too,
because the chip's tree brings ``aclk`` to the pin. The top's view times
the partitions through the partition's own hand-off views, so its arcs
include every path from a top pin into or out of a partition. What the
views leave out:

* At the top ``test_mode`` has no arc, so the top's own reset bypass of
  scan is not in its view. The partition's view is written with
  ``test_mode`` free, so its bypass is in it and ``test_mode`` has arcs.
* ``axil_araddr[1:0]`` and ``axil_awaddr[1:0]`` (not decoded),
  ``axil_bresp``, ``axil_rresp`` and ``line_data[15:13]`` (constant) have
  no arc.
* ``VDD`` and ``VSS`` appear as plain input pins with no arc, as the tool
  writes them, and the views carry no power.
* Setup and hold are single values that do not depend on slew.

The SDC files are written by ``write_sdc`` after the mode's constraints
are read on the extracted database with one corner loaded, so the sourced
pieces and the reference registers are resolved and nothing is sourced.
There is one file per mode and corner because the reference register is
chosen at each corner alone. The files of one mode differ only in those
registers, and ``func`` and ``mbist`` are the same.

``make handoff`` fails unless every view reads back. Each Liberty is read
in OpenSTA without a warning, wrapped in a netlist of one instance, and
timed from each input and to each output. The ports without a path must be
exactly those listed above. The LEF is read in OpenROAD without a warning,
every signal pin must touch exactly one edge, and its signal pins must be
the Liberty's ports. Each SDC must source nothing and read without a
warning on the hand-off netlist and SPEF. On copies of H5's views each
check passed on the view as handed off and failed on a broken one: a
Liberty cut in half, a Liberty without its timing groups, a list of untimed
ports that names ``vin_valid``, a LEF with its pins on an unknown layer, a
LEF without ``vin_valid``, and an SDC naming a register that is not in the
netlist (hand-off record of the release build).

``manifest.tsv`` in each level's folder gives the commit, the source
database and GDS with their SHA-256, the sign-off verdict whose report lists that
database, the partition views that the top was timed with, the SHA-256 of
every file and the mean clock arrival at each corner.

Views of the release builds
---------------------------

``make handoff`` of release 1.3 ran at commit ``fe28a9c`` with a clean
tree in its build's clone, on the checkpoints named below, and passed every
read-back check. The partition's manifest names its passing sign-off run;
the top's names its run ``lde_top_ir`` with that run's verdict, SIGNOFF
FAIL, whose one miss is the listed shift timing of ``scan_en`` at the TAP's
``tck`` flops (README), and both give the 1.3 clock arrival tabulated
under Clocks (``runs/release_1_3/handoff.txt``). Release 1.2's hand-off,
at ``a66c8a2``, passed its read-back checks with both runs passing
(``runs/release_1_2_build2/handoff.txt``).
The first 1.2 build's hand-off, at ``58d8474``, passed too
(``runs/release_1_2/handoff.txt``), but that build was not released: one
antenna gate of its top was over the stricter probe's limit.

``make handoff`` of release 1.1 ran at commit ``064f0a6`` with a clean tree
in the release build's clone, on ``8_ant`` (``lde_vote``, SIGNOFF PASS under
``lde_vote_ir``) and on the top's ``6_final`` with ``8_ant`` merged into its
GDS (``lde_top``: ``7_ir.gds``, SIGNOFF PASS under ``lde_top_ir``). Every
read-back check passed, and each manifest names its passing run
(``runs/release_1_1/handoff.txt``). Release 1.0's hand-off, at
``8974edb`` on H5 and T15, carried "with local changes" after the commit,
because its sign-off runs had rewritten the recorded figures in that
clone; ``make handoff`` now refuses such a tree. The hand-off SDC, read on the
hand-off netlist and SPEF, gave the same worst slack as sign-off in release
1.0's hand-off (the table below, H5 and T15); release 1.1's read-backs
passed the same check, and their slacks are in that build's logs, not
tabulated here:

=========  ======  ==============  ==============  ==============  ==============
Mode       Corner  lde_vote setup  lde_vote hold   lde_top setup   lde_top hold
=========  ======  ==============  ==============  ==============  ==============
``func``   slow    +0.006 ns       +0.189 ns       +0.123 ns       +0.168 ns
``func``   typ     +1.767 ns       +0.099 ns       +1.860 ns       +0.093 ns
``func``   fast    +2.511 ns       +0.034 ns       +2.654 ns       +0.040 ns
``shift``  slow    +1.584 ns       +0.189 ns       +3.601 ns       +0.168 ns
``shift``  typ     +2.509 ns       +0.099 ns       +4.059 ns       +0.093 ns
``shift``  fast    +3.026 ns       +0.034 ns       +4.296 ns       +0.040 ns
=========  ======  ==============  ==============  ==============  ==============

``mbist`` gives the same figures as ``func``. The partition's shift setup is
its reset bypass against its 3.97 ns share.
