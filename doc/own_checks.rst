Own checks
==========

Layout checks and measures
--------------------------

Three scripts add to the sign-off command on the layout. They check the
TopMetal2 wide-line spacing of IHP SG13G2, measure a few figures on any
database of a level, and draw the static IR drop. They run from the
repository's root, the Python ones with ``$PYTHON_EXE``, which has the
``klayout`` module and numpy. A script that cannot read its input fails, and
an empty result never counts as a pass.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The top uses TopMetal2 for power only. A TopMetal2 line wider than 5 um must
keep 5 um from its neighbour wherever the two run side by side for more than
50 um (the kit's rule TM2.bR). This holds for the straps over the TopMetal1
columns, the north and south buses and the taps alike. The buses are drawn
exactly 5 um apart, so they meet the rule with no margin. The partition has
no TopMetal2 by design.

``scripts/tm2_spacing.py`` reads the layer numbers from the kit's KLayout
layer table (``TopMetal2.drawing`` is 134/0, ``IND.drawing`` 27/0) and leaves
out inductor areas as the kit's deck does. The wide parts are what remains
after an opening by 2.5 um. The space is then checked on TopMetal2 alone with
projection metrics, so that an edge pair covers only the stretch where the
two edges face each other, and a pair is kept where a wide part's edge
carries more than 50 um of it. Each marker is printed with its gap, its run
and its corners, then the count.

We do not rely on the kit's own deck for this rule. It is a recommended rule
there, and it checks each line against the wide parts as a second layer,
whose shielding hides a pair in which both lines are wide. On a test layout
with two 6 um lines 4 um apart over 60 um and a 6 um line 4 um from a 2 um
line, the kit's deck (table ``topmetal2``) marks only the second pair.

The top must have TopMetal2 shapes, and the partition must have none:

::

  $PYTHON_EXE scripts/tm2_spacing.py build/lde_top/6_final.gds
  $PYTHON_EXE scripts/tm2_spacing.py --expect-empty build/lde_vote/6_final.gds
  $PYTHON_EXE scripts/tm2_spacing.py --self-test

``--top`` names the top cell when the GDS has more than one. The exit status
is 0 for a pass, 1 for a violation or a level with the wrong emptiness, and 2
for a GDS, layer table or top cell that cannot be read.

The self-test draws two violating pairs (6 um lines 4 um apart over 60 um,
and a 6 um line 4 um from a 2 um line), a violating notch between two 6 um
arms of one polygon, and clean cases: 6 um lines exactly 5 um apart, a 45 um
run at 4 um, two 4 um lines 3 um apart, and two 3 um lines 3 um apart that
leave a wide bus. It expects exactly the three markers, then a failure on a
GDS without TopMetal2, a pass on it with ``--expect-empty``, and a failure on
a missing and on an unreadable file.

Level measures
~~~~~~~~~~~~~~

``scripts/level_measures.tcl`` opens one level's database in OpenROAD with
the flow's Liberty for the slow and fast corners, reads the level's flow
constraints after ``set ::clock_tree_built 1`` so that the port budgets
follow the tree, and prints three tables:

* utilization: standard cells and macros over the core area, with fill,
  decap and tap cells left out (at the top the partitions count as macros),
* clock insertion delay: the minimum, mean and maximum latency at the
  register clock pins of each clock, at each corner (the SRAMs and the
  partitions have trees of their own behind their clock pins, so their pins
  stay out of the mean, as in sign-off),
* port registers: every register in the fan-out of a data input or the
  fan-in of an output (``scan_en`` and ``test_mode`` left out), against the
  mean arrival of all registers of its clock.

A port register must lie within 2% of the period or 300 ps of the mean,
whichever is larger, and within 3% or 500 ps on a level with macros. Both
levels have SRAM macros, so at 8.47 ns the window is 500 ps. Any register
outside it is listed, worst first, and the script exits with 1. At the top
the partitions are abstracts, so only the top's own registers are counted. The sign-off command judges the same window on the final layout
with extracted parasitics, and its verdict is the one that counts. The script
gives the figures on any database of the flow, the clock-tree checkpoint
included, for each clock and corner.

==============================  ===============================================
Variable                        Meaning
==============================  ===============================================
``LEVEL``                       ``lde_vote`` or ``lde_top`` (required)
``ODB``                         The database, by default
                                ``build/LEVEL/6_final.odb``
``SDC``                         The constraints, by default the level's flow
                                SDC
``SPEF``                        Parasitics for both corners
``SPEF_SLOW``, ``SPEF_FAST``    Parasitics for one corner. Without any SPEF
                                the wires are estimated from placement, and
                                the header says so
``THREADS``                     Threads, 4 by default
``WINDOW_NS``                   A narrower window, only to see the check fail
==============================  ===============================================

For example::

  LEVEL=lde_vote openroad -no_splash -exit scripts/level_measures.tcl
  LEVEL=lde_vote ODB=build/lde_vote/5_cts.odb openroad -no_splash -exit scripts/level_measures.tcl

On the partition's clock-tree database, with placement estimates:

==============================  =============  =============
Figure                          Slow           Fast
==============================  =============  =============
Utilization                     58.25%
Insertion delay, min/mean/max   1.825 / 2.011  0.841 / 0.949
                                / 2.161 ns     / 1.032 ns
Port registers (338) from mean  -0.144 to      -0.088 to
                                +0.041 ns      +0.035 ns
==============================  =============  =============

Two bad inputs were seen to fail. With ``WINDOW_NS=0.1`` four registers lie
outside at the slow corner (``cfg_wdata_q[4]`` at -0.144 ns the worst). A
copy of the database with three delay cells in the clock of
``cfg_wdata_q[4]`` puts it at +1.565 ns (slow) and +0.655 ns (fast), and
both are listed. The final databases do not exist yet, so neither level has
been measured with SPEF.

IR-drop maps
~~~~~~~~~~~~

``signoff run ... --only power,ir`` leaves ``NET.voltage.csv`` and
``NET.current.csv`` for each supply net in its ``ir`` folder.
``scripts/ir_map.py`` draws one PNG per net from them. Each pixel shows the
worst drop among the supply pins in its bin, bins being about as wide as the
mean pin spacing. Grey means no pins (macros, and the partitions at the
top). Faint lines show the grid's highest layer, and red outlines the supply
sources. The title gives the level, the net, the worst drop in mV and as a
share of the supply, and a colour bar and a length bar sit beside and below
the map. The drop limits of each level are in the Craton-LDE specification,
section Power.

The supply is 1.20 V, the typical corner at which the sign-off command
computes power, unless ``--supply`` says otherwise. The drop is the supply
minus the pin voltage on VDD and the pin voltage itself on VSS. The sources
are the net's ``power.sources`` in ``signoff/LEVEL.toml`` (the top's five
taps a rail on TopMetal2). Where there are none, as in the partition, they
are the net's block pins on their highest layer in the configuration's
database, read in a short OpenROAD session.

