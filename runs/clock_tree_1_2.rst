Clock tree of release 1.2 (trials K1 to K9, run T17)
=====================================================

Release 1.1's top sees ``clk`` about 4.55 ns after the pin at the slow
corner, and its clock draws 18.4 mW of the top's own power on the virus
frame. This record breaks that clock down, gives the design that replaces
it (specification, Clock tree) and the trials that led there.

The 1.1 clock
-------------

``scripts/clock_breakdown.tcl`` walks each clock from its pin through every
buffer, gate and delay cell on a routed database with extracted parasitics,
one corner a session, and ``scripts/clock_breakdown.py`` sums it up, with
sign-off's power run split by class. The figures below are from the
sign-off database of the release 1.1 build (``064f0a6``), with its
``lde_top_ir`` power run. The trials first used T16, the development
rebuild of the 1.1 top, whose breakdown reads the same, line for line. The
full excerpts are ``runs/clock_1_2/breakdown_1_1_slow.txt`` and
``breakdown_1_1_fast.txt``.

=======================================  ===========================  ======================
Part of the clock                        slow corner                  fast corner
=======================================  ===========================  ======================
Trunk, 25 ``sg13g2_buf_16``, 270 um      0.12 to 0.15 ns a stage,     0.05 to 0.06 ns a stage
apart on the flow's layers               1.97 ns to the west end
Partition pins                           2.89 to 3.02 ns              1.23 to 1.28 ns
Delay cells ahead of the 13 taps         179 cells, 0.56 to 3.21 ns   0.24 to 1.34 ns
Delay cells ahead of the 94 gates        554 cells, 0.38 to 1.36 ns   0.16 to 0.56 ns
Tree below the taps, all ``buf_16``      0.70 to 2.24 ns              0.32 to 0.97 ns
Top's registers, mean (3,785)            4.551 ns                     1.977 ns
``aclk`` delay cells at the pin          24 cells, 3.10 ns            1.31 ns
=======================================  ===========================  ======================

The trunk reached ``u_vote_3``'s pin in 1.65 ns, and the partitions' own
trees then put their registers near 3.3 ns. Everything else was then padded
later still: the balance recomputed its target from the latest group after
every round, so each round's overshoot raised the target for the next, and
the delay that the gates of a group shared stayed ahead of each gate.

Clock power on the virus frame (18.388 mW, equal to sign-off's
``clock_power_mw``): trunk 0.744, taps 0.316, delay cells 4.138 (760
cells), tree 12.854 (1,343 ``sg13g2_buf_16``), clock gates 0.323, one
fix-stage split buffer 0.013 mW. Sign-off's figure counts the instances
that drive a clock, so the registers' own clock-pin power is in its
sequential power and not here.

Trials
------

