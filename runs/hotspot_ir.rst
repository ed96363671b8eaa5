Hot-spot ECO for static drop (runs H1, H2, H5 and H6)
=====================================================

The virus frame puts the partition's peak current in front of the vote
banks. Each bank's read-modify-write loop, the bank's MBIST interface and
the clock leaves that serve them sit in the rows along the macro's pin edge,
and those rows reach the supply only through their Metal1 rails, up to 60 um
from a via stack at a TopMetal1 column. The maps of run R5 peak exactly
there. Both levels were already well inside their shares of the drop
(0.6% for ``lde_vote``, 1.0% for ``lde_top``), so this work flattens the
maps rather than mending a miss.

H1 is the ECO of ``flow/eco_ir.tcl`` (``make vote-ir``) on R5's finished
partition. H2 is T10's top with H1's views and GDS (``make top-ir``).

Where the drop peaks
--------------------

From the sign-off runs of R5 and T10. The top's MBIST figures come from the
T9 database, since that run was not repeated on T10.

========  ========  ==========  ==================  ==================  ======================================
Level     Workload  Power (mW)  VDD peak / mean     VSS peak / mean     Worst point
                                (mV)                (mV)
========  ========  ==========  ==================  ==================  ======================================
lde_vote  virus     25.64       0.694 / 0.120       0.636 / 0.118       VDD at ``clkbuf_leaf_94_clk_regs``
                                                                        (1489.7, 692.2), bank 1's pin edge
lde_vote  MBIST     21.70       0.713 / 0.096       0.680 / 0.097       VDD at (1392.2, 713.9), bank 1's
                                                                        pin edge, on a clock buffer of
                                                                        the bank's MBIST read clock
lde_top   virus     136.55      4.84 / 2.85         5.32 / 4.00         VSS at (103.7, 733.3), west zone
lde_top   MBIST     124.71      4.86 / 2.07         4.64 / 3.05         VDD at (5199.4, 1039.5), north
          (T9)                                                          strip above ``g_part[2]``
========  ========  ==========  ==================  ==================  ======================================

Means are the tool's average over the grid's nodes. At the partition the
MBIST run is the worst workload on both rails, although the virus frame
draws more power and gives the higher mean. MBIST runs every bank at once,
and its peaks lie on the clock buffers of the banks' MBIST interfaces at
the pin edges. The virus frame peaks there too on VDD, but on VSS in the
band (0.636 mV at ``clkbuf_2_0_0_clk``, (493.7, 499.3)). Most of the pins
above 0.55 mV (308 of the virus frame's on VDD, 187 of the MBIST run's) lie
within 80 um of a bank's pin edge, and the rest in a few spots of the band
(around (480, 460), (630, 610) and (1050, 490) um). At the top the virus
frame is the worst: VSS peaks at 5.32 mV, and MBIST reaches about the same
on VDD (4.86 against 4.84 mV).

The top's analysis draws each partition as one point, the instance at its
centre with a fixed 25.7 mW. That hides how the partition's current
divides over its 13 VDD and 14 VSS TopMetal1 pins and along each of the
top's straps above it, so the top cannot see that a bank's pin edge draws
more than the rest, nor which straps feed it. It also takes the whole
partition at one voltage, while the partition's own analysis takes every
pin at the ideal supply. The drop at the worst bank is therefore
estimated as the sum of the top's drop at the partition's point and the
partition's own peak.

==========  ========  =============================  ===============  ===============
Rail        Workload  Top, at the partition          Partition peak   Worst bank
                      (mV)                           R5 / H1 (mV)     R5 / H1 (mV)
==========  ========  =============================  ===============  ===============
VDD         virus     4.13 (``g_part[2]``)           0.694 / 0.575    4.83 / 4.71
VDD         MBIST     4.15 (``g_part[2]``, T9)       0.713 / 0.526    4.86 / 4.67
VSS         virus     3.81 (``g_part[0]``)           0.636 / 0.560    4.44 / 4.37
VSS         MBIST     3.70 (``g_part[3]``, T9)       0.680 / 0.599    4.38 / 4.30
==========  ========  =============================  ===============  ===============

The worst bank stays near 0.4% of 1.20 V, well under the 1.6% that both
levels share at the workload itself.

