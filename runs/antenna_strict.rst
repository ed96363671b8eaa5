Antenna check with a stricter deck
==================================

Sign-off's ``antenna`` check and the kit's own antenna deck both pass on
every layout of the release build. The kit's deck credits a net's diode at
every layer once any layer joins it, so a gate whose driver is reached only
through a higher metal passes even when the lower metal alone is over the
ratio while that metal is etched. ``scripts/antenna_strict.sh`` derives a
deck from the kit's that credits a diode only on the layers that already
join it, runs it with KLayout and lists every marked gate. It was run on the
GDS of the release build's layouts at commit ``c808f32``, at 2 threads.

========================  ===========  =======  ==================================
GDS                       Top cell     Time     Marked gates
========================  ===========  =======  ==================================
SRAM 512x16, the kit's    RM_IHPSG13   38 s     none
                          _2P_512x16
R8 (``6_final.gds``)      lde_vote     25 min   one, ratio 256.4
H5 (``7_ir.gds``)         lde_vote     24 min   two, ratios 256.4 and 200.3
T15 with H5 (``7_ir``)    lde_top      42 min   the same two, in each partition
========================  ===========  =======  ==================================

The script's lines on H5::

  lde_vote polygon: (1476.42,173.22;...) largest sum_m1_m3 256.4 rules Ant.b_Metal2 Ant.b_Metal3 ...
  lde_vote polygon: (1476.42,174.82;...) largest sum_m1_m3 256.4 rules Ant.b_Metal2 Ant.b_Metal3 ...
  lde_vote polygon: (472.29,699.8;...) largest sum_m1_m4 200.3 rules Ant.b_Metal4 Ant.b_Metal5 ...
  lde_vote polygon: (472.29,701.79;...) largest sum_m1_m4 200.3 rules Ant.b_Metal4 Ant.b_Metal5 ...
  FAIL 4 gate shapes marked

The first gate lies inside bank 3's SRAM (``g_bank[3].u_bank.u_sram.u_macro``,
mirrored so that its pins face north at y = 227.3 um), about 52 um below
its pin edge, under the pins ``A_ADDR[8]`` and ``A_BIST_ADDR[8]``. The
macro alone is clean, so the partition's own wiring brings the ratio over
200. Of the nets at those pins only ``A_BIST_ADDR[8]`` (``net3814``, driven
by ``wire3817``) carries long Metal2, 180 um against 24 um or less on the
others, so it is most likely the net. The macro's LEF gives that pin a
gate area of 0.20085 um2 and 14.19 um2 of its own Metal2, so a ratio of
256.4 needs about 37 um2 of the partition's Metal2, which 180 um of
minimum-width wire gives. Its Metal2 reaches the macro without
a diode, because its driver joins it only through Metal3 and above. The
ratio is 256.4 at Metal2 and stays there up the stack. R8's routing already
has it, so the hot-spot ECO did not cause it.

The second gate is an ``sg13g2_o21ai_1`` (``_34237_``) whose net the
hot-spot ECO routed again. Its cumulative ratio is 200.3 at Metal4, under
the 220 that the sign-off command's notes for this kit let stand with this
deck.

Neither is fixed in this release. The fix is an ``sg13g2_antennanp`` beside
bank 3's ``A_BIST_ADDR[8]`` pin, joined on Metal2, as a step of the
partition's ECO, after which the partition's views, the top's merged GDS and
both levels' sign-off must run again. The same macro pin sits in all four
partitions, so each copy at the top carries it.