Every trial starts from the placement of T16 (``4_place``, equal to the
clean build's) and runs the tree stage, and most the global-route stage,
at four threads. The figures are the flow's own: mean arrival at the top's
registers after the tree's repair, and the clock power estimate of
``scripts/clock_power_estimate.tcl`` at the typical corner with placement
parasitics and the data held still, and the delay cells of all three
clocks after the tree (T16 reads 15.21 mW there after the
tree and 15.90 mW after global route, against 18.39 mW at sign-off).

=====  ===========================================  ===============  ======  ======  =====  =========================================
Trial  Change                                       mean arrival,    delay   hold    power  global route
                                                    slow / fast ns   cells   cells   mW
=====  ===========================================  ===============  ======  ======  =====  =========================================
T16    1.1 flow                                     4.271 / 1.997    634     780     15.21  15 extra iterations
K1     900 um segments on wide Metal5, clock nets   2.792 / 1.280    383     n/a     13.57  30 extra iterations; the balance's
       above Metal3, fixed target                                                           incremental route stopped (GRT-0232)
K2     each point's own buffer measure              overshoot to     n/a     n/a     n/a    not run
                                                    3.44 at a gate
K3     tree of ``buf_8``, leaves ``buf_4``,         2.700 / 1.234    441     351     11.37  17 extra iterations, passed
       measures clamped to 0.08 to 0.4 ns
K4     gates grouped by tree depth                  2.729 / n/a      406     434     11.34  not run
K5     delay cells ``buf_1``                        2.679 / 1.225    305     271     9.89   GRT-0232: two gcells at 99 of 22 tracks
                                                                                            by ``u_vote_0``'s pin, among the chains
K6     delay cells ``buf_2``                        n/a              n/a     303     n/a    not run
K7     SRAM without chain, chains routed as signal  2.691 / 1.233    n/a     264     n/a    6 extra iterations; crashed on a chain
       nets                                                                                 net that took the trunk's rule (GRT-0183)
K8     rule cleared on chain nets; late chains cut  as K7            349     264     9.98   second full route skipped silently, 1,001
       with ``remove_buffers`` and routed again                                             pins without a route: rejected
K9     late chains cut in the incremental route     2.682 / 1.229    349     264     9.72   5 extra iterations; groups 2.49 to 2.66 /
       by reconnecting their loads                                                          1.11 to 1.20 ns and 206 delay cells after,
                                                                                            WNS -0.305 ns
=====  ===========================================  ===============  ======  ======  =====  =========================================

K1 showed the structure works: the trunk's stages are about 0.17 ns at
the slow corner, so ``u_vote_3``'s pin sees the edge at about 0.9 ns. K1's
global route reported a setup WNS of -9.5 ns once, which a debug session
on the same database did not repeat (-0.25 ns, a pixel input); it is not
explained. K3's smaller tree buffers took 2.5 mW off the tree. In K5 every
chain net was a clock net kept above Metal3, and about a hundred of them
met in two gcells of the north strip; as signal nets they route beside
their cells (K7). K7's new chain nets inherited the trunk's non-default rule
from ``insert_buffer``, on which the router's maze stage failed, so the
rule is cleared on them. After global route the padded groups came out up
to 0.5 ns later than at the tree, while ``u_vote_3`` (no chain) did not
move, so K9 first takes out delay cells where a group is late and only then
adds them where one is early; the target is the latest group less the
chain that could come out of it.

Design review
-------------

The changed plan was reviewed by reading only (design review, rows CR1 to
CR9). CR6 was taken: the SRAM takes its clock from the trunk with no chain
(K7 onwards). CR1, that the top is balanced to the wrong partition figure,
is contradicted by flat timing of the clean 1.0 build, where the
partitions' registers averaged within 0.07 ns of the top's with the same
balance.

Run T17
-------

T17 routes K9 and runs the ECO, fix and finish stages as the release does
(``flow/droute.tcl`` to ``flow/finish.tcl`` at eight threads), on the views
of R8 as the top's flow uses them. Its fix stage stopped twice with
DRT-0206: after the router's repairs around the fix's new cells, two trunk
nets (``clk_trunk_root_net`` and ``clk_trunk_2_net``) were left open,
although no pin of theirs had changed, and the same happened with their
wide rule taken off. The fix stage now routes the trunk's nets whole again
with every round of changes, and then passed. Its last extraction read
setup +0.145 ns (slow) and hold +0.038 ns (fast).

Sign-off ran on T17 with ``--only`` size, placement, routing, antenna,
slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, power and ir: all 14 passed. Equivalence, the benches
and the rest did not run, nor did the hot-spot configuration with the
partition's ECO views. DRC and LVS ran later (``--only drc,lvs``, three
threads, ``runs/clock_1_2/drc_lvs_t17.txt``): DRC passed its three items
(the kit's main rules), and LVS passed 11 of 12, the one failing item being
the partition, whose own sign-off run (``lde_vote``) was not in that
development folder.

==================================================  ====================  ====================
Figure (sign-off, ``func``)                         1.1 (release)           1.2 (T17)
==================================================  ====================  ====================
Mean ``clk`` arrival at the top's registers,        4.551 / 1.977         2.791 / 1.248
slow / fast (ns)                                    (breakdown)           (typical 1.813)
``clk`` at the partitions' pins, slow (ns)          2.89 to 3.02          1.05 to 1.11
Top clock power, virus frame (mW)                   18.39                 11.90
Trunk, taps, delay cells, tree, gates (mW)          0.74, 0.32, 4.14,     0.29, 0.39, 0.55,
                                                    12.85, 0.32           10.34, 0.32
Total power, virus frame (mW)                       138.44                131.85
Delay cells on clock paths                          760                   206
Ahead of taps, of gates, at ``aclk``, ``tck``       179, 554, 24, 3       83, 108, 12, 3
Hold buffers (``5_4_fix``)                          1,010                 357
AXI inputs, aclk to clk, clk to aclk,               130, 74, 101,         125, 15, 67,
internal clk, other                                 594, 111              55, 95
Setup slack, slow (ns)                              +0.191                +0.145
Hold slack, worst (ns)                              +0.014                +0.035
Clock-pin slew, typical (ps)                        137                   117
Port registers from the mean, ``clk`` slow (ns)     0.098                 0.082
Static drop, virus frame (mV)                       5.221                 4.570
Excepted endpoints                                  8,562                 8,556
==================================================  ====================  ====================

The chains that remain (``runs/clock_1_2/breakdown_t17_slow.txt``): 83
cells ahead of 14 taps, up to 13 cells (1.39 ns) ahead of the plain taps
beside the partitions, whose trees are 0.75 to 0.84 ns deep against the
partition's 1.63 ns; 3 to 4 cells ahead of ``u_vote_1`` and ``u_vote_2``,
which sit nearer the port than ``u_vote_3``; 108 cells ahead of 80 gates,
at most 0.46 ns, for gates whose trees are shallower than their group's
deepest; and 12 at ``aclk``'s pin, whose tree of 152 registers is short.

``runs/lde_top_trunk_t17.png`` shows T17's trunk (``scripts/trunk_picture.tcl``
and ``.py``): Metal5 in red, Metal4 orange, lower layers pink, trunk buffers
white, taps yellow and the ``clk`` pin cyan. Two things differ from the
plan. The tree stage's electrical repair put a buffer (``wire3385``) on the
last west segment, whose far side runs on the lower layers to the west
zone's taps, as a net that the repair made. And the east segment from ``clk_trunk_4`` to
``clk_trunk_5`` runs on Metal3; that stage took 0.065 ns against 0.03 to
0.05 ns for the others.