The ECO
-------

The grid pitch stays as the floorplan set it. ``flow/eco_ir.tcl`` opens the
finished database and finds its TopMetal1 columns, its Metal1 rails and the
banks. A bank's pin edge is the side nearer its signal pins, and every rail
within 80 um in front of it gets a Metal5 strap, as do the rails in three
windows of the band (``flow/lde_vote/eco_ir.tcl``). A strap is 1.2 um wide
and lies over its rail from one column of its net to the next, where it
merges with the column's own via stack, so it needs no new TopVia1. Along
the strap, stacks of four cuts a level join the rail to it every 6 um
where Metal2 to Metal4 are clear of other nets. The macros block Metal1 to
Metal4 over the banks, so the straps lie in the rows in front of them.

A Metal5 wire of a clock net, or of a net with less than 0.30 ns of setup
or 0.15 ns of hold slack on the frozen layout's extracted parasitics, is
never moved: it shortens a strap to a stub from each column, or removes
it. The other Metal5 nets in a strap's way lose their wires and are routed
again. The router's repair then lengthened four neighbours past the
antenna ratio (Metal3, up to 211 for 200). A round of jumpers did not mend
them, so the fill was lifted, five diodes placed and the fill put back.
Every other cell stays where it was.

::

  ECO IR: 393 straps, 3552 stacks, 124 pieces shortened or left out, 174 nets to route again
  [INFO DRT-0199]   Number of violations = 4533.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 4 net violations.
  [INFO GRT-0015] Inserted 5 diodes.
  ECO IR: 1 rounds of diodes, 5 diodes
  [INFO ANT-0002] Found 0 net violations.

The 393 straps hold 43.2 mm of Metal5. The report lists 74 shortenings by
a protected net (about 50 bays, since neighbouring bays overlap at their
column) and 51 pieces left out for want of a free stack site.

The clustered clock buffers were not spread. The partition keeps 0.052 ns
of setup at the slow corner and 0.047 ns of hold at the fast one, and
moving a clock buffer moves the arrival at every register of its leaf, so
we left the tree as it was and let the straps take the bank edges' peaks
down.

H1 took about 75 minutes at three threads, most of it in the detailed
routing and the diode round.

Results
-------

Drop of the partition, R5 against H1, both from sign-off's ``power`` and
``ir`` checks:

========  ========  ===================  ===================  ==========
Workload  Rail      R5 peak / mean (mV)  H1 peak / mean (mV)  Peak cut
========  ========  ===================  ===================  ==========
virus     VDD       0.694 / 0.120        0.575 / 0.097        17%
virus     VSS       0.636 / 0.118        0.560 / 0.096        12%
MBIST     VDD       0.713 / 0.096        0.526 / 0.076        26%
MBIST     VSS       0.680 / 0.097        0.599 / 0.079        12%
========  ========  ===================  ===================  ==========

