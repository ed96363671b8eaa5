Detailed routing, ECO and first sign-off of the partition (runs R2 and R3)
==========================================================================

Run R2 took the global route of run R1 (``5_1_grt.odb``) through detailed
routing at eight threads and through fill and stream-out, and the sign-off
command then ran its groups on that database one by one. Run R3 is the
scripted ECO (``flow/eco.tcl``) on R2's routed database, which fixed what R2
showed, followed by fill, GDS and the partition's timing views.

R2: detailed route and first sign-off groups
--------------------------------------------

The router reached no violation after its optimization iterations, in about
38 minutes. Its log was overwritten by a later stage start, so the lines
below are from the reports and the session's output::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 14 net violations.

Sign-off, run group by group on R2 with ``-D layout=build/lde_vote_r2``:

===========  ========  ====================================================
Group        Result    Misses
===========  ========  ====================================================
timing       fail      setup -0.400 ns at the slow corner in ``func`` and
                       ``mbist`` (56 endpoints, a clock-gate enable in the
                       read-out), slew at two SRAM ``B_DIN`` pins (0.646 ns
                       for 0.595), five nets over 300 fF, three scan ports
                       without a buffer; hold +0.023 ns, port registers,
                       clocks, SDC, exceptions and corners pass
layout       fail      14 antenna nets; power and IR could not run because
                       the workload failed on the final netlist; placement,
                       macros, grid and routing pass
decks        LVS pass  DRC not finished when R3 replaced the database
logic        fail      equivalence and RTL checks: three registers differ
                       (``cfg_rdata[5]``, ``rho_scale[5]``,
                       ``g_bank[3].u_bank.older_data[14]``); ``scan_out[0]``
                       and ``scan_out[1]`` have two drivers
gatesim      fail      every run passes on the synthesized netlist and fails
                       on the final one
===========  ========  ====================================================

The gate-level, equivalence and structure misses have one cause. Scan
stitching moved each ``scan_out`` port to the last flop's output but left the
buffer that had tied the port low, driving an orphan net that kept the
port's name. The written Verilog then joins that net to the port, so the tie
drives the flop output that feeds ``scan_out``: ``u_cfg.staged_scale[5]``,
whose zero sent every vote of the virus frame to rho 0. The database itself
had no second driver, which is why routing and LVS passed. Stitching now
removes the whole tie chain, and falling-edge flops come first in their
clock's segment (the scan shift simulation found that ``tap_tdo`` after the
rising ``tck`` flops added no stage at the top).

R3: ECO on the routed partition
-------------------------------

The ECO reads parasitics extracted in a session of its own, routes the
database globally so that the incremental router has routes in memory (it
crashed in repair without them), and then:

* removed the two orphan tie chains,
* buffered 131 ports. The test counted an antenna diode on a port net as a
  second load, so it also buffered ports that already had one; the test now
  leaves diodes out,
* repaired electrical limits with a 15% margin (20 buffers on 28 nets),
  setup by sizing and pin swaps (74 cells, 63 swaps) and hold (37 buffers),
* routed the 999 touched nets again, then repaired antennas in two rounds
  (25, then 3, then no net left) with no router violation.

======================  ===============  ===============
Flow's own timing       R2 routed        R3 after ECO
(extracted, nominal)
======================  ===============  ===============
Slow setup WNS          -0.400 ns        +0.001 ns
Slow hold WNS           +0.147 ns        +0.215 ns
Fast hold WNS           +0.014 ns        +0.050 ns
Antenna nets            14               0
Router violations       0                0
======================  ===============  ===============

R2's slow figure is with the capacitance 12% high, as sign-off extracts;
R3's report extracts at nominal, so sign-off's figure for R3 is the one to
read.

Not reproducible from the committed flow exactly: R3's placement predates
the stitching fix (the ECO removed the orphans instead), and its ECO ran
with the port-buffer test that counted diodes. A clean rebuild places the
chains without the orphans and buffers only the ports that need it.

