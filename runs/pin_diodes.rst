Antenna diodes at the banks' pins (runs R15 and T22)
====================================================

The stricter antenna probe (``scripts/antenna_strict.sh``), run on a
partition built at ``e31526c``, put one gate over the kit's cumulative
metal ratio of 200: inside bank 3's macro, behind its pin
``A_BIST_ADDR[8]`` (net ``net3814``), at 258 on Metal3. The probe counts
the metal and gates inside the macros, which the router's antenna check
does not see, and credits a driver or diode only from the metal that
joins it. A bank's own wire takes part of the limit before any outside
route does, and the gate behind the pin changes with every route, so the
flow now protects every bank pin and the gates that the banks drive,
whatever the routes.

What the flow does now
----------------------

* ``flow/pin_diodes.tcl``, in the partition's placement before the final
  detailed placement: an ``sg13g2_antennanp`` in front of every non-clock
  signal input of each bank macro, outside the macro's halo, and one beside
  every gate that a bank's output drives; the diodes are legalized with the
  other cells and then fixed. On R15's placement: 720 diodes at the inputs
  of the 4 banks and 192 beside the gates that their outputs drive, moved
  8.52 um on average and 20.66 um at most by legalization
  (``runs/pin_diodes/place_diodes.txt``). The banks' clock pins get none.
  The top's configuration sets no pin diodes.
* The partition's antenna ECO names no target (settings
  ``flow/lde_vote/eco_antenna.tcl``), and ``flow/eco_antenna.tcl`` then
  saves the hot-spot ECO's ``7_ir`` as ``8_ant`` unchanged. The 17 targets
  named on release 1.0's layout no longer fit this layout: in run 3 below
  the ECO left seven of them with more metal below their jumper layer
  than its limit of 10 um2 and stopped.
* The partition's fix stage (``flow/fix_hold.tcl``) buffers the slowest
  stage of each path within 0.10 ns of setup at the slow corner on the
  ECO's extraction, when that stage takes over 0.60 ns. On R15 the ECO had
  left ``u_rho.product_y[23]`` at -0.046 ns, behind an ``xor2_1`` driving
  570 um of wire (1.45 ns); two ``buf_8`` brought the stage's result to
  +0.161 ns setup and +0.041 ns hold, extracted
  (``runs/pin_diodes/fix_stage.txt``).
* The hot-spot ECO (``flow/eco_ir.tcl``) fails when it puts a pin over its
  maximum capacitance or slew at the slow corner (``flow/electrical.tcl``),
  and the partition's settings keep ``_08976_`` from being routed again.
  In run 5 the ECO had routed ``_08976_`` again beside ``net603``, from
  ``vout_y[2]``'s flop to its output buffer and the scan chain, 1.1 mm
  long; 36 fF of coupling took the net from 269.8 to 297.9 fF in the
  flow's slow-corner extraction, and ``lde_vote_ir`` failed ``electrical``
  at 304.2 fF against 300 (``runs/pin_diodes/vote_ir_electrical.txt``).
  The new check lists no pin on R15's ``6_final`` and names
  ``vout_y[2]$_DFF_PN0_/Q`` on run 5's ``7_ir``; in run 6 it passed, with
  ``net603`` at 269.8 fF.
* The top's trunk balance at global route (``flow/clock_trunk.tcl``)
  inserts its delay cells on placement estimates, routes them, and only
  then estimates from the global routes, since inserting them on global
  route estimates stopped the stage with EST-0104 in runs 1 and 2.
* The top's antenna ECO also targets ``hold4112/A``, the one gate over the
  limit on T22's GDS after run 5 (203.0, Metal1 to Metal3), a hold delay
  cell on the input port net ``port_net_37`` whose driver joins at Metal4
  (``flow/lde_top/eco_antenna.tcl``).

The build
---------

One clean clone with an empty build folder, at 8 threads, brought forward
from commit to commit. A stage reruns when the contents of its inputs
change.

