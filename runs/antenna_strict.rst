Antenna check with a stricter deck, and the antenna ECO
=======================================================

Sign-off's ``antenna`` check and the kit's own antenna deck both pass on
every layout of the release build. The kit's deck credits a net's diode at
every layer once any layer joins it, so a gate whose driver is reached only
through a higher metal passes even when the lower metal alone is over the
ratio while that metal is etched. ``scripts/antenna_strict.sh`` derives a
deck from the kit's that credits a diode only on the layers that already
join it, runs it with KLayout, lists the ten highest gates by their share of
a limit and every gate above 90%, and fails on any gate at a limit
(``doc/own_checks.rst``).

Release 1.0
-----------

First runs at commit ``c808f32``, at 2 threads, with the script's first
version, which listed only the gates at or over a limit:

========================  ===========  =======  ==================================
GDS                       Top cell     Time     Marked gates
========================  ===========  =======  ==================================
SRAM 512x16, the kit's    RM_IHPSG13   38 s     none
                          _2P_512x16
R8 (``6_final.gds``)      lde_vote     25 min   one, ratio 256.4
H5 (``7_ir.gds``)         lde_vote     24 min   two, ratios 256.4 and 200.3
T15 with H5 (``7_ir``)    lde_top      42 min   the same two, in each partition
========================  ===========  =======  ==================================

With the gates from half the limits up listed (commit ``689c016``'s
script, 4 threads, on the release build's GDS), H5 has 35 gate shapes (17
gates) above 90% of a limit, four of them at or over it; the top with H5 has
91 shapes above 90%, the partition's 35 and 56 of the top's own (28 gates,
the highest at 99.0%), none of the top's over a limit.

