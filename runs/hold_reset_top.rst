Hold at the fix stage, reset trees and flow constraints of the top (runs T12 and T13)
=====================================================================================

Run T10 ended with one hold miss, ``axil_araddr[7]`` into
``u_axil.ar_addr[7]`` at -0.047 ns at the fast corner, although its fix
stage had raised the hold margin from 0.08 to 0.15 ns for that path and
added 1,791 hold buffers. Flat timing of T10 also found the reset in scan
shift 3.5 ns over its bound and four boundary pins over the slew limit. We
looked for the causes on T10's own databases first and then changed the
fix stage, the top's placement and the flow's constraints.

Hold on the AXI inputs
----------------------

We timed T10's routed database in sessions set up like the fix stage and
compared every endpoint with a session set up like sign-off (one corner,
sign-off's SPEF and the functional constraints). The sign-off replica
gives sign-off's own slack on each of the 20 paths of its fast and slow
hold reports, -0.0467 ns on ``ar_addr[7]`` among them. Three things made
the fix session read that path too well or too badly:

* The fix stage moves diodes from the input port nets to the port buffers'
  outputs, but took both nets' parasitics from the ECO's SPEF, where the
  port net still ran to the diodes. ``axil_araddr[7]`` carried 133 fF
  there against 4.8 fF in sign-off. Estimated as Steiner trees instead,
  the two nets still made the path 0.08 ns slower than routed, since the
  router takes the upper layers.
* ``flow/extract.tcl`` wrote the fast SPEF at 0.786 of the extracted
  capacitance, not 0.88, because each ``adjust_rc`` scales the extracted
  values rather than the last adjusted ones. Every hold path at the fast
  corner then read about 30 ps worse than in sign-off (``ar_addr[7]``
  -0.076 ns).
* The fix session read the constraints before any parasitics and with both
  corners loaded, so ``at_mean_arrival`` picked ``u_axil.w_data[0]`` as the
  aclk reference where sign-off at the fast corner picks
  ``u_axil.w_data[18]``. That put the AXI inputs 11 ps above sign-off's
  hold. Read after the SPEF with both corners, the pick was
  ``u_axil.w_data[26]`` and the difference 1.3 ps.

=================================================  ====================
Session on T10's routed database                   ``ar_addr[7]``, fast
=================================================  ====================
Sign-off                                           -0.0467 ns
Like T10's fix session: ECO SPEF, estimated        +0.0556 ns
changed nets, constraints read first
Flow's extraction (0.786), sign-off's pick         -0.0763 ns
Flow's extraction (0.88), sign-off's pick          -0.0467 ns
=================================================  ====================

With the extraction corrected and the references picked as sign-off picks
them, all 12,791 hold endpoints at the fast corner agree with sign-off to
0.1 ps. The constraints now take a named reference register through
``port_reference``, which falls back to ``at_mean_arrival`` when the flow
names none, so sign-off reads them as before. The fix stage finds the
register in a one-corner session on the extracted checkpoint
(``flow/port_reference.tcl``). One register serves both corners, so at the
slow corner the port paths sit up to 88 ps from sign-off's own pick there.
On T10 those paths have at least 0.32 ns of setup and 0.37 ns of hold.

Hold margin
-----------

What is left between the fix session and sign-off are the Steiner
estimates of the nets that the fix changes. We measured them on T10's
routed database, with every other net taken from the corrected extraction.
Figures are the fix session's hold less sign-off's, at the fast corner,
over the endpoints that the session reads below 0.3 ns:

===========================================  =======  ========  =======
Nets estimated                               99%      99.9%     Largest
===========================================  =======  ========  =======
Every net that T10's fix changed             21 ps    106 ps    129 ps
Only the nets of the 1,791 hold buffers      4.9 ps   16 ps     110 ps
===========================================  =======  ========  =======

The long estimated nets carry the tail: the diode nets of the AXI inputs
(up to 0.113 ns on ``ar_addr[11]``) and the nets of the slew buffers
(0.129 ns behind ``wire2670``, 0.154 ns estimated against 0.059 ns routed).
With hold buffers alone the largest gap is 19 ps, bar
``g_part[0].bist_addr[2]``, where a hold buffer shares a long net (0.11 ns,
and sign-off still passes it at 0.147 ns).

So the fix stage now routes and extracts its diode moves, clock splits and
slew buffers before it repairs timing, and only the repair's own nets are
estimated. The margin is twice the 19 ps, 0.04 ns, since the buffers move
again in legalization. After the repair's nets are routed and extracted, a
second round repairs whatever is still short.

Run T12
-------

T12 ran the fix stage of commit ``3cc5e41`` on T10's ECO database, with
the partition views of run R5, at four threads (123 minutes, sharing the
four cores with T13)::

  make BUILD=build/h5_tflow/fixrun THREADS=4 -o build/h5_tflow/fixrun/lde_top/5_3_eco.odb top-fix

It moved the same 44 diodes, split the same four clock leaves and added 42
buffers for slew and capacitance, then routed those 149 nets with one diode
round. The first timing round sized five cells for setup and added 118 hold
buffers at the 0.04 ns margin. Routed and extracted, one endpoint was still
25 ps short, so a second round added 74. From the log::

  Electrical fixes routed, extracted
    slow setup WNS  -0.333 ns  TNS    -0.576 ns
    fast hold  WNS  -0.065 ns  TNS    -0.308 ns
  Repaired (first round) and routed, extracted
    slow setup WNS   0.038 ns  TNS     0.000 ns
    fast hold  WNS  -0.025 ns  TNS    -0.025 ns
  Repaired (second round) and routed, extracted
    slow setup WNS   0.033 ns  TNS     0.000 ns
    slow hold  WNS   0.105 ns  TNS     0.000 ns
    fast hold  WNS   0.030 ns  TNS     0.000 ns

The router left no violation and no antenna. We then timed T12's database
in one-corner sessions set up like sign-off, on the flow's extraction,
which agreed with sign-off's on T10:

==============================  ==========================  ==========================
Figure                          T10 (sign-off)              T12 (one-corner sessions)
==============================  ==========================  ==========================
Setup, slow, ``func``           +0.030 ns                   +0.033 ns
Hold, fast, every mode          -0.047 ns, 1 endpoint       +0.030 ns
Hold, slow, ``func`` and        pass                        +0.105 ns
``shift``
Worst AXI input hold, fast      -0.047 ns (``ar_addr[7]``)  +0.054 ns (``ar_addr[7]``
                                                            +0.135 ns)
Slew and capacitance            pass                        no violation
Hold buffers added by the fix   1,791                       192
==============================  ==========================  ==========================

Two fanout counts over 8 in those sessions include antenna diodes
(``fanout6219`` drives 5 cells and 6 diodes, ``fanout6195`` 6 and 4), which
sign-off leaves out, as in T10.

Hold buffers by path class
--------------------------

``scripts/hold_buffers.tcl`` times each ``hold<N>`` cell of a checkpoint in
the functional mode and counts it by the startpoint and clocks of its worst
hold path. With the list of an earlier checkpoint it counts that
checkpoint's buffers apart::

  LEVEL=lde_top OUT=build/h5_tflow/t10 CHECKPOINT=5_4_fix THREADS=1 \
    HOLD_EARLIER=build/h5_tflow/t10/reports/hold_buffers_5_3_eco.tsv \
    openroad -no_splash -exit scripts/hold_buffers.tcl

================  =========  =========  =========  ===========  ===========
Class             T10 tree   T10 ECO    T10 fix    T12 fix      T13 tree
================  =========  =========  =========  ===========  ===========
AXI inputs        133        1          22         11           149
aclk to clk       17         40         30         9            18
clk to aclk       100        0          1          0            100
internal clk      993        78         1,673      172          981
other             108        18         65         0            106
all               1,351      137        1,791      192          1,354
================  =========  =========  =========  ===========  ===========

T10's tree and ECO are T7's. The fix stage's buffers went down from 1,791
to 192, most of them on internal clk paths that the 0.15 ns margin had
padded. The tree stage kept its count, since its margin and parasitics did
not change.

Reset in scan shift
-------------------

In shift, ``test_mode`` passes ``rst_n`` through the reset synchronizer's
mux straight to the clears of 3,827 flops and the four partitions' pins,
within the 8.47 ns of ``resets.sdc``. The partition's share is 3.97 ns
behind its pin, which leaves the top 4.5 ns. The flow's constraints held
``test_mode`` at 0, so no repair saw the path, and it was built from
``buf_2`` fanout stages with up to 13 loads at 1.6 ns of slew.

The flow's constraints now leave ``test_mode`` free and bound ``rst_n`` to
the partitions' ``rst_n`` pins by the top's 4.5 ns. The partition's view
checks that pin with a setup time of -1.13 ns at the slow corner, which a
bound to the pin gives back, so the constraint reads 3.37 ns. After
placement in T13::

  g_part[0].u_vote/rst_n (lde_vote)       4.50    4.26    0.23 (MET)

The top's placement (``flow/lde_top/place.tcl``) now builds a tree for
``core_rst_n`` and ``axi_rst_n``, the nets after the two muxes, right after
global placement. The loads are split in halves across the longer side of
their spread until each group has eight, a buffer goes to the group's
centre, and the buffers are grouped the same way up to a root beside the
mux. ``core_rst_n`` got 548 buffers in four levels and ``axi_rst_n`` 16 in
three. The reset port's own buffer is moved beside the port. In a first
placement without that, global placement drew it 3.1 mm east to the mux,
and the port's net ran 1.4 mm to the first repeater behind the port's
``buf_2`` driver model (0.8 ns).

``scan_en`` and ``test_mode`` now get shift's 30 ns from the port (50 ns
less the 20 ns budget) in place of the core period, with their hold checks.
At the core period their paths were the flow's worst in T7 and took the
repair's effort from the functional paths.