R4: the ECO again, with the fixes R3's sign-off asked for
----------------------------------------------------------

R3's whole sign-off run failed setup by -0.353 ns (u_topk, 32 endpoints)
and one port buffer's load (``output598``, a ``sg13g2_buf_1`` on
``vout_x[8]``, 312 fF), while every other check passed, DRC and LVS
included. The flow's extracted timing had read +0.001 ns, because repaired
nets had no parasitics at all during repair (EST-0027, wire-load fallback).
Run R4 repeated the ECO from R2's routed database with a 0.35 ns setup
margin, smaller port buffers sized up, and diodes left out of the port test
(``flow/eco.tcl`` of commit ``45f9243`` with the margin of ``c2c7376``;
the estimate from global routes came after it):

* 32 port buffers added and 251 sized up, 15 buffers for electrical limits,
  269 cells sized and 202 pins swapped for setup, 42 hold buffers,
* 2,409 nets routed again, then five rounds of antenna repair, which left
  one net (``bist_addr[2]``, ratio 300 for 200).

Sign-off of R4, whole run: FAIL; failed: antenna, slack; setup -0.365 ns, hold +0.052 ns, power 25.6 mW, drop 0.058% (0.69 mV), DRC and LVS clean.

R5: ECO on extracted parasitics
-------------------------------

R4's ECO repaired with no parasitics on the nets it changed (EST-0027), so
the single-drive fanout buffers that ``repair_design`` added looked free
and ``repair_timing`` reported +0.314 ns where sign-off found -0.365 ns.
The estimate of commit ``c2c7376`` never ran on the partition, because the
tie-chain and port-buffer edits came after the estimator started
(EST-0104). The ECO of commit ``eba56f6`` makes its edits first, times the
changed nets on Steiner estimates scaled by the extraction's corner factors
and every other net on the routed SPEF, keeps hold buffers off port wires,
removes the strings of rebuffer cells that the repair stacks on side paths
(120 cells; one string cost 1.3 ns once placed), and repeats diode repair
on the routed wires. The setup margin is 0.4 ns, since the rerouted nets
detour: with 0.15 ns the repair read +0.152 ns and routed out at -0.233 ns.

From R4's routed database: 315 cells sized up, 318 buffers inserted, 120
chain buffers removed, 16 hold buffers, 3,151 nets routed again and two
antenna rounds (21 nets, then 1), in 64 minutes at four threads. Sign-off
by groups (slack, antenna, electrical, clocks, routing;
``runs/r5/signoff_groups.txt``):

==================================  ==========  ==========
Check                               R4          R5
==================================  ==========  ==========
setup, slow, func and mbist         -0.365 ns   +0.052 ns
hold, fast                          +0.052 ns   +0.047 ns
antenna                             1 net       clean
electrical, clocks, routing         pass        pass
==================================  ==========  ==========

The antenna and slack groups end in FAIL there only because the pending
rows of R4's misses cover nothing on R5.

With those rows gone, the whole sign-off run on R5 (``signoff run
signoff/lde_vote.toml -j 4 --record``, 81 minutes, ``runs/r5/signoff_whole.txt``) ends in SIGNOFF PASS:
all 28 checks pass, DRC with the kit's extra rules and LVS among them, and
its figures are in ``runs/signoff.csv`` (setup +0.052 ns, hold +0.047 ns,
25.6 mW on the virus frame, 552,837 um2 of cells). R5 replaced R4 in
``build/lde_vote``, and its timing views were written again, one corner per
session. Against R4's the views differ by at most a few picoseconds on the
port arcs, and the abstract LEF is unchanged.

R5's drop maps, drawn by ``scripts/ir_map.py`` from the run's ``ir``
folders, are ``runs/ir/lde_vote_VDD_virus_r5.png`` and
``lde_vote_VSS_virus_r5.png`` for the virus frame (0.058% and 0.053%), and
``lde_vote_VDD_mbist_r5.png`` and ``lde_vote_VSS_mbist_r5.png`` for MBIST on
all four banks (0.059% and 0.057%).
