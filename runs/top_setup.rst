Top setup at the ports and clock-gate enables (run T23)
======================================================

Run T22 (record ``pin_diodes.rst``) missed ``func`` and ``mbist`` setup at
the slow corner by -0.161 ns in sign-off, from the east input
``line_ready`` to the clock gate of ``u_line_out``'s skid output. Two weak
stages carried the path: the port's own net, 412 fF from the pin to its
input buffer ``input326`` behind the port's ``buf_2`` driver model
(1.05 ns), and ``_24471_``, an ``a21oi_1`` driving 105 fF to the gate
(1.07 ns, 1.35 ns of slew, which also raised the gate's setup time to
0.463 ns). The fix stage saw the path at -0.094 ns, repaired by sizing
alone with the port nets held, and passed the layout on. Its session
timed the port budgets from the fast corner's reference register, which
read the path 0.068 ns better than sign-off, which picks the register at
each corner alone.

What changed
------------

* Placement puts every port's buffer beside its pin
  (``port_buffers_at_pins`` in the top's settings, as the partition
  already had): 174 buffers moved in T23's placement, so each port net is
  a stub and repair buffers the wire behind the port buffer. Before, only
  the reset ports' buffers were moved, and global placement drew the
  others towards their loads.
* Setup repair after the tree keeps 0.1 ns of margin on the placement
  estimates (``repair_setup_margin``).
* The fix stage (``flow/eco_fix.tcl``) repairs setup by sizing and
  buffering, and ends with a setup gate (``flow/setup_gate.tcl``): each of
  ``func`` and ``mbist`` is timed at the slow corner with that corner alone
  loaded, so that the constraints pick the port reference register as
  sign-off does, on the stage's own extraction. A mode below 0 ns starts a
  setup round with the margin raised by the shortfall (two at most); a
  layout that still misses is saved as ``5_4_fix_failed.odb`` and the
  stage fails. The gate's report lists the worst path from an input port,
  to an output port and to a clock gate's enable.
* The flow's constraints bound ``scan_en``'s paths to the TAP's ``tck``
  flops at 7 ns from the port reference register's clock edge
  (``constraints/lde_top/flow.sdc``), so that repair after the tree keeps
  them short; sign-off's bound on them is unchanged (``signoff/pending``).
* The top's ECO and fix stage route every net globally after their
  changes (``eco_incremental 0``). With the incremental router, T23's ECO
  stopped with GRT-0228 at ``-end_incremental``, an edge usage of 65442
  against 3400 at global-route cell (196, 149), just under 2^16, which
  reads as a count below zero; the same database ended an incremental
  session cleanly with no change. A trial that caught the error and routed
  every net afresh met another such edge (65439 at (285, 142)) in the
  antenna repair that followed, and was dropped.
* The top's antenna ECO names no target: the five targets belonged to the
  layouts of T19 and T22 and are kept, unread by the build, in
  ``flow/lde_top/antenna_targets_t22.tcl`` (they ran up to ``78c289d``).

``tests/setup_gate/run.sh`` makes a copy of a fix-stage database whose
worst path has every driver at its weakest size and checks that the gate
fails it. On the partition's ``5_4_fix`` of this build the gate passed the
database (+0.161 ns) and failed the copy with 17 weakened drivers
(-2.306 ns, 69 endpoints below 0;
``runs/top_setup/setup_gate_catch_vote.txt``). ``make signoff`` runs it on
the top's ``5_4_fix`` (``setup_gate_catches``).

The build
---------

One clean clone with an empty build folder (the build folder of R15 and
T22 no longer existed), at 8 threads, brought forward from commit to commit:

====  ===========  ==================================================  ==============
Run   Commit       Target and outcome                                  Time (UTC)
====  ===========  ==================================================  ==============
1     ``78c289d``  ``make -j 3 vote-ir top-synth``: the partition       14:22 to 15:28
                   from synthesis to ``8_ant`` and its views; the top's
                   synthesis
2     ``fd90f0c``  ``make top-place``: the top's synthesis again        15:18 to 15:20
                   (its settings had changed), floorplan, grid and
                   placement
3     ``fd90f0c``  ``make top-finish``: tree, global and detailed       15:21 to 15:33
                   route; the ECO stopped with GRT-0228 (``cfab043``
                   and ``069f589``, pulled while it ran, changed the
                   setup gate and an own check, which it did not
                   reach)