The gates of H5 above 90%
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate's pin was named from the layout: ``scripts/antenna_gate_pins.py``
finds the placed cell that holds the deck's gate polygon in the GDS, its
name in the DEF, and the labels of the net that the polygon's GatPoly
joins inside the cell. For the two SRAM gates it gives the macro's pin
label ``A_BIST_ADDR<8>`` (bank 3) and ``A_ADDR<5>`` (bank 2). The net, its
driver and the wire joined to the pin below the layer J at which the driver
joins come from the database (the antenna ECO's report, ``Before``), as
the stricter deck counts them: the wire of each layer joined to the pin
through that layer and those below, until a driver joins. The charge area
is that wire's metal area; for the SRAM pins the macro's own Metal2 (14.19
and 13.27 um2 in its LEF) comes on top.

=====  ===========================  =====================  ==================  ======  ===============================  ========
Ratio  Gate (pin)                   Net                    Driver              J       Wire below J joined to the pin   Charge
                                                                                       before the ECO, um               um2
=====  ===========================  =====================  ==================  ======  ===============================  ========
256.4  bank 3 SRAM ``A_BIST_ADDR    ``net3814``            ``wire3817``        Metal4  Metal2 180.0, Metal3 7.2         37.69
       [8]``                                               (buf_8)
200.3  ``_34237_/A1`` (o21ai_1)     ``net1487``            ``max_cap1488``     Metal5  Metal2 10.4, Metal3 1.2,         56.11
                                                           (buf_8)                     Metal4 267.2
198.8  ``fanout1017/A`` (buf_2)     ``net1017``            ``fanout1018``      Metal5  Metal3 0.7, Metal4 211.0         42.70
196.6  ``_42110_/A1`` (o21ai_1)     ``_15482_``            ``_41758_`` (inv)   Metal5  Metal2 4.4, Metal4 268.9         55.03
194.6  ``_40181_/A1`` (o21ai_1)     ``_13936_``            ``_39984_`` (inv)   Metal5  Metal2 21.0, Metal3 4.0,         54.50
                                                                                       Metal4 263.9
193.3  ``cfg_wdata_q[28]`` D        ``net389``             ``input390``        Metal5  Metal2 126.7, Metal3 91.1        43.97
191.6  ``_34204_/B1`` (o21ai_1)     ``net1493``            ``load_slew1494``   Metal5  Metal2 2.7, Metal3 3.6,          53.81
                                                                                       Metal4 261.0
187.2  ``_43403_/A`` (nand3_1)      ``net897``             ``fanout898``       Metal5  Metal3 4.2, Metal4 445.9         90.15
187.0  ``_43380_/B`` (nor2_1)       ``net897``             ``fanout898``       Metal5  the same                         90.03
186.6  ``_43863_/B1`` (a21oi_1)     bank 0 ``u_mbist.      its flop            Metal5  Metal3 4.2, Metal4 442.1         89.46
                                    port_data``
186.3  ``fanout1891/A`` (buf_1)     ``net1893``            ``fanout1894``      Metal5  Metal2 10.3, Metal3 18.4,        33.88
                                                                                       Metal4 137.7
185.7  ``output568/A`` (buf_1)      ``net567``             ``cout_data[9]``    Metal5  Metal3 2.6, Metal4 163.9         33.65
185.3  ``_43392_/B`` (nand2_1)      bank 0 ``port_data``   its flop            Metal5  as ``_43863_/B1``                89.28
184.3  ``_36622_/A1`` (o21ai_1)     ``net1490``            ``max_cap1491``     Metal5  Metal2 26.0, Metal3 69.6,        90.90
                                                                                       Metal4 391.1
182.7  ``output525/A`` (buf_4)      ``net524``             ``cfg_rdata[29]``   Metal5  Metal4 285.2                     57.41
182.6  ``output538/A`` (buf_1)      ``net537``             ``cout_data[10]``   Metal5  Metal3 3.6, Metal4 160.1         33.09
181.8  bank 2 SRAM ``A_ADDR[5]``    ``net3932``            ``hold3935``        Metal4  Metal2 9.5, Metal3 106.1         23.23
                                                           (dlygate4sd3)
=====  ===========================  =====================  ==================  ======  ===============================  ========

In every one the ratio stops growing at J: the net's driver joins the gate
only through J. Release 1.0's record guessed the first net right, but from
wire lengths; the pin label above settles it. R8's routing already had it.
Sign-off and the kit's own deck pass every one of them.

The antenna ECO
---------------

``flow/eco_antenna.tcl`` (``make vote-ir``, checkpoint ``8_ant``) runs on
the hot-spot ECO's finished database. It changes metal only: every gate on
the nets of the 17 targets above (``flow/lde_vote/eco_antenna.tcl``) is
routed again so that its wire rises from its pin to J in a via stack and
meets the rest of the net only on J.

* Its net loses its wire, and the global router in incremental mode gives
  it new guides. Around each of those gates a zone of two routing cells each
  way loses every guide below J and gains one on J, and where a lower guide
  left the zone the rest of the net gets guides up to J.
* For the detailed route only, a ring around the gate's pin (the pin's box
  plus 3.6 um stays open, the ring is 4.8 um wide beyond it) gets blockages
  on every routing layer below J wherever no other shape lies within
  0.6 um: other nets' wires and vias, the router's minimum-area patches
  (read from the hot-spot ECO's DEF), the supplies, block pins, macros and
  blockages. That clearance is wider than any spacing these layers ask for,
  and the gap it leaves beside a shape is too narrow for a wire with its
  spacing on both sides (0.62 um), so the net crosses the ring only on J or
  above while every other shape keeps its place and clearance. Gates of one
  net whose rings would meet share one ring, and the pins of the other nets
  routed again stay open 1.5 um around. The blockages go when the route is
  done.
* The stage fails if the detailed router leaves a violation, if a gate of
  those nets keeps more than 10 um2 of metal charging it below J (a ratio
  of 50 on the smallest gate, a quarter of the limit), if the router's own
  antenna check finds a violation, if any placed instance differs in name,
  master, location, orientation or status, or if timing gets worse on the
  extracted parasitics.

Trials
~~~~~~

Each trial ran the stage on a copy of release 1.0's H5 (``7_ir.odb``,
SHA-256 ``f1cf816f...``) in a development clone; every one that the stage
refused left no database.

=====  =======  ====================================  =========================================
Run    Threads  Stage as tried                        Outcome
=====  =======  ====================================  =========================================
A1     4        zone guides only                      refused: the SRAM pins and four gates
                                                      fixed, the others joined to their long
                                                      Metal4 through the zone off its guides,
                                                      three worse than before
A2     8        A1, the nets marked as having         refused: the router left its guides
                jumpers                               more, even the bank 2 SRAM pin failed,
                                                      and its own antenna check found two