Run T13 ran placement, the tree and global route of commit ``265ffc5`` on
T7's grid database (``build/t7/3_pdn.odb``) at four threads::

  make BUILD=build/h5_tflow/t7like THREADS=4 -o build/h5_tflow/t7like/lde_top/3_pdn.odb \
    -o build/h5_tflow/t7like/lde_vote/abstract/lde_vote.lef top-place top-cts top-grt

The flow's own figures at the slow corner, against T7 at the same stages.
The reset arrival at the partitions' pins comes from a session that reads
T7's and T13's checkpoints with the new flow constraints:

==================================  ==========================  ==========================
Figure                              T7                          T13
==================================  ==========================  ==========================
Setup after placement               -0.30 ns                    0.00 ns
Setup after the tree                -1.791 ns (``scan_en``)     -0.462 ns (gate enables,
                                                                ``cfg_sel_source[3]``)
Setup after global route            -1.603 ns (``scan_en``)     +0.149 ns
Hold after the tree, slow / fast    +0.028 / +0.013 ns          -0.206 / -0.065 ns
Hold after global route, s / f      -0.049 / -0.128 ns          -0.230 / -0.174 ns
``rst_n`` to partition pins, GRT    5.42 ns (``g_part[1]``)     3.28 ns (``g_part[2]``)
Global route overflow               0                           0
==================================  ==========================  ==========================

