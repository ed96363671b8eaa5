Flat timing of run T7 with the partitions of run R4
===================================================

The flat timing check failed in every mode on the top of run T7 with the
partitions of run R4, by far more than the sign-off of either level had
shown. We went through the worst groups path by path. Most of the gap came
from the check itself. Once it was corrected, every internal path that fails
flat is one that a level's own sign-off already reports, with the same slack
to the picosecond. Two kinds of miss remain that only flat timing sees: the
reset in scan shift and the slew on a few boundary nets.

Inputs
------

The runs before and after the change used the inputs of the first flat run
of T7. The top is read
from its sign-off export (``build/signoff/t7_top/layout/final.v`` and its
``parasitics`` folder). The partition is R4's final database as sign-off
exported it (``build/signoff/lde_vote_mbist/layout/final.v``), because the
default folder ``build/signoff/lde_vote`` now holds run R5. Sign-off writes
its slow and fast SPEF as the typical extraction with ``*C_UNIT`` set to
1.12 and 0.88 pF. R4's slow and fast files were overwritten by R5, so we
rebuilt them that way from R4's typical SPEF in ``build/h_flat/r4_parasitics``.
The unchanged script on these inputs gave the first run's table to the last
digit, and R5 was not timed flat. The corrected script ran as::

  FLAT_OUT=build/h_flat/final FLAT_CPUS=12-14 FLAT_JOBS=3 \
  FLAT_TOP_NETLIST=build/signoff/t7_top/layout/final.v \
  FLAT_TOP_PARASITICS=build/signoff/t7_top/parasitics \
  FLAT_VOTE_NETLIST=build/signoff/lde_vote_mbist/layout/final.v \
  FLAT_VOTE_PARASITICS=build/h_flat/r4_parasitics scripts/flat_timing.sh

Cell views
----------

The setup and hold groups at both corners had one cause. The script read the
cell Liberty from the kit's ``libs.ref`` folder, which is revision 0.1.4,
while the flow and sign-off read revision 0.1.3 from the flow's platform.
The later file gives every input capacitance as a range, and OpenSTA takes
the upper end on late paths and the lower end on early ones. It also has
other tables for eleven cells, among them ``nand4_1``, ``nor4_2``,
``o21ai_1``, ``a21oi_1`` and the scan flops. On the top's clock-gate enable
path from ``u_frame_ctrl.frame_votes[0]`` to
``u_frame_ctrl.u_frame_votes_gate.u_cell/GATE``, about 40 gates long, the
flat report read as follows before the change and after it. Sign-off of T7
has 14.4227 ns and -0.3469 ns on the same path::

                                      14.819   data arrival time
                                      -0.719   slack (VIOLATED)

                                      14.423   data arrival time
                                      -0.347   slack (VIOLATED)

The same effect on early paths made the capture clock later and the launch
earlier by about 25 ps each, which turned into the 52 hold endpoints at the
slow corner and 376 at the fast one. The script now takes its cell and SRAM
views from ``flow/platform.tcl``.

With the flow's views, the flat misses are exactly the levels' own. In each
partition the worst path runs from ``u_topk.g_entry[0].next[22]`` to
``u_topk.entry[194]``.

===============================  ====================  ====================
Group after the change           Flat                  Level's sign-off
===============================  ====================  ====================
Setup, each partition            -0.365 ns, 20         R4: -0.365 ns, 20
Setup, top clock-gate enables    -0.347 ns, 4          T7: -0.347 ns, 4
Hold at the fast corner, top     -0.036 ns, 10         T7: -0.036 ns, 10
===============================  ====================  ====================

No path across a partition boundary fails in any mode. The top's clock
reaches the partitions' flops 6.1 to 6.4 ns after the clock edge at the slow
corner, against about 2 ns in the partition alone. It does not matter,
because the common part of the tree is removed by the reconvergence credit
and an internal path sees only its own branches. The R4 miss is closed by
R5. The top's misses wait for the top's ECO, where the enable path wants
larger drivers at ``_16870_`` (``nor2b_1`` into 85 fF, 1.1 ns slew) and
``_24320_`` (``o21ai_1`` into the gate), and the ten hold endpoints want
delay cells.

Port budgets
------------

The port setup of -10.722 ns came from ``scan_en`` and ``test_mode``, and the
port hold of -0.099 ns from the ``clk`` port itself. The first two are held
by case analysis, and no path starts there (``find_timing_paths -from
scan_en`` finds none), yet the timer gives each a slack from its 4.2 ns
input delay after the reference. A clock port's slack is that of every path
that it clocks, here the -0.070 ns hold of a top path. The script now lists clock ports and constant ports without a slack.
It also moves only the delays that have a reference pin, so the reset inputs
keep their flat slack rather than the 0.030 ns offset of ``clk``. In
``func`` and ``mbist`` the port paths pass: setup +0.333 ns and hold
+0.411 ns at the slow corner, hold +0.063 ns at the fast one.

Scan shift
----------