The reader expects exactly these headers and fails on any other, on a row
with the wrong number of fields, on a value that is not a number and on a
VDD voltage above the supply:

===================  ========================================================
File                 Header
===================  ========================================================
``NET.voltage.csv``  ``Instance,Terminal,Layer,X location,Y location,Voltage``
``NET.current.csv``  ``Node0 Layer,Node0 X location,Node0 Y location,``
                     ``Node1 Layer,Node1 X location,Node1 Y location,Current``
===================  ========================================================

For example::

  $PYTHON_EXE scripts/ir_map.py --level lde_top --ir build/signoff/lde_top/ir --out build/ir_maps
  $PYTHON_EXE scripts/ir_map.py --self-test

Give the maps before and after the hot-spot work the same ``--scale-mv``, so
that one colour means one drop in both. The self-test writes a 300 x 120 um
grid fed at its two south corners with 50 uV of drop per um, expects
13.5 mV (1.125%) at the middle of the north edge on VDD and VSS, and checks
that the map has a pixel at the top of the scale and the source marks. It
then expects a refusal for a renamed column in either file, a short row, a
value ``n/a``, a VDD pin at 1.32 V and a missing folder.

No sign-off run has written these files yet. The maps were drawn only from
files of the same format that ``analyze_power_grid`` wrote for the
partition's clock-tree database and the top's placed database with 10 uW in
every instance, which is no workload, so their figures mean nothing.

Clock breakdown
~~~~~~~~~~~~~~~

``scripts/clock_breakdown.tcl`` walks ``clk``, ``aclk`` and ``tck`` of a
routed top from their pins, one corner a session, on sign-off's extracted
parasitics (or a placement estimate before routing). It writes a row for
every trunk buffer, tap, delay cell, tree buffer, clock gate, SRAM, partition
pin and register, with the arrival at its clock input and output.
``scripts/clock_breakdown.py`` sums the table up: delay per trunk stage, the
delay chains by what they feed, the levels below each tap, the partitions'
pins and the registers' arrival. Given sign-off's power folder it also
splits sign-off's clock power by class. It fails on a clock pin without an
arrival and when its classes do not add up to sign-off's
``clock_power_mw`` within 0.01 mW. ``tests/clock_breakdown/run.sh`` shows
both failures on small tables, in ``make ci``.
``scripts/clock_power_estimate.tcl`` gives the clock power by class at the
typical corner on placement parasitics, for comparing trees before routing;
it is an estimate and no check.