4     ``1f75007``  ``make top-finish`` with ``-o`` on the top's stamps  17:10 to 17:50
                   up to detailed route: extraction, ECO, fix stage,
                   antenna ECO (no target), finishing
5     ``912e3b6``  ``make -j 3 signoff-top signoff-top-ir               19:13 to 19:32
                   signoff-antenna-top RELEASE=1 RECORD=1`` with
                   ``-o`` on the top's synthesis, floorplan and grid
                   databases, the stamps up to detailed route and the
                   partition's sign-off parts
6     ``c9b3223``  ``make top-ir`` with ``-o`` on the same top files    20:23 to 20:56
                   and the partition's ECO stamp (``flow/eco.tcl``
                   changed only where ``eco_incremental`` is 0, which
                   the partition does not set): extraction, ECO, fix
                   stage, antenna ECO (no target), finishing and the
                   GDS with the partition, run T24
====  ===========  ==================================================  ==============

The partition's sign-off parts ran between runs 3 and 4
(``make -j 2 signoff-vote signoff-vote-ir RELEASE=1``, 15:32 to 15:47,
at ``069f589``): ``lde_vote`` SIGNOFF PASS, 29 checks, and ``lde_vote_ir``
SIGNOFF PASS, 30 checks, both with ``--release``.
The ``-o`` of run 4 keeps stages that the changed settings do not reach:
between ``cfab043`` and ``1f75007`` the top's settings changed only in
``eco_incremental`` and its comment, which only the ECO and the fix stage
read. In run 5 a first start without ``-o`` ran the top's synthesis,
floorplan and grid again (their stamps had changed with the settings) and
was stopped in placement before it wrote; synthesis wrote ``1_synth.v``
equal to before (``49bc7ba2``), and ``4_place.odb`` and everything after
it are run 2's to 4's.

The partition repeats R15 bit for bit (``4_place.odb`` ``865a0a42``,
``6_final.odb`` ``e692655a``, ``7_ir.odb`` and ``8_ant.odb``
``32ca7735``). The top's synthesis equals release 1.3's (``49bc7ba2``);
its placement and everything after it are new: ``4_place.odb``
``00cb6c65``, ``5_3_eco.odb`` ``c1847eb4``, ``5_4_fix.odb`` and
``5_5_ant.odb`` ``44fb0076``, ``6_final.odb`` ``89f2d3d0``.