The tree stage's hold repair reached +0.051 ns in its own view, and the
legalization after it left the line buffer's SRAM inputs short
(``B_DIN[3]`` -0.135 ns at the slow corner, with 6.8 ns of setup). The ECO
and the fix stage repair hold on extracted parasitics, so this was left
there.

Partition outputs
-----------------

In T10 the four slew pins sit on ``g_part[3].cfg_rdata[19]`` and ``[25]``.
Each runs 2.4 to 2.5 mm west from the partition's pin at x = 6,820 um to
its strip register at x = 4,330 and 4,490 um, with 0.71 and 0.69 pF of
wire and 0.24 and 0.20 pF inside the partition behind the pin. With the
partition's view, T10's slow corner gives 1.75 and 1.61 ns of slew at the
registers, and flat timing 2.66 and 2.52 ns. 58 partition outputs of T10
run over 1 mm and 18 over 2 mm, all of those but one scan output
``g_part[3]``'s read-back bits. The placement now puts a
``buf_8`` beside the pin of every partition output longer than 1 mm (62 in
T13), so the partition drives only the stub.

Not checked
-----------

T12 and T13 were not signed off, and neither was timed flat, so the reset
bound and the boundary slew are shown only by the flow's own timing of the
top. T13 stopped at global route. The partition's share of 3.97 ns and its
tree come from the partition's side. The scan chains of T13 were not
shifted.