Clock routing layers
~~~~~~~~~~~~~~~~~~~~

``scripts/clock_layers.tcl`` judges the wire of a level's clock nets other
than the leaves against the layers that the Craton-LDE specification gives
in section Clock tree. A leaf drives a register, an SRAM or a partition's
clock pin. A clock gate is sequential in the database like a register, but
its output drives a clock net, so the net into it is judged with the tree.
The script reads the tables "Clock routing layers" and "Clock nets allowed
below their layers" from the specification itself. It fails where a net
that the second table does not list has more wire below the level's lowest
layer than the first table allows, Metal1 included, and where a net has any
wire above the highest layer. A wire segment counts by its long side, and
the metal of vias is left out. The script prints the length on each layer
and every net over the limit, longest first, and ends with ``CLOCK LAYERS
PASS`` or a ``FAIL`` line. It also fails on a missing database, a database
of another level, a database without such nets, and a table that is
missing, cannot be parsed or has no row for the level.

::

  ODB=build/lde_top/6_final.odb LEVEL=lde_top openroad -no_splash -exit scripts/clock_layers.tcl

``SPEC`` points it at another copy of the specification. ``make signoff``
runs it on the partition's ``8_ant`` and the top's ``6_final`` as the steps
``clock_layers_vote`` and ``clock_layers_top``.

It was seen to fail on T17's databases of the top, with 15 nets over 50 um
below Metal4 after the ECO stage (``5_3_eco``, ``clk_trunk_4_net`` with
743 um on Metal3 among them) and 2 after routing (``5_2_route``). On the
release 1.2 build it fails at both levels, with 14 nets in the top's
``6_final`` and 294 of 531 in the partition's ``8_ant``, whose stock tree was
routed on every layer. On the release 1.3 build it passes on the
partition's ``8_ant``, whose row now allows the stock tree on every layer,
and fails on the top's ``6_final`` with 7 nets over 50 um below Metal4, the
longest 62 um, all of them nets behind clock gates
(``runs/release_1_3/own_misses.txt``). It also failed on copies of the specification
without its tables, without the partition's row and with a misaligned row,
and it passed ``5_2_route`` with a copy that lists that database's two nets
(``runs/clock_1_3/clock_layers_check.txt``).

Flat timing
-----------

Sign-off times each level on its own. The top reads the four partitions as
macros through their Liberty views, and each partition assumes fixed times at
its ports. ``scripts/flat_timing.tcl`` times the whole design flat in
OpenSTA, so that a path across a partition boundary is timed from its
launching flop to its capturing flop over one clock tree. It links the top's
final netlist with the partition's final netlist on the instances
``g_part[0].u_vote`` to ``g_part[3].u_vote``, reads the top's SPEF on the top
and the partition's SPEF on each instance, and reads the top's constraints
for one mode. Clocks are propagated, and the constraints' 5% derates apply
under on-chip variation. The partitions' own constraints are not read. Their
clock comes from the top's tree, and ``scan_en`` and ``test_mode`` reach them
with the top's case analysis.

Each session loads one corner, as sign-off does, so that the port references
and every figure come from that corner's own clock tree. The cell and SRAM
views are the ones that ``flow/platform.tcl`` names for the flow, which are
also the views that sign-off reads.

======  ===========================  ================================  ============================
Corner  Cells                        SRAMs (both 2P macros)            SPEF of each level
======  ===========================  ================================  ============================
slow    ``slow_1p08V_125C``          ``slow_1p08V_125C``               ``slow_1p08V_125C.spef``
fast    ``fast_1p32V_m40C``          ``fast_1p32V_m55C``               ``fast_1p32V_m40C.spef``
======  ===========================  ================================  ============================

The kit has no -40 C view of the SRAMs, so the fast corner takes the -55 C one.
Note that the cell Liberty in the kit's own ``libs.ref`` folder is a later
revision than the flow's. It gives input capacitance as a range, of which the
timer takes the upper end on late paths and the lower end on early ones, and
a few cells have other tables. Read flat, it made the slack of the same paths
up to 0.37 ns worse than sign-off's, so the script never uses it.

Running it
~~~~~~~~~~

