Fix stage of the top (runs T8 and T9)
=====================================

Run T7 left four clock-gate enables short of setup, ten hold endpoints,
ten clock pins over the slew limit and the test_mode net over its slew
limit. None of these came from the design. They came from what the ECO
could see and reach.

* The ECO times to the flow's SDC, which leaves ``scan_en`` free. Its worst
  paths there are ``scan_en`` into the tck registers (-1.46 ns), which
  sign-off times only in shift at 50 ns, and the repair's 5% of endpoints
  never came to the gate enables. The enable of
  ``u_frame_ctrl.u_frame_votes_gate`` is a 40-gate carry chain of the
  frame-vote counter with two weak cells in it (``_16870_``, a ``nor2b_1``
  into 85 fF at 1.1 ns of slew, and ``_24320_``, an ``o21ai_1`` into the
  gate).
* Hold was repaired on estimates with a 50 ps margin, and the routed nets
  came out up to 75 ps faster.
* The ECO's port buffers take every load of an input port but its diodes.
  On test_mode the four partition-edge diodes stayed on the port's side,
  so the port net ran 6 mm behind a ``buf_4`` (5.6 ns of slew). test_mode is
  held by case analysis in every SDC, and the repair leaves such nets alone.
* The tree builder clustered a few registers by the south edge with
  registers on the north strip. Their leaves run about 1 mm.

The fix stage (``flow/eco_fix.tcl``, checkpoint ``5_4_fix``) starts from
the ECO's database and its extracted parasitics and reads sign-off's
``func.sdc`` in place of the flow's SDC. It moves diodes more than 50 um
from an input port onto the port buffer's output, buffers clock leaves
longer than 900 um, repairs slew and capacitance, sizes cells for setup
(no new cells) and repairs hold with its own margin. Unchanged cells are
locked during legalization, and only the changed nets are routed again,
with diode rounds.

Run T8
------

T8 ran the fix stage of commit ``0caa3ac`` on T7's ECO database, with the
partition views of run R5, in 61 minutes at four threads: 44 diodes moved,
four clock leaves split, 33 buffers for slew and capacitance, five cells
sized up for setup, 284 hold buffers at an 80 ps margin, 805 nets routed
again and two diode rounds (8 nets, then 1). Sign-off by groups
(``runs/t8/signoff_groups.txt``):

=====================  ==========================  ==========================
Check                  T7                          T8
=====================  ==========================  ==========================
setup, slow            -0.347 ns, 4 gate enables   pass
hold, fast             -0.036 ns, 10 endpoints     -0.029 ns, 2 endpoints
clock-pin slew, typ    217 ps at 10 pins           318 ps at 3 pins
electrical, slow       12 slew, 1 capacitance      14 slew
routing, antenna       pass                        pass
=====================  ==========================  ==========================

Three things did not work as planned.

* The two hold misses are AXI inputs (``axil_araddr[7]`` into
  ``u_axil.ar_addr[7]``). Their budget counts from the register that
  ``at_mean_arrival`` picks. The fix session has both corners loaded and
  picks another one than sign-off does at the fast corner alone, so these
  paths came out 0.11 ns below the session's figure. Internal paths agreed
  within 15 ps.
* The split buffer for the south-edge registers went halfway up the leaf,
  which lies over a partition, and the legalizer moved it back to the
  north strip. The far pins got worse (318 ps).
* With its diodes moved, the test_mode net behind ``port_buffer_110`` still
  ran 6 mm, and the repair did not buffer it, because test_mode is held by
  case analysis. All 14 slew pins are on that net.

The whole sign-off run of T8 (``signoff run signoff/lde_top.toml -j 8
--record``, 55 minutes, ``runs/t8/signoff_whole.txt``) ends in SIGNOFF OPEN:
26 checks pass, DRC and LVS among them, and four are open on their pending
rows (slack, clocks and electrical as above, and mutants at 25 of 30). Its
figures are in ``runs/signoff.csv``: setup +0.075 ns, hold -0.029 ns,
136.3 mW on the virus frame, 3,747 cycles per 1000 pixels. DRC ran the
kit's main rules on the top with the partitions as black boxes, each
passed in its own run (R5, with the extra rules), and density was not
checked. The kit's extra rule groups were not run at the top.