Both workloads lose a tenth to a quarter of their peak, and the MBIST run
stays the worst at the partition (0.599 mV on VSS against the virus
frame's 0.575 mV on VDD). The virus frame's means drop by a fifth, since the
straps cover most of the busy rows. The ECO's goal, a peak of at most
0.62 mV on either rail of the virus frame, is met (sign-off ``goals``,
``ir_drop_mv`` 0.575).

The top's figures do not move. Its layout is T10's and each partition
still counts as one point with 25.7 mW, so H2's drop equals T10's.

Timing and layout, sign-off of R5 against H1:

==============================  ============  ==============================
Figure                          R5            H1
==============================  ============  ==============================
Setup, func and mbist, slow     +0.052 ns     +0.054 ns
Setup, func and mbist, typ      +2.262 ns     +2.255 ns
Setup, func and mbist, fast     +2.793 ns     +2.788 ns
Setup, shift, slow              +23.593 ns    +23.514 ns
Hold, func and mbist, slow      +0.207 ns     +0.209 ns
Hold, func and mbist, typ       +0.116 ns     +0.115 ns
Hold, every mode, fast          +0.047 ns     +0.047 ns
Hold, shift, slow               +0.207 ns     +0.209 ns
Clock-pin slew, typ             72.7 ps       73.0 ps
Port registers from mean, slow  0.114 ns      0.108 ns
Power, virus frame              25.64 mW      25.67 mW
Placed cells                    32,820        32,825 (5 diodes)
Cells moved or resized          none          none
Nets routed again               none          1,553 (174 in the straps' way)
Wire length, all                1,842,358 um  1,843,509 um
Wire length, Metal5             398,442 um    396,656 um
Vias of signal nets             244,094       245,721
Routing, antenna, DRC, LVS      clean         clean
==============================  ============  ==============================

The flow's own timing on its constraints, before and after the ECO:

::

  Frozen layout, extracted
    slow setup WNS   0.052 ns  TNS     0.000 ns
    slow hold  WNS   0.207 ns  TNS     0.000 ns
    fast setup WNS   2.850 ns  TNS     0.000 ns
    fast hold  WNS   0.022 ns  TNS     0.000 ns
  Hot-spot ECO, extracted
    slow setup WNS   0.054 ns  TNS     0.000 ns
    slow hold  WNS   0.209 ns  TNS     0.000 ns
    fast setup WNS   2.849 ns  TNS     0.000 ns
    fast hold  WNS   0.020 ns  TNS     0.000 ns

The maps before and after, on one colour scale for each level (0 to
0.75 mV for the partition, 0 to 6 mV for the top), are in ``runs/ir/hotspot/``:
``lde_vote_NET_WORKLOAD_r5.png`` and ``lde_vote_NET_WORKLOAD_h1.png`` for
both workloads, and ``lde_top_NET_virus_t10.png`` and
``lde_top_NET_virus_h2.png`` for the top's worst workload.

The top with the ECO's partition (run H2)
-----------------------------------------

The top needs no straps of its own. Its drop is 0.44% against its 1.0%
share, its peaks lie in the west zone and the north strip rather than at a
bank, and the partitions' straps stay inside their outline, 7.7 um or more
from its edges. H2 is T10's database with the partition's views written
from H1, one corner per session. The LEF came out byte for byte the frozen
one (``cmp``), and the Liberty views differ only in their delays and pin
capacitances. ``flow/stream.tcl`` merged T10's DEF with H1's GDS into
``7_ir.gds``.

``signoff run signoff/lde_top_ir.toml`` ran by groups on H2
(layout, timing, DRC, LVS, levels and goals; the bench, gate simulation,
mutants, coverage, equivalence and RTL checks were left out, since H2 has
T10's netlist and RTL):

::

  PASS  routing      6 of 6 items passed
  PASS  power        5 of 5 items passed
  FAIL  slack        57 of 60 items passed
          fail hold/func/fast_1p32V_m40C: -0.046711 ns (at least 0), axil_araddr[7] to u_axil.ar_addr[7]$_DFF_PN0_/D
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  clocks       33 of 33 items passed
  PASS  levels       1 of 1 items passed
  ERROR goals        2 of 3 items passed
          error bench_cycles_per_kpixel: this run measured no figure bench_cycles_per_kpixel

The hold miss is T10's, to the picosecond, and stands in
``signoff/pending`` under ``lde_top_ir`` as it does under ``lde_top``. The
throughput goal needs the bench, which this run left out. The run also
carried a ``[frozen]`` table whose start was the top's own database, which
sign-off refuses (``frozen.start is the final layout itself``), so the
configuration now has none. Power (136.55 mW), drop (4.84 mV on VDD,
5.32 mV on VSS), setup (+0.030 ns) and clock-pin slew (142 ps) equal T10's.
The TopMetal2 spacing script passes on H2's GDS and finds no TopMetal2 in
H1's.

Flat timing
-----------

``scripts/flat_timing.sh`` on H2 with H1's partitions (sign-off's exports,
``FLAT_OUT`` in a build folder of its own) fails as it did on T10 with R5,
and the ECO makes its shift-mode miss worse:

=====  ======  ==============================  ==============================
Mode   Corner  T10 with R5                     H2 with H1
=====  ======  ==============================  ==============================
func   slow    setup +0.030, hold +0.216 ns    setup +0.030, hold +0.215 ns
func   fast    hold -0.047 ns, 1 endpoint      hold -0.047 ns, 1 endpoint
shift  slow    setup -3.509 ns, 13,856         setup -3.592 ns, 13,944
               endpoints                       endpoints
shift  fast    setup +4.249 ns                 setup +4.222 ns
=====  ======  ==============================  ==============================

``mbist`` reads as ``func``. The shift miss is the path from ``rst_n``
through the partition's reset bypass (nine ``buf_1`` stages) to the
asynchronous clears. One of its nets, the output of ``fanout2865``, was
routed again and came out 13 fF heavier (0.185 to 0.198 pF), which costs
48 ps there, and the bypass lost about 80 ps in all. The partition's own
sign-off sees the same path in ``shift`` with 23.5 ns to spare, and the ECO
protects only nets with little slack on the flow's constraints, where the
bypass is off. So the ECO adds no violation at either level's sign-off, but
it does deepen a flat-timing miss by 83 ps. Keeping the fan-out of the
reset bypass out of the ECO's way is the fix for the next run.

What did not clear
------------------

The peaks now sit where a strap could not go. The virus frame's VDD peak
(0.575 mV at (329.9, 283.2), in front of bank 2) lies in a bay of the rail
at y = 283.5 um that a protected Metal5 net cut out between 152 and 425 um,
and its VSS peak (0.560 mV at ``clkbuf_2_0_0_clk``, (493.7, 499.3), in the
band) lies where the strap of y = 499.0 um stops between 468 and 569 um for
a clock net. The MBIST run's peaks moved just outside the windows: VDD to
a clock buffer of bank 0's MBIST data clock at (534.5, 722.5), east of the
bank, and VSS to (1233.8, 227.1), west of bank 3. A wider window would move
them again.

Within the windows two things limit the straps. Metal5 wires that may not
move (clock nets and nets with little slack) shorten about 50 bays, and
stacks fit only where Metal2 to Metal4 are clear, so some bays have only one
or two. A stack of four cuts a level adds about 20 ohm, as much as 65 um of
rail, so a strap helps most where its stacks come every few microns. The
clustered clock buffers under the remaining peaks would have to be spread,
which moves the clock tree that the frozen layout keeps.

Not checked
-----------

* H1 came from the committed scripts, run stage by stage by hand in a build
  folder of its own (extraction of ``6_final``, ``flow/eco_ir.tcl``,
  ``flow/stream.tcl``, then ``flow/abstract.tcl`` for each corner), not from
  ``make vote-ir`` on a clean checkout. The new targets were checked with
  ``make -n`` only.
* The clustered clock buffers were not spread, as said above.
* The scan shift and netlist MBIST checks were not run on H1's netlist.
  Sign-off's frozen check found no change in it (the five diodes are not
  counted).
* The ECO's own stops, on a slack made worse and on an antenna left, were
  not seen to fail on a bad input.
* The top was not run whole on H2, and its MBIST power and drop were run
  on neither T10 nor H2 (the figures above are T9's). Its hold miss and the
  mutant bar stay open as in T10.

The release build (runs H5 and H6)
----------------------------------

``make signoff`` now runs the ECO after the frozen flow of the release
build, with its own sign-off at both levels (``runs/release_build.rst``
gives the steps). H5 is the ECO on the release partition R8, and H6 the
release top T15 with H5's views and GDS. The ECO now keeps the whole reset
distribution (601 nets, from every asynchronous clear and set back to a
port or flop), and its windows are R5's three and the west edge, where the
release partition peaks. The trials H3 and H4 on R7 chose them
(``runs/release_build.rst``).

The partition, before (R8) and after (H5), from the whole sign-off runs and
their MBIST power runs (static drop, peak per rail from the drop maps):

========  ========  ==========  ===================  ===================  ===============================
Run       Workload  Power (mW)  VDD peak (mV)        VSS peak (mV)        Worst point
========  ========  ==========  ===================  ===================  ===============================
R8        virus     26.34       1.03                 0.74                 VDD at (9.1, 555.7), west edge
R8        MBIST     22.43       0.99                 0.84                 VDD at (9.1, 555.7), west edge;
                                                                          VSS at (1324.3, 710.6), bank
                                                                          1's pin edge
H5        virus     26.40       0.91                 0.75                 VDD at (1139.3, 517.4), a row
                                                                          of the band
H5        MBIST     22.47       0.91                 0.74                 VDD at (1139.3, 517.4)
========  ========  ==========  ===================  ===================  ===============================

Sign-off's figure, the larger rail, went from 1.026 to 0.913 mV on the
virus frame (0.0855% to 0.0761% of 1.20 V), under the ECO's goal of
0.95 mV, and from 0.992 to 0.91 mV on MBIST. The virus frame is the worst
workload on VDD before the ECO and MBIST on VSS; after it both give the
same VDD peak. The ECO drew 446 straps and 4,131 via stacks and routed 166
nets again, with four diodes. Its sign-off (``signoff/lde_vote_ir.toml``)
found no change in logic, netlist, ports, clock tree, placement, pins, pin
order, outline or TopMetal1. Slack at sign-off moved from +0.031 to
+0.006 ns of setup and from +0.017 to +0.034 ns of hold; clock-pin slew
stayed at 62 ps and port skew at 0.154 ns. The peak is now in a row of the
band at (1139.3, 517.4) um, in a window that H4 tried and that broke the
ECO's hold guard, and the west edge's end of rail is no longer the peak.

The maps of R8 and H5, both workloads and both rails, at one colour scale
(0 to 1.0 mV), are ``runs/ir/lde_vote_NET_WORKLOAD_r8.png`` and
``runs/ir/lde_vote_NET_WORKLOAD_h5.png``, drawn by ``scripts/ir_map.py``
from the sign-off runs' drop files as ``make signoff`` draws them.

The top, T15 and H6, from the release runs (below), which count each
partition at 26.4 mW, the larger of R8's 26.34 mW and H5's 26.40 mW.
T15's and H6's first runs had counted R4's 25.7 mW and read 135.80 mW,
4.82 mV on VDD and 5.21 mV on VSS.

========  ========  ==========  ===================  ===================  ===============================
Run       Workload  Power (mW)  VDD peak (mV)        VSS peak (mV)        Worst point
========  ========  ==========  ===================  ===================  ===============================
T15       virus     138.60      4.92                 5.24                 VSS at (597.5, 672.5), west
                                                                          zone
T15       MBIST     126.85      4.94                 4.60                 VDD at (5203.2, 1039.5), north
                                                                          strip above ``g_part[2]``
H6        virus     138.60      4.92                 5.24                 as T15
========  ========  ==========  ===================  ===================  ===============================

The virus frame is the worst workload at the top (5.245 mV, 0.437%). H6
reads as T15, because the top counts each partition by its fixed power at
its supply pins, whatever its grid inside. H6 gives SIGNOFF PASS under
``signoff/lde_top_ir.toml`` with the release bars (30 checks passed), with
the partition's ECO run as its partition's own passing run, and its goal of
at most 6 mV.

The drop at the worst bank is the top's drop at the partition's supply
pins plus the partition's own peak. The top's worst partition pins are
``g_part[2]``'s on VDD (at (5187, 1032)) and ``g_part[1]``'s on VSS (at
(3484, 1020)) under both workloads:

========  ====  ====================  ====================  ======================
Workload  Rail  Top at the partition  Partition peak,       Worst bank,
                (mV)                  R8 / H5 (mV)          R8 / H5 (mV)
========  ====  ====================  ====================  ======================
virus     VDD   4.66                  1.03 / 0.91           5.69 / 5.57 (0.46%)
virus     VSS   4.36                  0.74 / 0.75           5.10 / 5.11 (0.43%)
MBIST     VDD   4.70                  0.99 / 0.91           5.69 / 5.61 (0.47%)
MBIST     VSS   4.37                  0.84 / 0.74           5.21 / 5.11 (0.43%)
========  ====  ====================  ====================  ======================

The MBIST rows take the top's figure with each partition at 26.4 mW, as
the configuration gives it, while a partition draws 22.5 mW in MBIST, so
they are high. Every figure stays far under the 1.6% (19.2 mV) that the
two levels share at the workload itself. The top's maps, at one scale (0
to 8 mV), are ``runs/ir/lde_top_NET_virus_t15.png``,
``lde_top_NET_virus_h6.png`` and ``lde_top_NET_mbist_t15.png``, drawn from
the release runs.