The inputs are the netlists and SPEF files that the sign-off runs of both
levels write, so it runs after them. Each sign-off run empties its own
folder, so a later partial run of either level removes the inputs.
``FLOW_HOME`` must be set, as for the flow.

::

    scripts/flat_timing.sh

runs the three modes at both corners, four sessions at a time on cores 0 to
3, and prints one row per session. It exits non-zero unless every session
ends with ``FLAT TIMING PASS``. One session alone is::

    FLAT_MODE=func FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl

A session takes about five minutes and 2 GB of memory, and the six take
about ten minutes on four cores. Paths given in the variables count from the
repository root.

=========================  ==========================================  =========================================
Variable                   Default                                     Meaning
=========================  ==========================================  =========================================
``FLAT_MODE``              ``func``                                    ``func``, ``mbist`` or ``shift``
``FLAT_CORNER``            ``slow``                                    ``slow`` or ``fast``
``FLAT_TOP_NETLIST``       ``build/signoff/lde_top/layout/final.v``
``FLAT_VOTE_NETLIST``      ``build/signoff/lde_vote/layout/final.v``
``FLAT_TOP_PARASITICS``    ``build/signoff/lde_top/parasitics``        folder holding ``CORNER.spef``
``FLAT_VOTE_PARASITICS``   ``build/signoff/lde_vote/parasitics``       folder holding ``CORNER.spef``
``FLAT_OUT``               ``build/own/flat``                          reports go to ``MODE/CORNER/``
``FLAT_PATHS``             5                                           paths per clock group in each report
``FLAT_NO_SPEF``           0                                           1 reads no SPEF (development only)
``FLAT_MODES``             ``func mbist shift``                        wrapper only
``FLAT_CORNERS``           ``slow fast``                               wrapper only
``FLAT_JOBS``              4                                           wrapper only, sessions at once
``FLAT_CPUS``              ``0-3``                                     wrapper only, cores for ``taskset``
=========================  ==========================================  =========================================

What fails a session
~~~~~~~~~~~~~~~~~~~~

====================  =========================================================
Check                 Fails on
====================  =========================================================
Inputs                A Liberty file, netlist, SPEF or SDC that cannot be
                      read, or ``FLOW_HOME`` unset. The session stops at once.
Tool messages         Any warning or error while the Liberty files, netlists,
                      SPEF files or SDC are read, such as a name that the SDC
                      or a SPEF file does not find
Annotation            A loaded driver with no parasitics, or with only some of
                      its loads in its network. Drivers without loads (unused
                      input bits such as ``axil_araddr[0]``) are listed but
                      do not count.
Coverage              Any ``check_setup`` warning, such as unconstrained
                      endpoints, ports without delays, unclocked registers and
                      combinational loops. An unconstrained endpoint behind a
                      stopped clock is the one exception (see below).
Shorted nets          A top port or partition pin on a net with more than one
                      driver
Slack                 Negative setup or hold slack anywhere, recovery, removal,
                      clock gating and path delay checks included, and any
                      pulse width or period violation
Limits                Any slew or capacitance violation, and any fanout
                      violation that remains when loads on antenna diodes are
                      left out
Port paths            Negative slack on a port path at the top's own reference
                      (see below)
Development mode      ``FLAT_NO_SPEF=1``, which prints a banner and always fails
====================  =========================================================

Every report is written even when a check fails, and ``failures.txt`` lists
what failed.

===============================================  ==================================================
Report (per mode and corner)                     Contents
===============================================  ==================================================
``summary.tsv``                                  The session's row: worst slack, total negative
                                                 slack and violating endpoints for setup and hold,
                                                 port slack at the top's reference and the counts
                                                 of the other checks
``setup.rpt``, ``hold.rpt``                      Worst paths of each clock group
``boundary_setup.rpt``, ``boundary_hold.rpt``    Worst paths into and out of each partition
``boundary.tsv``                                 Times at every boundary pin against the
                                                 partition's budget, with the worst slack through
                                                 the pin
``clock_arrival.tsv``                            Mean, earliest and latest clock arrival at the
                                                 flops and SRAMs of each level
``ports.tsv``                                    Slack of every port flat and at the top's
                                                 reference
``stopped.txt``                                  Unconstrained endpoints behind a stopped clock
``fanout.tsv``                                   Each fanout violation of the timer, counted again
                                                 without antenna diodes
===============================================  ==================================================

``annotation.rpt``, ``check_setup.rpt``, ``clock_checks.rpt`` and
``limits.rpt`` hold the tools' own reports behind the counts.