====  ===========  ===================================================  ==============
Run   Commit       Target and outcome                                   Time (UTC)
====  ===========  ===================================================  ==============
1     ``d83a1ba``  ``make -j 4 signoff THREADS=8 VOTE_SIGNOFF_JOBS=4    03:51 to 05:09
                   RELEASE=1``: the partition from synthesis to its
                   views, its sign-off (``slack`` failed at -0.046 ns),
                   and its hot-spot ECO, which stopped ("made timing
                   worse", -0.063 ns for -0.046); the top to its tree,
                   then global route stopped (EST-0104)
2     ``e6eb4bb``  the same: the partition's fix stage and what follows  07:22 to 07:43
                   (``lde_vote`` SIGNOFF PASS); the top's global route
                   stopped again (EST-0104)
3     ``81bbae2``  the same: the top from its tree to detailed route;   07:48 to 07:59
                   the partition's antenna ECO stopped on its old
                   targets
4     ``81bbae2``  ``make top-finish``: the top from extraction to      08:00 to 08:47
                   ``6_final``
5     ``1fa2ea4``  ``make -j 4 signoff ...``: the partition's antenna   15:05 to 16:17
                   ECO with no target, its views, every sign-off and
                   own check; ``lde_vote_ir`` failed ``electrical``
                   (304.2 fF) and ``record``, and the probe found
                   ``hold4112/A`` at 203.0 on the top's ``7_ir``
6     ``76796e0``  the same: the hot-spot ECO again, the top's antenna  16:22 to 17:45
                   ECO with ``hold4112``, every sign-off and own check
                   (``lde_vote_ir`` failed ``record`` alone)
7     ``647bf26``  the same, after ``lde_vote_ir``'s figures were       17:47 to 19:33
                   recorded: no stage ran, every sign-off and own
                   check (verdicts below)
====  ===========  ===================================================  ==============

Run 1 began at ``d83a1ba``; ``91b5d9f``, pulled at 03:53 while it ran,
changed only the own checks' script, the script that strips diodes and
documents, and the run's sign-off part read that script. Make's ``-o``
kept three stamps that had changed. The partition's tree
and global-route stamps list ``flow/clock_trunk.tcl``, which runs 2 and 3
changed in the top's trunk balance only; the partition's configuration
sets no clock trunk, so its stages do not reach that code (runs 2 to 7).
The top's antenna ECO stamp lists ``flow/eco_antenna.tcl``, which run 5
changed only by the branch for an empty target list, which the top's
settings do not take (run 5 only). The top's synthesis and placement equal
release 1.3's bit for bit (``1_synth.v`` ``49bc7ba2...``, ``4_place.odb``
``7db66285...``), since the partition's abstract did not change.

The 'tool:' row of ``signoff/pending`` (``fix_stage_repeat``) was tried
again: the top's fix stage ran once more from T22's ``5_3_eco.odb`` at 8
threads, in a folder of its own beside run 5, and wrote T22's
``5_4_fix.odb`` bit for bit (``2767d56f...``). One more equal run does
not show that the router always repeats, so the row stays.

Antenna figures
---------------

The stricter probe in run 6's own checks, and in run 5 on the top
(``runs/pin_diodes/antenna_strict.txt``); gates named by
``scripts/antenna_gate_pins.py`` from the GDS and DEF:

=============================  ==========  =========  ====================================
Layout                         Above 90%   At limit   Highest
=============================  ==========  =========  ====================================
``lde_vote`` ``6_final``       38          0          197.8 (98.9%), ``fanout1017/A``
``lde_vote`` ``8_ant``         40          0          197.8 (98.9%), ``fanout1017/A``
``lde_top`` ``7_ir``, run 5    102         2          203.0 (101.5%), ``hold4112/A``
``lde_top`` ``7_ir``, run 6    100         0          197.8 (98.9%), in the partition
=============================  ==========  =========  ====================================