``scripts/clock_layers.tcl`` sums the wire of the non-leaf clock nets (700
nets that drive no register and no partition) by layer
(``runs/clock_1_2/clock_layers_t17.txt``). After detailed route (T17's
``5_2_route``) 6.9 mm of their 92.6 mm lie on Metal2 and Metal3, and no net
has more than 68 um there. The ECO stage (``flow/eco.tcl``, shared with the
partition) routes the top's nets globally again with every layer open to
the clock, and the nets whose pins it touched were routed again on those
guides: after it 11.3 mm lie on Metal2 and Metal3, and 22 nets have more
than 50 um there, among them ``clk_trunk_4_net`` (750 um on Metal3) and
the far side of the last west segment behind ``wire3385`` (``net3382``,
1.2 mm). An earlier reading of this record put that on the fix stage, whose
global route now keeps the clock's layers (``ec1817e``); the fix stage run
again at ``58d8474`` on T17's ECO database (run T17F, at four threads; setup +0.145
and hold +0.038 ns, as T17) gives the same layers as T17's final database,
so that change neither causes nor mends it. The ECO stage keeping the
clock's layers is not done in 1.2: the release build had started when this
was found. Sign-off's timing and clock figures are measured on these
routes.

Flat timing of T17 with A7, the 1.1 partition (its netlist and parasitics
from its sign-off run), passed in every mode at both corners
(``runs/clock_1_2/flat_t17.txt``): setup +0.002 ns at the slow corner, the
partition's own rho path as in A7, and hold +0.013 ns at the fast corner.
The four partitions' registers averaged 2.685 to 2.750 ns at the slow
corner against 2.791 ns for the top's, and 1.181 to 1.268 ns against
1.248 ns at the fast corner, which settles review row CR1 for 1.2 as well.
The line buffer's SRAM sees the edge at 1.560 ns, 1.23 ns ahead of the
registers.

What is open
------------