The wrapper also writes ``summary.txt``, the table of all sessions, and a log
per session as ``MODE/CORNER.log``.

Port budgets flat
~~~~~~~~~~~~~~~~~

The top's constraints place the port delays with ``at_mean_arrival``, which
counts them from the mean clock arrival at the registers that the timer sees.
In the top's own sign-off the partitions and the SRAMs are macros and are left
out, so the mean is that of the top's flops. Flat in OpenSTA the procedure also
takes the partitions' flops and every SRAM clock pin, and the reference moves
towards the mean of the whole design. This cannot be changed without editing
the procedure or the constraints, so we read the constraints unchanged and
measure the difference.

``clock_arrival.tsv`` gives the mean for each level, and the log prints, for
each clock, the chosen reference pin and its offset from the mean of the
top's flops. An input delay moves with its reference, so at the top's
reference an input path has its setup slack plus the offset and its hold
slack minus the offset. An output path moves the other way. ``ports.tsv``
holds both readings, and both must pass. For example, if the partitions'
flops, four fifths of all flops, see ``clk`` 0.2 ns later than the top's
flops, the reference lands 0.16 ns after the top's mean. A pixel input with
0.10 ns of hold slack flat then has -0.06 ns at the top's reference, and the
session fails.

Only the delays that the SDC gives a reference pin move. The script notes
them as the SDC sets them, and the reset inputs, whose delays count from the
ideal edge, keep their flat slack. Two kinds of port are listed in
``ports.tsv`` with a note and no slack. A clock port carries no budget, and
its slack would be that of every path that it clocks. A port held at a
constant (``scan_en`` and ``test_mode`` by case analysis, the tied
``axil_bresp`` and ``axil_rresp`` by their drivers) starts or ends no path,
although the timer still gives an input a slack from its delay (``scan_en``
read -10.752 ns in ``func``).

Partition budgets
~~~~~~~~~~~~~~~~~

Each partition is signed off with its ports at fixed times after the mean
clock arrival at its own flops, 4.5 ns each way in ``func`` and ``mbist``
and 20 ns in ``shift``, and with the same clock uncertainty as the top. In
``shift`` only ``rst_n`` is bounded instead, by 3.97 ns from the pin to
every clear.
``boundary.tsv`` gives, for every boundary pin, the latest and earliest time
at which the signal crosses, counted from the mean arrival of ``clk`` at
that partition's flops. The wire across the boundary counts to the outside,
so an input is read at its first cell inside the partition and an output at
its last.

=========  ==========================================  =====================
Direction  Latest time at most                         Earliest time at least
=========  ==========================================  =====================
input      the budget (4.5 ns)                         0
output     period - budget - setup uncertainty         hold uncertainty
           (8.47 - 4.5 - 0.25 = 3.72 ns)               (0.05 ns)
=========  ==========================================  =====================

A time outside its limit is printed as a note and does not fail the session,
because the flat slack through the pin decides. The note shows which side
used more than its share. For example, ``vin_valid`` of ``g_part[1]`` comes
straight from the ``vout_valid`` output buffer of ``g_part[0]``. If
``g_part[0]`` drives it 3.1 ns after its own mean and the wire takes
0.5 ns, ``g_part[1]`` sees it 3.6 ns after its own mean when both trees
agree, inside its 4.5 ns. A later tree in ``g_part[1]`` makes that time
earlier and a later tree in ``g_part[0]`` makes it later.

The budgets, the partition's period and its clock uncertainty are read from
the partition's constraints. If its budgets differ between port groups, or
its period differs from the top's ``clk``, the session fails, because the
table would no longer apply.

Stopped and test-enabled clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``g_part[3]`` the top ties ``vout_ready`` high, so the enable of the east
skid buffer's clock gate is held low and its 20 flops never clock in
``func`` or ``mbist``. The timer sees this correctly, and the scan inputs
that those flops feed carry data that never changes, but ``check_setup``
still lists them as unconstrained endpoints. The script therefore follows
every unconstrained endpoint back to its startpoints. It passes the endpoint
when each startpoint is a constant or a register behind a clock gate whose
enable the constants hold low, and lists it in ``stopped.txt``. Any other
unconstrained endpoint fails the session, and so does one behind a clock that
is stopped in another way, such as a constant at a clock port.