With the constant ports gone, the shift table shows one cause. In test mode
``rst_n`` goes through the bypass muxes of both levels straight to the
asynchronous clear of every flop, and the top's constraints bound it by one
core period (8.47 ns, the specification's bound for an asynchronous input).
The worst of the 14,088 endpoints is in ``g_part[1]``::

     13    0.507    1.603    1.151    4.094 ^ fanout1816/X (sg13g2_buf_2)
                   0.426    0.029    6.047 ^ g_part[1].u_vote/input457/A (sg13g2_buf_4)
      6    0.184    1.150    0.920    7.434 ^ g_part[1].u_vote/fanout2865/X (sg13g2_buf_1)
                   0.343    0.004   11.454 ^ ...u_mbist.b_dout_q[4]$_DFF_PN0_/RESET_B
                            8.470    8.470   max_delay
                                    -3.311   slack (VIOLATED)

This is a real miss that neither level can see. The top's sign-off stops at
the partition pin at 6.05 ns, where the partition's view only checks the pin
register of functional mode. The partition's shift constraints give
``rst_n`` 20 ns of a 50 ns period, so its own 5.41 ns from the pin to the
clear pins passes there. In the layout, the top's reset runs through a
``buf_2`` with 13 loads at 1.6 ns slew, and the partition spreads it from
its bypass mux through nine ``buf_1`` stages in series. We expect a tree of
strong buffers at both levels to bring the path inside the bound, because
most of the 11.45 ns is spent in such slow, heavily loaded stages. The
partition's shift constraints then need a bound on ``rst_n`` of its share,
so that its own sign-off holds it. If the bound is meant for functional
mode only, that must be decided in the top's constraints and the
specification, not here.

Stopped and test-enabled clock gates
------------------------------------

The 20 unconstrained endpoints are the scan inputs behind the east skid of
``g_part[3]``, whose gate the tie on ``vout_ready`` stops. In ``func`` and
``mbist`` that is correct, and their data never changes. The script now
follows each unconstrained endpoint to its startpoints and passes it only
when every one is a register behind a clock gate whose enable is held low,
listing it in ``stopped.txt``. In ``shift`` the gate is open through
``SCE``, which OpenSTA ignores. The script holds ``GATE`` at 1 on such gates, and the 20
flops are then timed (setup +48.95 ns, hold +0.486 ns at the slow corner)
and meet ``rst_n``'s recovery bound no better than their neighbours.

Electrical limits
-----------------

Ten of the 30 limit violations at the slow corner, and ten of the 12 at the
fast corner, were fanout counts that included antenna diodes, which
sign-off leaves out. ``fanout744/X`` had 59 loads, of which 52 are diodes,
and 7 remain. The recount leaves no fanout violation. Of the 20 remaining
slew and capacitance violations, 13 are the top's own (the edge diodes, the
``test_mode`` port and ``g_part[3].cfg_wdata[7]`` at 307 fF). Seven are
flat-only. ``test_mode`` arrives at the ``port_buffer_5`` input of
``g_part[1]`` to ``g_part[3]`` at 2.98 to 3.41 ns, from the same slow port
net. ``g_part[3]`` drives ``cfg_rdata[19]`` and ``cfg_rdata[25]`` to the
top's read-back strip at 2.66 and 2.53 ns, which the top's view of the
partition output does not show. A repeater on those two nets at the top
fixes them.

Figures
-------

===============================  ======================  ======================
Figure                           Before                  After
===============================  ======================  ======================
Setup, slow (func, mbist)        -0.719 ns, 195          -0.365 ns, 84
Hold, slow (all modes)           -0.070 ns, 52           +0.031 ns, 0
Hold, fast (all modes)           -0.083 ns, 376          -0.036 ns, 10
Setup, slow (shift)              -3.378 ns, 14,201       -3.311 ns, 14,088
Port setup, slow (func)          -10.722 ns              +0.333 ns
Port setup, slow (shift)         -26.522 ns              -3.311 ns (``rst_n``)
Port hold, slow / fast           -0.099 / -0.125 ns      +0.411 / +0.063 ns
Limits, slow / fast              30 / 12                 20 / 2
Unconstrained endpoints          20 in every mode        0 (20 stopped in func
                                                         and mbist)
Verdict                          FAIL in every session   FAIL in every session
===============================  ======================  ======================

Bad inputs
----------

The corrected script was seen to fail on five bad inputs, all made from the
inputs above and timed in ``func`` at the slow corner. A missing partition SPEF and an unset ``FLOW_HOME`` each stopped the
session at once. A copy of the top netlist with the port ``axil_irq``
renamed gave 42 SPEF warnings, two SDC warnings, one unannotated driver and,
in ``check_setup``, an output without a delay and the port as an open
unconstrained endpoint next to the 20 stopped ones. A copy of the partition
netlist with the clock pin of ``u_topk.entry[194]`` on a floating net, read
with ``FLAT_NO_SPEF=1``, gave four unclocked registers and 12 unconstrained
endpoints that were not taken as stopped. The same flop with its clock pin
on a ``sg13g2_tielo`` gave the same, because a clock held by a tie rather
than by a gate's enable does not count as stopped.

Not checked
-----------

The typical corner is not timed flat. R5's partition was not timed flat. The
boundary notes (24 times outside the partition's budget at the slow corner)
were not examined one by one, since the slack through every pin passes.