On the partition the next gates are ``fanout2248/A`` (197.1),
``output626/A`` (196.3) and ``_38720_/A`` (195.9); the highest bank pin is
``g_bank[2]``'s ``A_ADDR[5]`` at 182.0 (91.0%), and ``g_bank[3]``'s
``A_BIST_ADDR[8]``, the pin of the fault, is below half the limit (the
naming script lists every gate from 50% up, and it is not among them).
On run 1's detailed route (``5_2_route``, pin diodes in place, before
the ECO and fix stages and their antenna repair), the probe found 33 gate
shapes at or over a limit, the highest at 375.1 (``output531/A``), none
behind a bank pin; the router's own check found 16 nets there. On the bad
input, ``6_final.gds`` with the diodes' Activ removed by
``scripts/strip_diodes.py`` (4 shapes in the cell, placed 1079 times), the
probe fails with 134 gate shapes over a limit, as it must.

Between runs 6 and 7, ``signoff run signoff/lde_vote_ir.toml --record``
(a whole run without the release bars, so with the kit's extra DRC rules,
44 min of DRC) passed on run 6's ``8_ant`` and wrote its figures to
``runs/signoff.csv``; the recorded setup had been +0.002 ns, release 1.2's
partition (``runs/pin_diodes/vote_ir_record.txt``). The top's figures were
not recorded again, since a whole run without the release bars takes hours
of DRC at the top.

Databases (SHA-256, first 8 digits): the partition's ``4_place.odb``
``865a0a42``, ``6_final.odb`` ``e692655a``, ``6_final.gds`` ``21ec10d6``,
``7_ir.odb`` and ``8_ant.odb`` ``32ca7735``; the top's ``5_4_fix.odb``
``2767d56f``, ``5_5_ant.odb`` ``3e2ff693``, ``6_final.odb`` ``f3e076ba``, ``6_final.gds``
``dcc2cefd`` and ``7_ir.gds`` ``6cb6599c``; the partition's ``8_ant.gds``
``f89cc859``.

Verdicts
--------

Run 7, ``make -j 4 signoff THREADS=8 VOTE_SIGNOFF_JOBS=4 RELEASE=1``
(``runs/pin_diodes/summary.txt``; figures by
``scripts/release_figures.py`` in ``runs/pin_diodes/release_signoff.txt``):

================  ============================================================
Run               Verdict
================  ============================================================
``lde_vote``      SIGNOFF PASS, 29 checks (``6_final``)
``lde_vote_ir``   SIGNOFF PASS, 30 checks (``8_ant``)
``lde_top``       SIGNOFF FAIL, 28 checks passed; ``slack``: ``func`` and
                  ``mbist`` setup -0.161 ns at the slow corner, ``line_ready``
                  to ``u_line_out``'s output clock gate
                  (``runs/pin_diodes/top_worst_path.txt``), and the listed
                  shift miss (-20.379 ns, 90 TAP flops); ``record``: the
                  listed shift figure and ``excepted_endpoints`` 8758 against
                  the recorded 8754
``lde_top_ir``    the same as ``lde_top``
own checks        all pass but ``flat_timing`` (``func`` and ``mbist`` setup
                  -0.047 ns at one endpoint and port paths -0.156 ns at the
                  slow corner, the same ``line_ready`` path; ``shift`` on the
                  90 TAP endpoints) and ``clock_layers_top`` (7 nets over
                  50 um below Metal4)
================  ============================================================

The top's ``func`` miss is new: release 1.3's top met ``func`` by
+0.288 ns. The port's net carries 412 fF to its input buffer (1.05 ns),
and ``_24471_`` (``a21oi_1``) drives 105 fF with a 1.35 ns slew. The top's
fix stage saw it at -0.093 ns on its own extraction and did not repair it;
it was not worked on in this build. The antenna ECO's own slack report
reads -0.603 ns on the same database, since it does not take the port
reference register that the fix stage and sign-off use; its check compares
its own figures before and after. Run 6 gave the same verdicts apart from
``lde_vote_ir``'s ``record`` and, through it, ``lde_top_ir``'s ``levels``.