A3     8        blockage rings one routing cell       stopped at the 8th iteration with 131
                wide around each target's cell        violations, most against patches that
                                                      the rings did not keep clear of
A4     8        rings 2.4 um around the pin's box     stopped at the 35th iteration with 2 to
                plus 3.6 um, 1.1 um from vias         4 violations: the pin of another target
                                                      net inside a ring
A5     8        A4, other target nets' pins open      routed clean, refused: ``net389`` joined
                                                      its long Metal2 and Metal3 through gaps
                                                      beside the supplies' vias, and
                                                      ``_39986_/A1``, another gate of
                                                      ``_13936_``, now carried the long
                                                      Metal4 (the router's own check: 248)
A6     8        rings for every gate of those nets,   routed clean, refused: two rings of
                4.8 um wide, patches read from the    ``net897`` let the net through each
                DEF, 0.6 um from every shape          other's openings (``_43839_/A1``,
                                                      88 um2)
A7     8        A6, one ring for gates of one net     accepted: the released ``8_ant``
                whose rings would meet
=====  =======  ====================================  =========================================

Results (run A7)
~~~~~~~~~~~~~~~~

A7 is ``make vote-ir THREADS=8`` with the flow of commit ``766cb6f`` on the
copy of H5; a clean build of that commit runs the same stage on the same
database. Its report is in ``runs/a7/eco_antenna.txt`` and the probe's
lists in ``runs/a7``.

* All 45 gates on the 15 nets now keep at most 9.41 um2 of metal charging
  them below J (``_43839_/A1``, ratio about 40), against up to 90.90 um2
  before. The 17 targets keep 0.63 to 5.17 um2; bank 3's ``A_BIST_ADDR[8]``
  keeps 1.8 um of Metal2 and 1.0 um of Metal3 (0.67 um2, with the macro's
  own 14.19 um2 a ratio of about 74), bank 2's ``A_ADDR[5]`` 1.31 um2.
* The stricter probe passes ``8_ant.gds`` with no gate above 90%: of 421
  gates from half the limit up (462 on H5) the highest is at 89.3% (178.6,
  cumulative Metal3), the tenth at 87.1%. On H5 the ten highest were 256.4
  down to 194.6. ``runs/a7/strict_h5.txt`` and ``strict_8_ant.txt`` hold
  both lists.
* Every layer below Metal1, ``Cont`` included, and the placed instance list
  equal H5's (``runs/a7/base_layers_8_ant.txt``). The router left no
  violation and its own antenna check none.
* The partition's LEF written from ``8_ant`` is byte for byte the frozen
  one, which the make rule checks, and its three timing views were written
  again, one corner a session.
* Timing on extracted parasitics, against H5: slow setup +0.006 to
  +0.002 ns, slow hold +0.177 ns, fast setup +2.507 to +2.492 ns and fast
  hold +0.032 ns unchanged. No slack went negative.

The pictures show two jumpers, one pixel 0.05 um, Metal2 blue, Metal3
green, Metal4 orange, Metal5 red, vias white and the net's pins yellow.
Bank 3's ``A_BIST_ADDR[8]`` (``runs/a7/net3814_7_ir.png`` before,
``net3814_8_ant.png`` after, x 1460 to 1500 um, y 215 to 300 um): the
180 um of Metal2 that reached the pin now meet it through 16 um of Metal4,
where the driver joins. ``_34237_/A1`` (``net1487_7_ir.png`` and
``net1487_8_ant.png``, x 455 to 495 um, y 660 to 720 um): the 267 um of
Metal4 that came down to the gate now end 18.5 um from it and reach it
over a short Metal5 jumper.

.. image:: a7/net3814_8_ant.png
   :width: 200

What is left
~~~~~~~~~~~~

* The top's own gates are not in this ECO. On release 1.0's top (H6), 28
  of them lie above 90% of a limit, the highest at 99.0%, none at it; the
  top's layout is out of this change, and the probe in ``make signoff``
  fails only at a limit. A top-level pass of the same stage is the next
  step.
* The ECO's targets are named in its settings from H5's probe. A change
  upstream that moves the routing needs the probe and the list again; the
  probe in ``make signoff`` fails if a gate reaches its limit.