OpenSTA decides a clock gate's output from its clock and enable pins and
ignores the test enable ``SCE``. In ``shift`` the east skid gate is open
through ``SCE``, yet the timer still reads it as stopped. Wherever ``SCE`` is
held at 1 and a gate's output is constant, the script sets its ``GATE`` to 1
by case analysis, which is what the cell does, and the log names the gates
that were opened. The timer then warns (1521) that the new value differs
from the propagated one. That warning is expected on those pins only, and
any other warning fails the session. On run T7 one gate is opened,
``g_part[3].u_vote/u_vout_skid.u_skid_gate.u_cell``, and its 20 flops are
timed in ``shift``.

Limits of the check
~~~~~~~~~~~~~~~~~~~

Only the slow and fast corners are timed flat. The typical corner, at which
sign-off also checks hold, is not.

Development runs use netlists written with ``write_verilog`` from the placed
databases and either parasitics estimated from placement
(``estimate_parasitics -placement -spef_file``) or ``FLAT_NO_SPEF=1``. Their
clock trees are not built, so their slack is hundreds of nanoseconds negative
and means nothing beyond showing that every report is produced.

The check was seen to fail on three broken inputs, all on the placed
netlists. A missing partition SPEF stopped the session at once. The top's
SPEF read on the partitions gave 483,032 SPEF warnings and 122,706 loaded
drivers without full parasitics. A top netlist with ``axil_irq`` renamed gave
two SDC warnings for the unmatched port and an output without a delay in
``check_setup``. On the final netlists of runs T7 and R4 it failed at once
on a missing partition SPEF and on an unset ``FLOW_HOME``. The renamed
``axil_irq`` gave SPEF and SDC warnings, an unannotated driver and the port
as an unconstrained endpoint that was not taken as stopped. A partition
netlist with one flop's clock pin on a floating net, read with
``FLAT_NO_SPEF=1``, gave four unclocked registers and 12 unconstrained
endpoints that were not taken as stopped either, and so did the same flop
with its clock pin on a tie cell.

Setup gate of the top's fix stage
---------------------------------

The top's fix stage (``flow/eco_fix.tcl``) ends with a setup gate
(``flow/setup_gate.tcl``): each mode of ``eco_fix_gate_modes`` (``func``
and ``mbist``) is timed at the slow corner in a session with that corner
alone, on the stage's own extraction, so that the constraints pick the
port budgets' reference register as sign-off does at that corner. A mode
below its floor (0 ns) starts a setup round, up to
``eco_fix_setup_rounds``; a layout that still misses is kept as
``5_4_fix_failed.odb`` and the stage fails. Each session writes
``reports/gate_5_4_fix_MODE.txt``, with the worst paths, the worst path
from an input port, to an output port and to a clock gate's enable, and
one line of figures. The gate judges the flow's extraction, not sign-off's;
sign-off's ``slack`` check is the judge of the layout.

``tests/setup_gate/run.sh`` checks that the gate passes a fix-stage
database and fails a copy whose worst path of group ``clk`` has every
driver at its weakest size (``tests/setup_gate/weaken_path.tcl``); it runs
in ``make signoff`` on the top's ``5_4_fix`` (``setup_gate_catches``). On
the partition's ``5_4_fix`` of run R15 it failed the copy with 17
weakened drivers at -2.306 ns (``runs/top_setup/setup_gate_catch_vote.txt``).

Electrical gate of the top's fix stage
--------------------------------------

After the setup gate, the top's fix stage runs an electrical gate
(``flow/electrical_gate.tcl``) in each mode of ``eco_fix_gate_modes``: a
session with the slow corner alone, the mode's constraints and the stage's
own extraction counts the pins over Liberty's maximum capacitance or
maximum transition and reads the least slack of each kind as a share of
its limit. A pin over its limit, or within ``eco_fix_electrical_margin``
percent of it (1), fails the stage, which keeps the layout as
``5_4_fix_failed.odb``. Each session writes
``reports/electrical_gate_5_4_fix_MODE.txt`` with every pin over a limit,
the worst pin of each kind and one line of figures. The gate judges the
flow's extraction at one corner, not sign-off's at three; sign-off's
``electrical`` check is the judge of the layout.

``tests/electrical_gate/run.sh`` checks that the gate passes a fix-stage
database in ``func`` and fails a copy in which the drivers of the five
longest nets driven by a buffer or inverter of size 4 or more are swapped
to size 1, whose limit is 300 fF (``tests/electrical_gate/weaken_nets.tcl``);
the failure must come with the gate's own error and a pin marked
VIOLATED. It runs in ``make signoff`` on the top's ``5_4_fix``
(``electrical_gate_catches``).

Checks of the antenna ECO
-------------------------