The figures above are one development run's. T17's excepted endpoints
differ from 1.1's (8,556 against 8,562), so the recorded figures were
renewed: ``runs/signoff.csv`` holds ``lde_top`` and ``lde_top_ir`` figures
recorded from T17 (``--record`` with size, placement, routing, slack,
exceptions, constrained, sdc and power, and ir for ``lde_top_ir`` on T17's
GDS with A7 merged; all passed), for the release build to compare with.
T17's first ECO ran before the fix stage's change and does not depend on
it.

The 1.2 build (T19)
-------------------

One ``make signoff`` with ``RELEASE=1`` at ``58d8474`` (release record,
Release 1.2 build) repeated T17's top bit for bit through the ECO stage,
and its fix stage, changed since T17, wrote another database with the same
sign-off figures. All four configurations passed sign-off with the release
bars, flat timing passed in every mode and corner (setup +0.002 ns slow,
hold +0.013 ns fast), and the clock breakdown and hold buffers by class
equal T17's line for line (``runs/release_1_2/breakdown_slow.txt``,
``breakdown_typ.txt``, ``breakdown_fast.txt``, ``hold_buffers.txt``).
Every target of the clock tree is met:

==============================================  ===============  ==========================
Target                                          Bar              1.2 build
==============================================  ===============  ==========================
Mean ``clk`` arrival, slow, ``func``            3.3 ns           2.791 ns
Top clock power, virus frame                    16.0 mW          11.90 mW
Total power, virus frame                        138.44 mW (1.1)  131.85 mW
Delay cells on clock paths                      counted          206 (1.1: 760)
Hold buffers                                    1,010 (1.1)      357
Port registers from the mean, ``clk``/``aclk``  500/508 ps       82/246 ps
Clock-pin slew, typical                         150 ps           117 ps
Setup and hold, every mode and corner           0 ns             +0.145 and +0.035 ns
==============================================  ===============  ==========================

``aclk``'s port registers spread 246 ps from its mean at the slow corner,
against 223 ps in 1.1: its tree is the tree builder's own from the pin,
and only its delay at the pin changed. The build is not released: the
stricter antenna probe found one gate of the top at 102.4% of a limit (the
line buffer SRAM's ``B_DIN[2]``), which no flow stage of the top mends.

``runs/lde_top_trunk_1_2.png`` draws the 1.2 build's trunk, which is
T17's: the pink east segment and the far west side are the two nets that
the ECO stage routed again on lower layers.

Trial T17E: the ECO stage keeping the clock's layers
----------------------------------------------------

T17E runs the ECO and fix stages on T17's routed database (``5_2_route``,
equal to the 1.2 build's) at four threads, with ``flow/eco.tcl`` changed
in a copy of the flow at ``58d8474`` in two ways: its global route gives
the clock the layers of the global-route stage (``clock_routing_layers``,
Metal4 to TopMetal1), as the fix stage does, and its incremental starts get
a congestion report file of their own. After its ECO stage, 8.1 mm of the
non-leaf clock wire lay on Metal2 and Metal3 (T17: 11.3 mm), no net had
more than 98 um there, and ``clk_trunk_4_net`` ran on Metal5 (772 um)
(``runs/clock_1_2/clock_layers_t17.txt``). The ECO stage ended at setup
-0.023 ns on the flow's extraction (T17: -0.180 ns), and no stray report
appeared in the run's folder. Its fix stage ended at setup +0.118 ns and hold +0.034 ns
on the flow's extraction (T17F: +0.145 and +0.038 ns), with 8.1 mm of the
clock on Metal2 and Metal3 and no net over 98 um there. The change is not in the flow: it
came after the 1.2 build had started, and sign-off has not run on T17E.

The 1.2 release build (T20)
---------------------------

The build that released 1.2 (``a66c8a2``, release record, Release 1.2
build (R13, T20)) repeats T19 up to the top's ECO stage and adds the top's
antenna ECO, which routes the trunk's nets whole again. Its clock moved by
a few picoseconds: ``clk`` 2.796, 1.817 and 1.252 ns at the top's
registers (slow, typical, fast), the partitions' pins 1.06 to 1.11 ns at
the slow corner, the trunk stages within 8 ps of T19's, clock power
11.89 mW with the same split by class, 206 delay cells and 357 hold
buffers by the same classes (``runs/release_1_2_build2/``). Every target of
the clock tree is met there.