Stage figures (flow's extraction or estimates)
----------------------------------------------

================  ===========  =========================================
Stage             Setup, slow  Notes
================  ===========  =========================================
placement         -0.393 ns    ``cfg_sel_source[3]``, repaired later
tree              +0.067 ns    after repair, placement estimates
global route      -0.256 ns    ``pix_valid`` to ``u_pix_in.port_lines[8]``;
                               ``scan_en`` to the TAP's flops 3.33 ns
                               after the port (release 1.3: 5.1 ns)
ECO, extracted    -1.425 ns    ``cfg_wdata_source[0]``, behind an
                               ``a22oi_1`` with 2.07 ns of slew
fix, electrical   -0.301 ns    41 buffers in 47 nets
fix, first round  +0.153 ns    4 cells sized, 21 hold buffers; hold
                               +0.042 ns at the fast corner
setup gate        +0.153 ns    ``func`` and ``mbist``, slow corner
                               alone; from input ports +0.306 ns
                               (``line_ready`` to ``u_line_out``'s skid
                               gate), to output ports +1.200 ns, to 103
                               clock-gate enables +0.153 ns
================  ===========  =========================================

Excerpts: ``runs/top_setup/fix_stage_t23.txt``,
``setup_gate_t23.txt``, ``place_eco_t23.txt``.

Sign-off
--------

Run 5 ran the top's sign-off parts with ``--release --record``; the tool
refused the pair at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so it judged
nothing. Its antenna part ran: the stricter probe on T23's ``7_ir.gds``
found one gate over the limit, ``hold4492/A`` (``sg13g2_dlygate4sd3_1``,
a hold delay cell) at 201.2 (100.6%, Metal1 to Metal4), and 66 shapes
above 90% (``runs/top_setup/antenna_strict_t23.txt``). The record runs
that followed, ``signoff run ... --record --only`` every check but
``drc`` for ``lde_top`` and ``lde_top_ir`` (from 20:07, 7 threads each),
were stopped at 20:27, before their end, once ``routing`` had failed on
three open nets: ``_06617_``, ``net3366`` (``_24497_``'s A2 and A1) and
``u_regs.load_now``. The ECO's setup repair had swapped pins on 6
instances; without the incremental router only the nets of new, moved or
resized instances lost their wires, so a swapped pin kept its old wire.
``slack`` had ended OPEN, 57 of 60 items: ``func`` and ``mbist`` met at
every corner, and only the listed shift rows missed (-17.571 ns at the
slow corner, against -20.379 in T22 and -19.955 in release 1.3)
(``runs/top_setup/signoff_t23_partial.txt``). Since ``c9b3223`` both
stages also route again the nets of an instance whose pins changed nets,
and the top is built again from its ECO on (run T24).

Run T24 from 20:57 to 21:25 at ``c9b3223``: ``signoff run
signoff/lde_top.toml --record --only`` every check but ``drc``, and the
same for ``lde_top_ir``, 6 threads each, beside the antenna part
(``RELEASE=1 PART=antenna_top scripts/signoff_all.sh``, 3 threads)
(``runs/top_setup/signoff_t24.txt``). Both ended SIGNOFF FAIL, 26
passed:

* ``routing`` passes: no open net.
* ``slack`` is open only on the listed shift rows: ``func`` and ``mbist``
  meet setup at every corner (slow corner +0.107 ns, ``u_frame_ctrl.frame_votes[1]``
  to ``u_frame_ctrl``'s clock-gate enable, the figure of the fix stage's
  gate); shift -17.590 ns at the slow corner
  (``scan_en`` to ``u_tap.dr_shift[19]``), against -20.379 in T22 and
  -19.955 in release 1.3. Hold +0.038 ns.
* ``electrical`` fails on one net: the flop ``g_part[1].bist_addr[8]``
  drives 570.6 fF (limit 300), and ``_26097_/A`` and the diode
  ``ANTENNA_77/A`` on its net see 6.575 ns of slew (limit 2.507) at the
  slow corner. The fix stage's electrical repair did not take it, and no
  ECO for it was run.
* ``record`` failed only because the pending row on ``setup_slack_ns``
  had nothing under it; the runs wrote T24's figures to
  ``runs/signoff.csv`` and the row was removed.
* ``drc`` was not run: a run without the release bars runs the kit's
  extra rules, which take hours at the top, and sign-off refuses
  ``--release`` with ``--record``.

The stricter antenna probe passed on T24's ``7_ir.gds``: no gate at its
limit, 66 shapes above 90%, the highest 198.3 (99.2%)
(``runs/top_setup/antenna_strict_t24.txt``).

T24's fix stage (``runs/top_setup/fix_stage_t24.txt``,
``setup_gate_t24.txt``): the ECO's result read -1.316 ns extracted, the
electrical repair brought it to -0.253 ns and the first repair round to
+0.107 ns, hold +0.040 ns at the fast corner; the gate passed ``func``
and ``mbist`` at +0.107 ns, the worst path from an input port at
+0.495 ns (``pix_eol``), to an output port +1.495 ns and to a clock-gate
enable +0.107 ns. Databases: ``5_3_eco.odb`` ``21489418``,
``5_4_fix.odb`` ``3b6a0708``, ``6_final.odb`` ``566cab82``,
``7_ir.gds`` ``84c8c7bc``.

At ``c88e56c``, from 21:34 to 21:51, ``signoff run signoff/lde_top.toml
--release -j 14`` on T24 ended SIGNOFF FAIL with 28 checks passed, among
them ``drc`` (the kit's main rules) and ``record`` (22 of 22 figures
within 2% of those just recorded), and failed ``slack`` on the listed
shift rows and ``electrical`` on the same net
(``runs/top_setup/release_t24.txt``).

Not run on T24: a ``--release`` sign-off of ``lde_top_ir``, the kit's
extra DRC rules, the own checks of ``make
signoff`` but the antenna probe (flat timing, scan shift, netlist MBIST,
level measures, clock layers, drop maps, ``setup_gate_catches``), and a
repeat of the fix stage for the 'tool:' row.