The antenna ECO (``flow/eco_antenna.tcl``) runs at both levels: on the
finished partition after its hot-spot ECO (checkpoint ``8_ant``), and on
the top's fix-stage database before finishing (checkpoint ``5_5_ant``,
settings ``flow/lde_top/eco_antenna.tcl``). A level whose settings name no
target, as both levels' do now, gets its input saved unchanged under the
new name. The stage itself fails when a
target's gate keeps more than its settings' metal below the jumper layer,
when the detailed router leaves a violation, when the router's own antenna
check finds one, when an instance placed before changes or goes, when a new
instance is anything but a diode of the diode rounds that only the top's
settings allow, and when a negative slack of the flow's extraction gets
worse. ``tests/antenna_placement/run.sh``, in CI, runs the stage's
placement check as written in the stage on made-up instance lists: it must
catch a moved, a resized and a removed instance, a new cell, and a diode
outside a diode round, and pass a diode of a round; with the diode's master
test taken out of the check, the test is seen to fail. The top's GDS is
then judged by the stricter probe below
(``antenna_strict_top_ir``); the base-layer check is the partition's only,
since the top's fix stage before it adds and moves cells.

The partition's antenna ECO may change the metal layers only. Two checks judge it in ``make signoff``; they run
beside the sign-off runs as the parts ``antenna_vote`` and ``antenna_top``
of ``scripts/signoff_all.sh``.

Base layers and placed instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/base_layers.py`` reads a GDS and the DEF of the same database. For
every GDS layer that is not a metal or via layer of the interconnect stack
(Metal1 to TopMetal2 and Via1 to TopVia2, every datatype), ``Cont``
included, it flattens the shapes into the top cell's coordinates, merges
them and takes the SHA-256 of the sorted polygons; for the DEF's
``COMPONENTS`` it takes the SHA-256 of the sorted lines of name, master,
location and orientation. ``write`` stores the digests, ``check`` compares
them with stored ones and fails on any layer or on the instance list that
differs, on a layer missing on either side, on a GDS without ``Cont``, on an
unplaced or unparsed component and on a count that does not match its
``COMPONENTS`` line.

In ``make signoff`` the stored side is written from the antenna ECO's
input of the same build, the hot-spot ECO's ``7_ir.gds`` and ``7_ir.def``,
and three steps use it:

==========================  =====================================================
Step                        Passes when
==========================  =====================================================
``base_layers_source``      the digests of this build's ``7_ir`` are written
``base_layers``             the released partition (``8_ant.gds``, ``8_ant.def``)
                            equals this build's ``7_ir``
``base_layers_catches``     ``tests/base_layers/run.sh``: the check fails on two
                            bad copies of ``8_ant`` and passes the good one
==========================  =====================================================

Up to release 1.2 the stored side was H5's, the hot-spot ECO of release 1.0,
since those releases rebuilt 1.0's partition bit for bit up to that ECO.
Since release 1.3 the stored side is the same build's ``7_ir``, so the
check holds for any partition that the flow builds. What it must show is
unchanged: the antenna ECO moves, resizes, adds and removes no cell and
touches no base layer.

The bad copies come from ``tests/base_layers/bad_inputs.py``: one with the
first logic cell placed in orientation N moved east by one site (0.48 um),
in the GDS and in the DEF, and one with an ``sg13g2_antennanp`` added at a
filler's place, in both. Against H5's digest, on H5 itself, the test printed::

  caught moved: FAIL 5 differ from the reference: layer 1/0, layer 14/0, layer 5/0, layer 6/0, instance list
  caught diode: FAIL 4 differ from the reference: layer 1/0, layer 6/0, layer 99/31, instance list
  good input: BASE LAYERS PASS 9 layers and 202763 instances equal the reference

Stricter antenna probe
~~~~~~~~~~~~~~~~~~~~~~

``scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]`` derives a deck from
the kit's antenna deck that credits a net's diode only on the layers that
already join it (``runs/antenna_strict.rst``) and runs it with KLayout. The
derived deck reports every gate from ``REPORT_FRACTION`` (0.5) of the kit's
limits up, so that the script can list the ten highest gates by their share
of a limit, and every gate above 90%. It fails on any gate at or over a
limit (cumulative metal ratio 200, cumulative via ratio 20), on a gate that
the deck marks under any other rule, on a value it cannot parse, and when
the deck or its report cannot be read. In ``make signoff`` it runs on the
partition's layout that ``lde_vote`` signs off (``antenna_strict_vote``,
``6_final.gds``), on the released partition (``antenna_strict_vote_ir``,
``8_ant.gds``) and on the top's GDS with that partition
(``antenna_strict_top_ir``, the top's ``7_ir.gds``), which must pass. Its
bad input is a copy of this build's ``6_final.gds`` in which
``scripts/strip_diodes.py`` removes every Activ shape of the diode cell
``sg13g2_antennanp``, so that the diodes keep their metal and lose their
diffusion (``antenna_strict_no_diodes``); on it the probe must fail
(``antenna_strict_catches_no_diodes``): that step passes only when the
probe prints a ``FAIL`` line and exits with an error. The script that
strips the diodes fails when the cell, its Activ shapes or its placements
are missing.

Scan shift simulation
---------------------

Scan shift simulation of the final netlists in Verilator. run.sh builds
scan_shift_tb.sv twice, once on the lde_vote netlist alone and once on the
lde_top netlist with the lde_vote netlist as the definition of its four
partitions, and shifts a pseudo-random pattern through every chain with
test_mode and scan_en high and every reset released. At the top, clk, aclk
and tck are pulsed together at 20 MHz, so the lockup latch into the aclk
segment and the falling-edge head of the tck segment are exercised. The testbench finds the number of shifts
after which each scan_out repeats its scan_in, and run.sh compares it with
the length in shifts in the flow's scan_chains.txt of each level (the partition chain
plus the top segment for a top chain). A chain fails when no shift count
fits, when the count differs from the report, or when a netlist net has two
drivers. Flops and latches start from random values under two seeds, which
stands in for X in the two-state simulator.

The cell models are written at run time by Yosys from the kit's typical
Liberty, except the clock gates, which are in sg13g2_clock_gates.sv. The
netlists default to build/lde_vote/6_final.v and build/lde_top/6_final.v and
can be set with VOTE_NETLIST and TOP_NETLIST, the reports with VOTE_CHAINS
and TOP_CHAINS. run.sh --break ties the scan input of the middle scan flop
of a copy of the partition netlist low and must then fail on one partition
chain and on the four top chains that pass through it.

Run it with ``tests/scan_shift/run.sh`` (about four minutes) and see it
fail with ``tests/scan_shift/run.sh --break``.

Netlist MBIST simulation
------------------------

MBIST on the final netlists in Verilator. run.sh builds netlist_mbist_tb.sv
on the lde_top netlist, the lde_vote netlist for its four partitions and the
kit's behavioural models of all 17 macros, requests a run by writing
MBIST_CTRL over AXI4-Lite and polls MBIST_STATUS until done.
macro_bist_monitor.sv is bound into every macro and counts the BIST writes
and reads at its pins for each port, the addresses covered and the read
words that differ from the last word written there. A macro passes when each
port saw 3584 writes and 3584 reads covering all 512 addresses, no read
differed, BIST_EN rose once and its MBIST_STATUS fail bit is clear. run.sh
prints one table row per macro and fails unless all 17 pass.

The cell models are written at run time by Yosys from the kit's typical
Liberty, with the clock gates from tests/scan_shift. The netlists default to
build/lde_top/6_final.v and build/lde_vote/6_final.v and can be set with
TOP_NETLIST and VOTE_NETLIST. run.sh --stuck builds with a copy of the kit's
SRAM core model, made under the build folder, in which stuck_bit.svh holds
read data bit 5 of bank 1 in the third partition at 1. The run must then
fail on that macro alone, with fail bit 10 set.

Run it with ``tests/netlist_mbist/run.sh`` (about five minutes, most of it
the Verilator build) and see it fail with ``tests/netlist_mbist/run.sh
--stuck``.

Stage stamps
------------

A flow stage reruns when the content stamp of its inputs changes, so every
project file that the stage's scripts source, run or read must be in its
stamp. ``tests/stamp_inputs.py`` reads make's database, finds each stage of
either level that depends on a stamp, and follows its scripts through every
path under ``flow/``, ``constraints/`` and ``scripts/`` that they name
outside comments, the level put in for ``$level``. A path chosen by another
variable matches every tracked file that fits it, so a script sourced only
at some setting counts too. Files of the kit, the flow's platform and the
build folder are left out. The check fails on any file that a stamp lacks,
on a stage whose script it cannot find and on a named file that does not
exist. CI runs it with ``make ci``.

On the Makefile before the stamps were completed it failed with three
files: ``flow/clock_trunk.tcl`` in the partition's tree and global-route
stamps and ``flow/reset_tree.tcl`` in the top's placement stamp
(``runs/release_1_3/stamp_inputs_d710ac6.txt``). Its self-test
(``--self-test``) takes the first of these out of a copy of the Makefile
and must see it fail.
