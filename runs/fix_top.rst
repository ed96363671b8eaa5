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
sized up for setup, 366 hold buffers at an 80 ps margin (counted in the
database; the repair's closing message gave 284), 805 nets routed again
and two diode rounds (8 nets, then 1). Sign-off by groups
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

Run T9
------

T9 ran the fix stage of commit ``0f061df`` on the same ECO database. The
split buffer now goes to the centroid of the far registers, the repair of
slew and capacitance runs with ``scan_en`` and ``test_mode`` released from
case analysis, and hold takes a 120 ps margin. In 57 minutes at four
threads: 44 diodes moved, four clock leaves split (the south one with its
buffer at y = 39 um, beside its registers), 42 buffers for slew and
capacitance, five cells sized up, 1,040 hold buffers (the repair's closing
message gave 88), 2,161 nets routed again and one diode round (15 nets).
Sign-off by groups (``runs/t9/signoff_groups.txt``):

=====================  ==========================  ==========================
Check                  T8                          T9
=====================  ==========================  ==========================
setup, slow            pass                        -0.030 ns, 1 endpoint
hold, fast             -0.029 ns, 2 endpoints      -0.019 ns, 1 endpoint
clock-pin slew, typ    318 ps at 3 pins            191 ps at 2 pins
electrical             14 slew pins                pass
routing, antenna       pass                        pass
=====================  ==========================  ==========================

What is left, and what we expect to fix it:

* The setup miss (``u_regs.staged_hit`` into ``core_read_data[12]``) came
  with the hold buffers of the larger margin. The hold repair keeps no
  setup margin of its own.
* The hold miss is the same AXI input path. The wider margin took it from
  -29 to -19 ps but did not remove the cause: the fix session's port
  budgets should count from the register that sign-off picks at the fast
  corner, which a session with one corner loaded can give.
* The two slow clock pins are the near end of the split north-strip leaf
  (``g_part[0].u_stage.vote_idle`` at 768 um and ``bank_bist_fail[3]`` at
  565 um from their buffer, which also drives the split buffer 1,033 um
  away). Splitting at a shorter reach, or driving the split buffer from
  the leaf's tap, would take them too.

The whole sign-off run of T9 (``signoff run signoff/lde_top.toml -j 8
--record``, 44 minutes, ``runs/t9/signoff_whole.txt``) ends in SIGNOFF OPEN:
27 checks pass, and slack, clocks and mutants are open on their pending
rows. Its figures replace T8's in ``runs/signoff.csv``: setup -0.030 ns,
hold -0.019 ns, 136.4 mW on the virus frame (18.9 mW in the top's clock),
544,979 um2 of cells, port registers within 0.316 ns of the mean arrival,
drop 0.40% on VDD and 0.44% on VSS. With MBIST on all macros the top draws
124.7 mW and drops 0.41% and 0.39% (``runs/t9/mbist_power_ir.txt``).

Flat timing of T9 with R5's partitions (``runs/t9/flat_timing.txt``) finds
the top's two misses at the same figures, the slew of four pins on
``g_part[3]``'s read-back nets, and the reset in scan shift
(``runs/flat_timing.rst``). Scan shift and netlist MBIST pass on the T9
and R5 netlists (scan shift reads the top's chain report in shifts,
``reports/scan_chains_shifts.txt``, since T7 was placed before the flow's
report counted a falling-edge head as no shift), the level measures pass, and the TopMetal2 spacing check
finds no violation in T9's GDS.

Run T10
-------

T10 ran the fix stage of commit ``65e10d5`` on the same ECO database, at
six threads. A leaf longer than the 900 um reach now moves every pin past
half of it to the split buffer, hold buffers keep the 0.1 ns setup margin,
and hold takes a 150 ps margin. In 52 minutes: four clock leaves split
(4, 5, 2 and 3 pins), 42 buffers for slew and capacitance, five cells sized
up, 1,791 hold buffers (the repair's closing message gave 22), 3,650 nets
routed again and one diode round (18 nets). Sign-off by groups
(``runs/t10/signoff_groups.txt``):

=====================  ==========================  ==========================
Check                  T9                          T10
=====================  ==========================  ==========================
setup, slow            -0.030 ns, 1 endpoint       pass
hold, fast             -0.019 ns, 1 endpoint       -0.047 ns, 1 endpoint
clock-pin slew, typ    191 ps at 2 pins            pass
electrical             pass                        pass
routing, antenna       pass                        pass
=====================  ==========================  ==========================

The one hold miss is again ``axil_araddr[7]`` into ``u_axil.ar_addr[7]``.
The wider margin did not reach it, so the margin is not the cure: the fix
session has to count the input budgets from the register that sign-off
picks at the fast corner.

The whole sign-off run of T10 (``signoff run signoff/lde_top.toml -j 12
--record``, 38 minutes, ``runs/t10/signoff_whole.txt``) ends in SIGNOFF
OPEN: 28 checks pass, and slack (the hold endpoint above) and mutants are
open on their pending rows. Its figures replace T9's in
``runs/signoff.csv``: setup +0.030 ns, hold -0.047 ns,
136.5 mW on the virus frame, 557,275 um2 of cells, port registers
within 0.321 ns of the mean arrival, drop 0.40% on VDD and 0.44% on VSS.
Flat timing of T10 with R5 (``runs/t10/flat_timing.txt``) finds the hold
miss at the same figure, the four boundary slew pins and the reset in scan
shift. Scan shift and netlist MBIST pass on the T10 and R5 netlists, and
the TopMetal2 spacing check finds no violation in T10's GDS, and the level
measures pass. The MBIST
power and drop figures are T9's, which were not run again on T10.

The drop maps are ``runs/ir/lde_top_VDD_virus_t10.png`` and
``lde_top_VSS_virus_t10.png`` for T10's virus frame, and
``lde_top_VDD_mbist_t9.png`` and ``lde_top_VSS_mbist_t9.png`` for T9's MBIST
run, drawn by ``scripts/ir_map.py`` from each run's ``ir`` folder.
